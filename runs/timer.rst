Timer: the flow's timing after routing against sign-off's
==========================================================

On layout 4 the flow's own timer read a setup WNS of +0.2 ps at the slow
corner where sign-off read +12.0 ps, and a hold miss of 6.9 ps on the
port-to-port path from ``rst_n`` to ``attn_req_ready`` that sign-off times at
+42.5 ps (runs/layout-4.rst). This record finds the causes on layout 4's final
database and shows the figures before and after the change of commits c555b6a
and 2da8a86.

What was run
------------

Everything ran on a copy of layout 4's stages (built from d89b816, whose flow
and constraints equal those of this branch before the change). The sign-off
figures come from ``signoff run signoff/kvq.toml --only slack`` on that
layout's final DEF, here called run so-slack.

* The flow's timing set-up of the ECO, as a timing-only script in the layout
  tool on ``final.odb`` and the ECO's own SPEF. It gave the ECO's figures
  exactly (+0.20 ps setup, -6.85 ps hold at the slow corner).
* The same script with sign-off's SPEF, with one corner loaded, and with
  joint-input timing off, each alone, and the endpoint slacks of each against
  the ``sta.tsv`` files of so-slack (30,642 endpoints a corner and side).
* OpenROAD sessions that read the design, sign-off's SPEF and the SDC as
  sign-off does, for path reports. They gave sign-off's worst slacks to
  0.01 ps.
* The extraction of both tools on ``final.odb`` and ``final.def``, compared net
  by net with sign-off's SPEF.

Causes
------

**Reference registers of the port budgets.** The record of layout 4 put the
gap down to the flow removing no common clock path. Both timers in fact remove
it the same way
on register paths, 20.17 ps against 20.18 ps on a lane's alignment path. They
differ in how they read a budget's reference register. Sign-off's timer takes
its clock arrival on the side of the data, early for hold and late for setup,
as a fixed time with no common path removed. The layout tool's timer reads an
output budget's reference as a capture clock, late for hold and early for
setup, and removes only the part it shares with a launching register. On the
port-to-port path it removes nothing, so the whole early and late spread of the
reference register's clock path is lost, 49.4 ps at the slow corner and 27.5 ps
at the fast one. Other outputs read 15 to 42 ps worse. Input budgets are read
alike in both. The hold path at the slow corner, first in the layout tool:

.. code-block:: text

     0.97  283.02 ^ u_stats.g_pair_entry[5].u_key.q[17]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
     1.34  332.37 ^ u_stats.g_pair_entry[5].u_key.q[17]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
     0.00  340.37   clock reconvergence pessimism
    -6.85   slack (VIOLATED)

and in sign-off's timer, where launch and capture meet at the same time:

.. code-block:: text

     1.26  279.63 ^ u_flush.g_lane[3].u_lane.partial_low[12]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
     1.26  279.63 ^ u_flush.g_lane[3].u_lane.partial_low[12]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
     0.00  287.63   clock reconvergence pessimism
    42.51   slack (MET)

**Extraction.** The layout tool's own extraction gave 89.9 pF on the nets
where sign-off's gave 83.9 pF, 7% more, and 13% more on the median net. Its
older versions gave 88.3 pF, and its options for the coupling threshold, the
search reach and the resistance limit changed nothing. OpenROAD's extractor with the kit's
via resistances gives sign-off's SPEF, equal but for its date line. The views'
extraction script left the via resistances at zero, and so 11.3 MOhm of total
resistance against sign-off's 20.2.

**Joint inputs.** The layout tool times the inputs of a gate that carry the
same signal as switching together. Sign-off's timer takes them one at a time.
On the same parasitics this alone cost up to 10 ps on the lanes' alignment
paths.

**Two corners in one session.** With both corners loaded, the port budgets'
reference register is chosen once, as the one nearest both means, where
sign-off chooses it at each corner. Input paths then read 2 to 7 ps apart from
sign-off. Register paths agree within 1 ps, since no generated clock takes
latencies across corners here.

No difference was found in the derates, the driving cells and loads of the
ports, or the SPEF of each corner. The one file reaches all four scenes in the
layout tool. Sign-off's copies of the sequential libraries, without the clock
gates' conditions, gave the same figures as the kit's own.

The worst setup path at the slow corner in the flow's view, from a lane's
``zero_point[5]`` to ``align_window[32]``, shows the two largest causes:

.. list-table::
   :header-rows: 1

   * - timer set-up
     - slack
   * - the flow before the change (own extraction, joint inputs, two corners)
     - +0.20 ps
   * - sign-off's SPEF, joint inputs, one corner
     - +10.74 ps
   * - sign-off's SPEF, inputs one at a time, one corner
     - +20.61 ps
   * - sign-off (so-slack)
     - +20.72 ps

Fix
---

The stages after routing now take their parasitics from OpenROAD's extractor
(``flow/extract.tcl``, with the kit's via resistances), and the layout tool
times joint inputs one at a time (``tools/timer.tcl``). That leaves the port
budgets, which no setting of the layout tool's timer reads as sign-off does.
``make eco`` therefore ends with ``flow/timing.tcl``, which times the final
layout in OpenROAD at each corner and mode in a session of its own and writes
``final/timing_MODE_CORNER.txt``. The ECO's repair still runs in the layout
tool with both corners loaded.

Results
-------

All slacks are in ps, on layout 4's final database. "Stage view" is the ECO's
report in the layout tool with both corners loaded. "Timing step" is
``flow/timing.tcl``. Paths through the SRAMs rest on their typical-only views
and their slacks are estimates. None of the worst paths below touches an SRAM.

.. list-table::
   :header-rows: 1

   * - figure
     - sign-off (so-slack)
     - stage view before
     - stage view after
     - timing step after
   * - func, SS, setup WNS
     - +12.0
     - +0.2
     - +6.8 (registers +11.9)
     - +12.0
   * - func, SS, hold WNS
     - +28.8
     - -6.9
     - -6.9 (registers +28.8)
     - +28.8
   * - func, FF, setup WNS
     - +84.3
     - +56.9
     - +56.6
     - +84.3
   * - func, FF, hold WNS
     - +9.4
     - -6.8
     - -7.1 (registers +11.4)
     - +9.4
   * - shift, SS, setup WNS
     - +4741.6
     - +4735.9
     - +4741.5
     - +4741.6
   * - shift, SS, hold WNS
     - +28.8
     - -6.9
     - -6.9
     - +28.8
   * - shift, FF, setup WNS
     - +4865.2
     - +4861.5
     - +4865.3
     - +4865.2
   * - shift, FF, hold WNS
     - +9.4
     - -6.8
     - -7.1
     - +9.4
   * - ``rst_n`` to ``attn_req_ready``, SS, setup and hold
     - +56.2, +42.5
     - +7.0, -6.9
     - +6.8, -6.9
     - +56.2, +42.5
   * - ``rst_n`` to ``attn_req_ready``, FF, setup and hold
     - +84.3, +20.7
     - +56.9, -6.8
     - +56.6, -7.1
     - +84.3, +20.7
   * - ``rst_n`` to ``attn_req_ready``, shift, SS and FF setup
     - +4906.2, +4934.3
     - +4857.0, +4906.9
     - +4856.8, +4906.6
     - +4906.2, +4934.3

The timing step's figures equal sign-off's to 0.01 ps in every row. Its lines
for func at the slow corner:

.. code-block:: text

    setup_ps 11.99
    port_to_port_setup_ps 56.24
    hold_ps 28.78
    port_to_port_hold_ps 42.51

ECO with the new timer
----------------------

``flow/eco.tcl`` ran once on layout 4's ``route.odb`` with 8 threads, and the
slack group of sign-off ran on its DEF (run so-slack-new, through a copy of
``signoff/kvq.toml`` pointing at that DEF). It took 81 s.

.. list-table::
   :header-rows: 1

   * - figure
     - layout 4's ECO
     - ECO with the new timer
   * - endpoints under the 5 ps hold margin at repair
     - 7
     - 16
   * - hold buffers inserted, cells resized
     - 2,278, 662
     - 2,597, 736
   * - nets routed again, violations after detailed route
     - 12,021, 0
     - 12,788, 0
   * - cell area
     - 27,595 um2
     - 27,613 um2
   * - sign-off setup WNS, SS
     - +12.0
     - +11.6
   * - sign-off hold WNS, FF
     - +9.4
     - +9.2
   * - ``rst_n`` to ``attn_req_ready`` at sign-off, SS setup and hold
     - +56.2, +42.5
     - +56.0, +42.7
   * - timing step against sign-off
     - not run
     - equal to 0.01 ps in all four scenes

The repair did not shrink. Before the ECO's edits, 19 endpoints read under the
margin in the old view and 21 in the new one. Scan inputs of registers at the
fast corner made 6 of the first and 14 of the second. The new view still shows the hold miss on
``rst_n`` to ``attn_req_ready``, which the repair cannot mend, as before.

Open
----

* The stage view, which the ECO repairs on, is not within 5 ps of sign-off.
  Its WNS sits on the port-to-port path. Setup reads 5.2 ps under sign-off at
  the slow corner and 27.7 ps at the fast one, hold 35.7 ps under at the slow
  corner and 16.5 ps at the fast one. Other outputs read 15 to 42 ps worse.
  Only its register paths lie within 5 ps of sign-off, and so does the timing
  step.
* In the stage view, input paths read up to 7.7 ps better than sign-off for
  hold at the slow corner and 4.2 ps at the fast one, since the reference
  register is chosen for both corners. The ECO's 5 ps hold margin covers the
  fast corner, and at the slow corner these paths have 36 ps or more. That
  rests on this layout only.
* Why the hold repair inserts 2,300 to 2,600 buffers for 7 to 16 endpoints
  under the margin was not studied.
* The route and CTS stages were not run again, and no ``make`` target ran.
  The route stage's extraction goes through the same procedure as the ECO's,
  which ran. The ``timing`` target's command was run by hand.
* The typical corner is not timed by the flow. Sign-off's hold WNS there is
  +17.2 ps.
* A missing DEF stopped the extraction with a message naming its log, and
  constraints without clocks stopped the timing step ("no setup path timed").
  Both were seen once.
