Layout 5: the frozen outline
============================

The first layout at the outline fixed at RTL freeze, from the RTL of commit
2e84005 (array reads made total) and the floorplan of commit 48d80e9, with the
flow of layout 4 otherwise. ``make gds views picture-routed`` ran in about
10 minutes, then one whole sign-off run and the own checks.

Floorplan
---------

Layout 4's global route was tightest at the south end of the K channel
(``Tightest area (59.3, 84.4) (61.6, 86.6) um: 122%``, 2.2% of the die above
100%), and its worst paths lay inside the lanes and on the ``rst_n`` paths. The
extra width therefore went to the two window channels (24 to 28.3 um) and the
extra height to the band below the window row (35.3 to 37.4 um). Layout 5's
tightest area lay at the same channel mouth, at 119% (2.7% of the die above
100%), and routed with no violation.

Two faults turned up at the first placement. The 2.13 um strip between the
window row and the core's north edge took 400 cells with no tap near them,
since tapcell leaves a macro's halo empty, so such strips are now blocked. And
the ``rst_n`` to ``attn_req_ready`` path missed setup by 23 ps: timing repair had
fed the ready's gate from the reset tree's inverter 70 um into the die and back.
The port buffer, the two readies' gates and their output buffers are now kept
as synthesis left them, which gave +5.3 ps at placement.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - layout 4
     - layout 5
   * - die
     - 304.34 x 171.18 um
     - 314.44 x 174.69 um
   * - setup, slow corner, sign-off
     - +12.0 ps
     - +14.0 ps
   * - hold, fast corner, sign-off
     - +9.4 ps
     - +8.9 ps
   * - setup after the ECO, the flow's own timer
     - +0.2 ps
     - -30.3 ps on ``rst_n`` to ``attn_req_ready``
   * - hold buffers added by the ECO
     - 2,278
     - 811
   * - utilization (scripts/utilization)
     - 56.0%
     - 52.8%
   * - idle and attention-only power, share of full load
     - 12.2% and 22.4%
     - 12.2% and 22.6%

Sign-off passed 28 checks and failed one, ``record``, whose figures (die and
core area among them) were still those of layout 4. The own checks passed all
nine. The flow's timer read the two ``rst_n`` paths 44 ps worse than sign-off,
which led to the timer's rework of layout 6 (run record "Timer: the flow's
timing after routing against sign-off's").
