Layout 6: extraction and timing as sign-off reads them
======================================================

Layout 5's database, flow of commit 4a57f57 from the clock tree on: the stages
after routing extract with the kit's via resistances, the layout tool times the
inputs of a gate that carry one signal one at a time, and a timing step after
the ECO reads the routed layout in one session a corner and mode, as sign-off
does (run record "Timer: the flow's timing after routing against sign-off's").
``make eco gds views picture-routed picture-floorplan`` rebuilt the clock tree,
routing and the ECO in about 12 minutes.

.. list-table::
   :header-rows: 1

   * - figure
     - the flow's timing step
     - the layout tool after the ECO
     - sign-off
   * - setup, slow corner, func
     - +15.09 ps (``rst_n`` to ``attn_req_ready``)
     - -31.77 ps on the same path
     - +15.09 ps
   * - hold, slow corner, func
     - +25.35 ps
     - +23.17 ps
     - +25.4 ps
   * - setup, fast corner, func
     - +59.41 ps
     - +32.95 ps
     - +59.4 ps
   * - hold, fast corner, func
     - +8.96 ps
     - +8.95 ps
     - +8.96 ps
   * - ``rst_n`` to ``attn_req_ready``, hold, slow and fast
     - +78.77 ps and +42.84 ps
     - not within 5 ps (see below)
     - as the step

The timing step equals sign-off to 0.01 ps. The layout tool's own timer, which
the clock-tree stage and the ECO repair with, still reads an output budget's
reference register as a capture clock and so stays 15 to 49 ps below sign-off
on output ports; no setting of its timer changes that. Its repair therefore
works on the two ``rst_n`` paths in vain (their cells are held), which costs run
time but no area. Register paths agree within 1 ps.

The clock-tree stage added 1,859 hold buffers for 1,550 endpoints that missed
by up to 30.8 ps, most on scan paths and on the ``cfg_clk`` to ``clk`` paths; the
ECO added 1,156 for 12 endpoints below 0 and those below its 5 ps margin. Cell
area after the ECO is 27,507 um2 (utilization 52.8%), 8,834 um2 of it standard
cells by sign-off's count.

The whole sign-off run on this layout passed 29 checks. It failed ``faults``
(two planted faults missed by the bench of that commit) and ``record`` (figures
of layout 4). Not run: the own checks on this layout ran separately (run table
and README).

The routed database in the timing step
--------------------------------------

The run table's route row of this layout (-34.75 ps) is the layout tool's own
timer, and its ECO row (+15.09 ps) is the timing step, as its ``timer`` column
says. To compare like with like, the timing step also ran on the routed
database of release 1.0's build, which is this layout rebuilt. It was the
``timing`` rule of ``flow/backend.mk`` with the route stage's DEF and SPEF in
place of the ECO's, the Makefile's libraries and LEF files in the environment,
one thread a session, in the func mode at each corner:

.. code-block:: text

    TIMING_MODE=func TIMING_CORNER=slow LAYOUT=build/kvq/route/route.def \
      SPEF=build/kvq/route/route.spef TIMING_METRICS=route_timing_func_slow.txt \
      openroad -no_init -no_splash -threads 1 -exit flow/timing.tcl

The same command on ``final.def`` and ``final.spef`` gave the ECO row's
figures to 0.01 ps (+15.09 ps setup, +25.35 ps and +8.96 ps hold).

.. list-table::
   :header-rows: 1

   * - routed database, func
     - the layout tool (route row)
     - the timing step
   * - setup WNS / TNS, slow corner
     - -34.75 ps / -57.5 ps (``attn_req_ready``, ``kv_tready``)
     - +12.11 ps / 0 (``rst_n`` to ``attn_req_ready``)
   * - setup WNS, fast corner
     - +31.74 ps
     - +58.18 ps
   * - hold WNS, slow and fast corner
     - -20.71 ps and -14.82 ps
     - -18.20 ps and -12.73 ps (``scan_in[15]`` to
       ``u_regs.u_axil_port.request_data[19]``)

In the timing step's reading the routed layout already met setup at both
corners, and only its hold misses were left for the ECO to repair. The shift
mode was not timed on the routed database.
