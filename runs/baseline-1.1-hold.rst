Baseline 1.1: hold repair by stage and cause, and the drift of hold slack
=========================================================================

Release 1.1's layout holds 3,019 hold-repair cells, 207.9 um2 or about 2.4% of
the standard-cell area (8,834 um2 in the run record "Layout 6: extraction and
timing as sign-off reads them"). Release 1.2 is to win area and power back
from them, so this record counts them by the stage that added them and by the
endpoint they serve, follows each endpoint's hold slack at the fast corner
from the clock-tree stage to sign-off, and finds why the ECO stage added 1,156
buffers when one endpoint missed hold.

Everything ran on the stage folders of release 1.1's build of commit b791fce
(release 1.0's stages, then ECO 1), called ``REL`` below, with the scripts of
this record's commit:

.. code-block:: text

    make hold-report hold-variants HOLD_SOURCE=REL/kvq HOLD_FINAL=REL/eco1/final \
      HOLD_SIGNOFF=REL/signoff/kvq-eco1 HOLD_STAGES="place=REL/kvq/place/place.def \
      cts=REL/kvq/cts/cts.def route=REL/kvq/route/route.def eco=REL/kvq/final/final.def \
      eco1=REL/eco1/final/final.def"

The tables of the clock-tree and route stages are the layout tool's own timing
with the stages' wire values, one corner a session. The tables of the routed
and final layouts are the timing step's. On release 1.1's layout the latter
equals sign-off's ``sta.tsv`` at every one of the 30,661 func and 44,808 shift
endpoints at the fast corner, within 0.001 ps and with the same startpoint
(``hold/signoff_func_fast.txt``). Which tool runs each step is in "Tools of the
kvq flow", section Hold analysis.

Cells by stage and cause
------------------------

``scripts/hold_table`` takes the cells named ``hold`` and a number, finds the
stage whose DEF lists each first, and follows its output through buffers to
the pins it delays. A cell serving an SI pin (or the lockup latch) counts as a
scan input, then one on a path from an input port or to an output port as a
port, then the clock of the capturing register decides.

.. list-table::
   :header-rows: 1

   * - stage
     - scan input
     - port
     - ``cfg_clk`` register
     - ``clk`` register
     - cells
     - area as added
     - area now
   * - clock-tree stage
     - 1,250
     - 343
     - 16
     - 254
     - 1,863
     - 147.45 um2
     - 140.43 um2
   * - ECO stage
     - 1,060
     - 33
     - 9
     - 54
     - 1,156
     - 67.43 um2
     - 67.43 um2
   * - ECO 1
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - all
     - 2,310
     - 376
     - 25
     - 308
     - 3,019
     - 214.88 um2
     - 207.87 um2

The clock-tree stage's 1,863 are the 1,859 of its hold repair and 4 that its
setup repair added on its own. Its port cells sit on ``kv_tdata`` (256),
``s_axil_wdata`` (64), ``attn_req_addr`` (20) and three single inputs; 256 of
them are in front of ``clk`` registers, 64 in front of ``cfg_clk`` registers
and 23 in front of logic only. The ECO stage's 33 port cells are all on ``kv_tdata``. Paths into
``cfg_clk`` registers take 89 cells in all, so the hold repair is mostly scan
inputs (76%) and not ``cfg_clk`` paths. One cell reaches pins of two kinds, and
34 also drive logic gates, whose registers further on were not followed.

The clock-tree stage added 1,464 ``BUFx2_ASAP7_75t_R`` and 399
``BUFx4_ASAP7_75t_R``. The ECO stage added 1,155 ``HB1xp67_ASAP7_75t_R`` and
one ``HB2xp67_ASAP7_75t_R``, and changed 557 of the clock-tree stage's hold
cells to ``HB1xp67`` or ``HB2xp67`` (46.79 to 39.77 um2), 80 input buffers
from ``BUFx2`` to ``HB1xp67`` and one from ``BUFx5`` to ``BUFx2``. ECO 1 added
no hold cell.

Slack at each stage
-------------------

Fast corner, func mode. The shift mode gives the same worst endpoint and
counts at each stage.

.. list-table::
   :header-rows: 1

   * - state of the layout
     - timing
     - worst
     - under 0
     - under 5 ps
     - under 10 ps
   * - clock-tree stage after its repair, wires estimated
     - layout tool
     - +9.99 ps
     - 0
     - 0
     - 1
   * - routed, before the ECO
     - layout tool
     - -13.48 ps
     - 1
     - 7
     - 346
   * - routed, before the ECO
     - timing step
     - -12.73 ps
     - 1
     - 7
     - 330
   * - ECO stage before its hold repair
     - layout tool, the stage's session
     - -2.79 ps
     - 1
     - 12
     - 367
   * - ECO stage after its hold repair, changed nets estimated
     - layout tool, the stage's session
     - +9.15 ps
     - 0
     - 0
     - 2
   * - release 1.0, the ECO stage's final layout
     - timing step
     - +8.96 ps
     - 0
     - 0
     - 2
   * - release 1.1
     - timing step, equal to sign-off
     - +8.96 ps
     - 0
     - 0
     - 2

The one endpoint under 0 before the ECO is ``scan_in[15]`` to the SI pin of
``u_regs.u_axil_port.request_data[19]``, a path on a ``clk`` budget into a
``cfg_clk`` register. The ECO stage's own session loads both corners, which
reads that endpoint 1.3 ps lower (-14.82 ps) than a session of the fast corner
alone.

Drift from the clock-tree stage to the routed layout
----------------------------------------------------

The two layouts have the same cells (the route stage adds fill only), so the
drift is what the routed and extracted wires change against the clock-tree
stage's estimate (``hold/drift_cts_route_func_fast.txt``). In ps:

.. list-table::
   :header-rows: 1

   * - endpoints
     - count
     - min
     - 0.1%
     - 1%
     - 5%
     - median
     - 95%
   * - all
     - 30,642
     - -74.45
     - -46.21
     - -34.02
     - -17.96
     - -0.97
     - +2.59
   * - under 20 ps at the clock-tree stage
     - 6,408
     - -31.48
     - -9.29
     - -6.24
     - -3.22
     - -0.32
     - +2.70
   * - of these, scan inputs
     - 6,001
     - -31.48
     - -9.29
     - -6.23
     - -2.82
     - -0.29
     - +2.60
   * - of these, ports
     - 204
     - -7.25
     - -7.25
     - -6.67
     - -5.72
     - -1.95
     - +1.79
   * - of these, ``clk`` registers
     - 203
     - -5.18
     - -5.18
     - -4.94
     - -3.49
     - -0.41
     - +9.36
   * - ``clk`` to ``cfg_clk``, all
     - 34
     - -31.48
     - -31.48
     - -31.48
     - -22.71
     - -18.81
     - -17.84
   * - ``cfg_clk`` to ``clk``, all
     - 67
     - -0.49
     - -0.49
     - -0.49
     - +8.93
     - +18.94
     - +20.57

No endpoint on a ``cfg_clk`` register was under 20 ps at the clock-tree stage.

Where the worst path keeps its startpoint (29,539 endpoints), the drift splits
into the change of the launch clock's arrival, of the data path from there to
the endpoint, of the capture clock's arrival, and of the rest of the required
time (library hold time and pessimism removal):

.. list-table::
   :header-rows: 1

   * - endpoints
     - mean drift
     - launch
     - data
     - capture
     - rest
     - spread (standard deviation) of drift, launch less capture, data
   * - all
     - -3.34
     - -17.17
     - -2.26
     - -17.75
     - +1.66
     - 7.19, 2.70, 6.38
   * - under 20 ps at the clock-tree stage
     - -0.26
     - -16.90
     - -0.09
     - -18.25
     - +1.52
     - 2.07, 1.92, 0.70
   * - ``cfg_clk`` registers, all launched by ``clk``
     - -18.84
     - -21.41
     - -0.66
     - -3.37
     - +0.13
     -

Routing makes the ``clk`` tree some 17 ps faster at the fast corner than the
estimate said, at launch and capture alike, so on a path within one clock the
two cancel. For the endpoints that the repair works on (under 20 ps), what is
left of the clock terms is nearly all of the drift: its spread is 1.9 ps of
the drift's 2.1 ps, against 0.7 ps for the data paths. The clock nets'
parasitics before routing thus account for most of the drift of the repaired
endpoints, and 99% of them lose less than 6.3 ps. The large data drifts,
down to -74 ps, are on long wires with about 100 ps of slack or more:
``scan_in`` and ``scan_out`` to their end flops, and ``u_ingest.beat_data`` to
the value queue.

The clock crossings do not cancel. The ``cfg_clk`` tree, a short tree behind
a chain of root cells, moves by 3 ps where ``clk`` moves by 17 to 21 ps, so
paths from ``clk`` into ``cfg_clk`` registers lose 19 ps and the reverse gain
18 ps. This is the root gap that the ECO stage corrects (-23.4 and -14.0 ps at
the slow and fast corner in its log) by taking one root cell out, which gives
the ``clk`` to ``cfg_clk`` endpoints back 12.0 ps and takes 10.5 ps from the
reverse ones (``hold/drift_route_eco_func_fast.txt``). The worst endpoint goes
from -13.48 to -2.79 ps on that alone.

The ECO stage's repair
----------------------

At its start the repair had one endpoint under 0, 12 under its 5 ps margin
(the 12 that its log reports, "Tools of the kvq flow", section Hold analysis)
and 367 under 10 ps. It raised 1,525 endpoints by more than 0.5 ps: 366 of the
367 under 10 ps, 276 of the 283 between 10 and 11 ps, 299 of the 406 between
11 and 12 ps, and 9 to 26% of those between 12 and 16 ps
(``hold/drift_repair_func_fast.txt``). The repair pads endpoints that meet its
margin narrowly unless it is told not to. It also lowered 919
endpoints by more than 0.5 ps. The most, the SI pin of
``u_stats.u_divider.align_exponent[5]``, went from +13.13 to +9.15 ps and is
the stage's worst endpoint after the repair; we did not look into which change
lowered it. The one endpoint between 9 and 10 ps that the repair left alone
stayed at +9.42 ps.

All but one of the new cells are ``HB1xp67``. One more cell on an endpoint's
worst path raised it by 13.3 ps at the fast corner (median of 1,181
endpoints, 12.1 ps at 10% and 16.5 ps at 90%), so the padded endpoints ended at
+18.4 ps or more. The ECO stage takes these cells because ``flow/eco.tcl`` sets
no cell bar: the Makefile's ``DONT_USE`` bars
``*xp*_ASAP7*`` at the clock-tree stage, which includes the hold buffers
``HB1xp67`` to ``HB4xp67``, so that stage used ``BUFx2`` and ``BUFx4``.
``HB1xp67`` is the smaller cell (0.058 um2, against 0.073 and 0.102 um2) with
more delay.

Every cell that changed takes its nets' wires with it, so the stage routed
6,147 nets again. Against the repair's own reading, that reroute moved the
endpoints by down to -13.34 ps (1% beyond -4.19 ps), while the worst endpoint
went from +9.15 to +8.96 ps (``hold/drift_reroute_func_fast.txt``).

We ran the stage with other repair arguments (``tools/hold_variants.mk``):
``missed`` keeps the 5 ps margin only for the endpoints that miss it,
``zero`` repairs only what misses 0 (ECO 1's margin of -0.01 ps), and
``cells`` gives the ECO the clock-tree stage's cell bar. The first three ran
to the end of the stage and the timing step; ``cells`` ran to the end of its
repair only.

.. list-table::
   :header-rows: 1

   * - variant
     - cells added
     - cells resized
     - nets routed again
     - design area
     - hold, fast, func
     - under 5 / 10 ps
     - hold, slow
     - setup, slow, func
   * - the stage's own
     - 1,156
     - 638
     - 6,147
     - 27,507 um2
     - +8.96 ps
     - 0 / 2
     - +25.35 ps
     - +15.09 ps
   * - ``missed``
     - 7
     - 8
     - 66
     - 27,449 um2
     - +5.51 ps
     - 0 / 314
     - +24.55 ps
     - +14.75 ps
   * - ``zero``
     - 2
     - 0
     - 22
     - 27,448 um2
     - +4.16 ps
     - 6 / 326
     - +24.63 ps
     - +14.75 ps
   * - ``cells``
     - 1,488
     - 236
     - not run
     - 27,565 um2 after the repair
     - not run
     - not run
     - not run
     - not run

The design area is the layout tool's, macros included; it was 27,448 um2
before the repair. Hold and setup are the timing step's on each variant's
final DEF and SPEF (``hold/full_VARIANT/timing.txt``); the shift mode gives the
same hold, and its setup is over 4.7 ns in each variant. The stage's own
variant, run here on four threads, gave the stage metrics and timing step
figures of release 1.0's final layout. The router left no violation in any
of the three. Against the repair's own reading, the reroute of ``missed``
moved endpoints by down to -7.19 ps (1% beyond -0.24 ps).

What repairs only what is needed: the ECO stage's repair with its 5 ps margin
kept only at the endpoints that miss it. It adds 7 cells and resizes 8 for the
12 endpoints under 5 ps, where the stage added 1,156 and resized 638, and ends
at +5.51 ps with 58 um2 less area. The slow corner's setup moves by -0.34 ps
on the ``rst_n`` to ``attn_req_ready`` path, whose cells are the same and
whose neighbourhood was routed again. The padding of the narrowly met
endpoints is what put the other 1,149 cells in. The two stages should also
choose from the same cells: either the ECO stage takes the clock-tree stage's
bar, under which its present repair would add 1,488 of the larger buffers and
resize 236 (+117 um2 against +59 um2), or both allow the hold buffers, which
was not tried at the clock-tree stage.

Not run, and weaknesses
-----------------------

* Only the fast corner was tabled per endpoint. At the slow corner the stages'
  own figures are +22.92 ps after the clock-tree stage, -20.71 ps on the routed
  layout (the same ``request_data[19]`` endpoint, before the root correction)
  and +25.35 ps on the final layout (timing step).
* The clock-tree stage's state before its repair was not kept, so its 1,550
  endpoints under the margin were not timed again, and no other margin or cell
  choice was tried at that stage.
* No sign-off run was made on the variants' layouts, whole or in part: their
  figures are the timing step's, which equals sign-off's timing on release
  1.1, and the router's violation count. ECO 1 was not applied to them, and
  their power was not estimated.
* The ECO stage's tables come from its own session with both corners loaded;
  their capture clock is left out, so the drift there is given without its
  terms.
* The terms read the capture clock at its rising edge, which fits the flops
  and not the lockup latch; for a path from a port the launch term holds the
  input driver's delay too. The 1,103 endpoints whose worst startpoint changed
  between the clock-tree stage and routing, or that are output ports, are left
  out of the terms.
* A cell's cause comes from the pins it reaches through buffers; the 34 cells
  that also drive logic may serve registers further on.
* The layout tool's timer reads port paths up to 26 ps lower than the timing
  step on the routed layout at the fast corner (register paths within 1 ps,
  ``hold/drift_route_step_func_fast.txt``), so its repair sees the port
  endpoints worse than sign-off does.
