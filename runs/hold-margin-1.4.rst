Hold margin of the last stage for release 1.4
==============================================

The repair sessions after placement (clock trees, routing and the last stage)
time kvq at the slow and the fast corner in one session of the layout tool.
Sign-off and the timing step take one corner a session. The port budgets count
from a reference register near the mean clock arrival (``at_mean_arrival``),
and the two readings of that register differed. With both corners loaded the
layout tool chose one register for both corners, and it read an output
budget's reference as a capture clock (late for hold, early for setup), where
sign-off takes it on the side of the data (late for setup, early for hold) as a
fixed time. The last stage's 6 ps hold margin sat below the 7.7 ps by which
input paths had read better than sign-off (runs "Timer" and "Release 1.2
trials").

The repair sessions now give each scene a mode of its own (``func_slow``,
``func_fast``, ``shift_slow``, ``shift_fast``, scenes ``slow``, ``fast``,
``shift_slow``, ``shift_fast``). While a mode's constraints are read, the timer
lists that mode's scene alone, so the reference register is chosen for that
corner as sign-off chooses it. A wrapper of ``set_input_delay`` and
``set_output_delay`` in those sessions turns ``-reference_pin PIN`` into a
plain ``-clock`` delay. The pin's late arrival is used for ``-max`` and its
early arrival for ``-min``; input delays gain it and output delays lose it.
These are fixed times, so the budgets are read again on every new set of
parasitics and after the last stage corrects the ``cfg_clk`` root. The wrapper
stops the stage on any other form (``-clock_fall``, latency flags, no
``-clock``, a pin that is no clock pin or has no arrival of the clock, several
pins, an unknown option); ``make port-budget-check-bad`` shows each refused.
The constraint files and sign-off's procedures are unchanged.

What was run
------------

``make agreement`` times every endpoint of a final layout twice, with its worst
path and with its worst path from an input port, at setup and hold in all four
scenes. The stage view is the last stage's set-up (both corners in the layout
tool, ``final.spef``); the timing step's set-up gives the other view, one
OpenROAD session a scene, which equals sign-off to 0.01 ps (run "Timer").
The disagreement below is the timing step's slack less the stage view's, in ps,
so a negative figure is a stage view that reads the endpoint better than
sign-off. Each cell gives min / 1% / 5% / median / max.

* Before: the start commit's final layout (a build of its own, commit
  cfc3179), stage view with the start commit's flow. Tables in
  ``build/kvq/agreement_before`` of branch h-br3.
* After: the same layout, stage view with this branch's flow
  (``build/kvq/agreement_after``).
* New layout: ``make eco gds views`` on this branch (commit 9c5a136), in
  ``build/kvq`` of a clone, 4 threads and 8 for
  routing, and ``make agreement`` on it (``build/kvq/agreement``). Synthesis
  came from the copy of the start commit's build. The placement was run again
  and gave the same DEF.

Disagreement by kind
--------------------

Func mode on the start commit's layout. The shift mode gives the same figures
for registers, outputs and port-to-port paths. Its 15,103 input paths, most of
them from ``scan_en``, follow the same pattern.

.. list-table::
   :header-rows: 1

   * - corner
     - side
     - kind
     - endpoints
     - before
     - after
   * - slow
     - hold
     - register
     - 29,698
     - -0.69 / -0.33 / -0.17 / -0.01 / 1.13
     - -0.69 / -0.33 / -0.17 / -0.01 / 1.13
   * - slow
     - hold
     - input path
     - 916
     - 0.66 / 0.69 / 0.74 / 0.99 / 1.17
     - -0.06 / -0.04 / -0.00 / 0.50 / 0.67
   * - slow
     - hold
     - output port
     - 580
     - 8.06 / 8.06 / 8.07 / 22.47 / 28.75
     - -0.70 / -0.63 / -0.54 / -0.46 / 0.02
   * - slow
     - hold
     - port to port
     - 2
     - 45.10 / 45.10 / 45.10 / 45.10 / 45.14
     - -0.01 / -0.01 / -0.01 / -0.01 / 0.03
   * - slow
     - setup
     - register
     - 29,253
     - -0.39 / -0.15 / -0.08 / 0.00 / 13.55
     - -0.39 / -0.15 / -0.08 / 0.00 / 13.55
   * - slow
     - setup
     - input path
     - 916
     - -1.10 / -1.10 / -1.08 / -0.25 / 0.13
     - -0.58 / -0.57 / -0.56 / 0.40 / 0.78
   * - slow
     - setup
     - output port
     - 580
     - 9.89 / 9.91 / 9.92 / 23.80 / 29.92
     - -0.50 / -0.48 / -0.44 / -0.35 / 0.59
   * - slow
     - setup
     - port to port
     - 2
     - 45.08 / 45.08 / 45.08 / 45.08 / 45.11
     - -0.03 / -0.03 / -0.03 / -0.03 / 0.00
   * - fast
     - hold
     - register
     - 29,828
     - -9.61 / -0.24 / -0.13 / -0.00 / 0.90
     - -9.61 / -0.24 / -0.13 / -0.00 / 0.90
   * - fast
     - hold
     - input path
     - 916
     - 0.27 / 0.28 / 0.29 / 1.17 / 1.29
     - -0.02 / -0.01 / -0.00 / 0.94 / 1.05
   * - fast
     - hold
     - output port
     - 580
     - 4.79 / 4.81 / 4.82 / 12.12 / 16.17
     - -1.13 / -1.04 / -0.97 / -0.92 / 0.00
   * - fast
     - hold
     - port to port
     - 2
     - 26.20 / 26.20 / 26.20 / 26.20 / 26.21
     - 0.00 / 0.00 / 0.00 / 0.00 / 0.01
   * - fast
     - setup
     - register
     - 29,233
     - -9.98 / -0.13 / -0.04 / 0.00 / 5.99
     - -9.98 / -0.13 / -0.04 / 0.00 / 5.99
   * - fast
     - setup
     - input path
     - 916
     - -6.46 / -0.42 / -0.39 / 0.03 / 0.32
     - -6.07 / -0.03 / -0.00 / 0.93 / 1.21
   * - fast
     - setup
     - output port
     - 580
     - 5.52 / 5.52 / 5.53 / 13.28 / 17.42
     - -1.01 / -1.00 / -0.96 / -0.91 / 0.04
   * - fast
     - setup
     - port to port
     - 2
     - 26.18 / 26.18 / 26.18 / 26.18 / 26.20
     - -0.02 / -0.02 / -0.02 / -0.02 / -0.00

Outputs and port-to-port paths came from 4.8 to 45 ps pessimistic to within
1.13 ps. Input paths moved to within 1.21 ps. On this layout the old set-up
read the input paths 0.3 to 1.3 ps worse for hold, not better, so the 7.7 ps
of the earlier layouts did not show here. The remaining port figures are
about 0.9 ps at the fast corner because the layout tool chose
``u_flush.load_bank`` (early 162.23, late 189.10 ps) where sign-off chose
``u_stats.u_key_operand.q[245]`` (163.19, 188.17 ps). Their midway arrivals
differ by 0.02 ps. The two procedures rank the registers near the mean
differently, and why was not traced. One input path (``s_axil_arvalid`` to
``u_regs.u_axil_port.request_toggle``) reads 6.1 ps better for setup at the
fast corner before and after, at 850 ps of slack.

Register paths did not change. Their tails (up to 10.0 ps better at the fast
corner, up to 13.5 ps worse at ``scan_lockup_0``) lie at 31 ps of hold slack
or more and 550 ps of setup slack or more. Every endpoint that the stage view
reads more than 0.2 ps better for hold in func mode has 31.7 ps or more at the
timing step.

On the new layout outputs and port-to-port paths lie within 0.35 ps and input
paths within 0.51 ps, but for the same setup path (5.95 ps) and one hold path
at the fast corner (0.74 ps):

.. list-table::
   :header-rows: 1

   * - corner
     - side
     - kind
     - endpoints
     - new layout
   * - slow
     - hold
     - register
     - 29,663
     - -0.65 / -0.35 / -0.19 / -0.01 / 0.75
   * - slow
     - hold
     - input path
     - 916
     - -0.41 / -0.21 / -0.12 / 0.02 / 0.27
   * - slow
     - hold
     - output port
     - 580
     - -0.28 / -0.25 / -0.25 / -0.09 / 0.05
   * - slow
     - hold
     - port to port
     - 2
     - -0.03 / -0.03 / -0.03 / -0.03 / -0.01
   * - slow
     - setup
     - register
     - 29,264
     - -0.39 / -0.21 / -0.11 / 0.00 / 13.49
   * - slow
     - setup
     - input path
     - 916
     - -0.34 / -0.29 / -0.27 / -0.01 / 0.35
   * - slow
     - setup
     - output port
     - 580
     - -0.11 / -0.08 / -0.04 / 0.05 / 0.33
   * - slow
     - setup
     - port to port
     - 2
     - 0.01 / 0.01 / 0.01 / 0.01 / 0.02
   * - fast
     - hold
     - register
     - 29,815
     - -9.16 / -0.28 / -0.14 / -0.00 / 0.79
   * - fast
     - hold
     - input path
     - 916
     - -0.74 / -0.20 / -0.16 / -0.09 / 0.14
   * - fast
     - hold
     - output port
     - 580
     - -0.08 / -0.05 / -0.03 / 0.11 / 0.20
   * - fast
     - hold
     - port to port
     - 2
     - -0.02 / -0.02 / -0.02 / -0.02 / 0.00
   * - fast
     - setup
     - register
     - 29,233
     - -10.20 / -0.36 / -0.03 / 0.00 / 6.02
   * - fast
     - setup
     - input path
     - 916
     - -5.95 / -0.19 / -0.18 / -0.09 / 0.14
   * - fast
     - setup
     - output port
     - 580
     - -0.04 / -0.03 / -0.03 / 0.11 / 0.35
   * - fast
     - setup
     - port to port
     - 2
     - 0.00 / 0.00 / 0.00 / 0.00 / 0.02


Margin
------

The last stage repairs hold below ``hold_margin_routed`` on top of the
constraints' 8 ps uncertainty. Its basis is the stage view's optimism at the
endpoints under 20 ps of hold slack at the timing step, input paths included,
plus the reroute after the repair.

.. list-table::
   :header-rows: 1

   * - layout and set-up
     - hold endpoints under 20 ps (four scenes)
     - worst optimism there
   * - start commit's layout, old set-up
     - 2,473
     - 0.11 ps (register); inputs read 0.28 ps worse or more
   * - start commit's layout, new set-up
     - 2,473
     - 0.11 ps (register), 0.01 ps (input path)
   * - new layout, new set-up
     - 2,487
     - 0.10 ps (register), 0.12 ps (input path)

The measurement replaces the 7.7 ps floor. We take 2 ps: 1 ps for the
reroute after the repair, as in release 1.2's trial 2, and 1 ps for the
reading of the port budgets, since the layout tool can pick another register
near the mean than sign-off does (up to 1.13 ps either way above). The
derivation is also given in ``flow/settings.tcl``. This rests on two layouts
of one placement.

The 16 ``scan_in`` paths have 11.5 ps (``scan_in[12]``) to 95 ps of hold
slack at the fast corner on the start commit's layout and 36 ps or more on the
new one, and no hold cell sits on them. The flow treats them as any other
input path: the hold repair places its buffers where the layout tool chooses,
with no rule that keeps them by the port. In release 1.4 the chain heads move
next to their ports, these paths get short, and their repair is to be put on
the port side. This branch does not change the scan stitching.

New layout
----------

The clock-tree stage's setup repair still starts from ``scan_out[1]``. That
miss is real at that stage (the chain's last flop lies far from the port and
func mode gives the scan ports 400 ps), but it starts 28 ps less deep, which is
about what the old reading of output budgets added. After its first step no endpoint
fails, where before the repair ended at -10.4 ps on ``kv_tready``::

   start commit:
        0 |  0 |    0 | 0 | 0 | 0 | +0.0% | -255.531 | -2919.0 | 108 | scan_out[1]
       1s |  0 | 4781 | 0 | 0 | 4 | -0.0% |  -14.483 |   -56.4 |   5 | scan_out[1]
   [INFO RSZ-0051] Resized 7146 instances: 916 up, 0 up match, 1197 down, 5033 VT
   this branch:
        0 |  0 |    0 | 0 | 0 | 0 | +0.0% | -227.374 | -2869.0 | 106 | scan_out[1]
       1s |  0 | 5028 | 0 | 0 | 5 | +0.0% |   17.741 |     0.0 |   0 | scan_out[1]
   [INFO RSZ-0051] Resized 8765 instances: 1002 up, 0 up match, 1620 down, 6143 VT

The repair still sizes every cell together and resized more cells than before
(it also rebuilt 168 cones of logic, and the stage counts 156 cells fewer
after it).

Timing step on the final layout (``final/timing_*.txt``), setup and hold WNS in
ps:

.. list-table::
   :header-rows: 1

   * - scene
     - start commit
     - this branch
   * - func, slow
     - +14.35, +13.10
     - +31.42, +16.58
   * - func, fast
     - +77.18, +6.09
     - +77.22, +4.13
   * - shift, slow
     - +4763.93, +13.10
     - +4765.07, +16.58
   * - shift, fast
     - +4876.01, +6.09
     - +4876.72, +4.13
   * - port to port, func slow
     - +41.95, +55.30
     - +32.75, +55.38

The stage view of the final layout read +31.38 ps setup at the slow corner
(start commit: -2.99) and +4.17 ps hold at the fast corner (start commit:
+2.13).

.. list-table::
   :header-rows: 1

   * - figure
     - start commit
     - this branch
   * - hold cells, clock-tree stage (``hold/cells.txt``)
     - 386
     - 431
   * - hold cells, routing stage
     - 0
     - 0
   * - hold cells, last stage
     - 35 (31 cells resized, 559 nets routed again)
     - 0 (nothing to repair, no net routed again)
   * - endpoints under the last stage's margin at its repair
     - 52 (6 ps)
     - 0 (2 ps); 17 would be under 6 ps and 115 under 7.7 ps
   * - area, ``cts/metrics.txt``
     - 27,477 um2
     - 27,469 um2
   * - area, ``final/metrics.txt``
     - 27,481 um2
     - 27,469 um2

Paths through the SRAMs rest on their typical-only views; none of the worst
paths above touches an SRAM.

The margin on whole layouts
---------------------------

The 2 ps margin went into trial j of the run record "Release 1.4 trials"
(commit d9af120). Sign-off passed on its layout with hold +2.3 ps, but the
project's own ``views`` check, which reads the hand-off Liberty views back
under the port budgets, failed at the fast corner: ``attn_req_addr[4]``,
``[5]`` and ``[8]`` read below their hold budget, worst -0.99 ps, where the
timing step gives +5.04 ps, 6.03 ps apart. The views give each input's hold as
timing arcs at the port, and that reading, not the layout tool's, was the
worse one. The margin therefore went back to 7.7 ps (commit de5ced4). On the
resulting layout, release 1.4 (sign-off run 8), the timing step gives
``attn_req_addr[5]`` +8.54 ps at the fast corner (``make agreement``'s step
table) and the fast view +0.05 ps, 8.49 ps apart. The gap between the views
and the timing step is thus not a fixed figure, and 7.7 ps covered it on
release 1.4 by 0.05 ps. Why the views read these paths 6 to 8.5 ps worse was
not studied.

Not done
--------

* Sign-off did not run on the new layout. Its figures here come from the
  timing step, which matched sign-off on earlier layouts.
* The 2 ps margin was not tried against 6 or 7.7 ps on a whole layout, and
  the reroute figure of 1 ps comes from release 1.2's trials, not from this
  layout (the last stage made no change to reroute).
* The wrapper's refusal of a mode with more than one scene was not provoked.
* The tree stage's larger resize count and the 45 more hold cells at that stage
  were not studied.
