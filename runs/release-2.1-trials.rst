Release 2.1 trials
==================

The runs below were taken on release 2.0's layout (sign-off run 9), timed
at the 1.0 GHz grade (``constraints/kvq_func.sdc``, ``signoff/kvq.toml``).
We measured where the standard-cell power goes when the block has nothing to
do, and made the own checks able to run on the four-lane part.

Idle budget of release 2.0 at 1.0 GHz
-------------------------------------

``make idle-budget BUDGET_BUILD=...`` on release 2.0's build (commit aee61f5)
ran the power check (``scripts/power``) on the routed netlist and SPEF of
release 2.0's layout (sign-off run 9). The check runs the locked testbench on
the netlist (``+test=idle``, ``+test=attn_only``, ``+test=workload``) and
cuts each run to the window it prints. ``scripts/idle_budget`` then read the
same netlist, SPEF, constraints and windows in the timer, took every
instance's power, and traced both clock trees from their ports. Power is at
the typical corner with zero-delay activity, so glitches are not in it. The
SRAM figures rest on the typical-only SRAM views and are estimates.

At idle the standard cells draw 2.650 mW, 13.5% of the 19.639 mW of full
load. All 235 clock gates are shut for the whole idle window, so the 13,126
flops and the scan lockup latch behind them draw only leakage. Nearly all of
the idle power is the part of the clock that no gate stops: the 133 ``clk``
tree buffers between the root and the gates (1.491 mW, 56% of idle) and the
809 ``clk`` flops behind no gate (0.963 mW, 36%). The clock gates themselves
add 0.097 mW, and the logic off the clock trees 0.028 mW, almost all of it
leakage.

By group, as the timer reports it (mW):

.. list-table::
   :header-rows: 1

   * - group
     - idle
     - attention only
     - full load
   * - clock network
     - 1.642
     - 1.877
     - 3.525
   * - register
     - 0.980
     - 1.843
     - 8.611
   * - combinational
     - 0.028
     - 1.129
     - 7.504
   * - standard cells
     - 2.650
     - 4.849
     - 19.639
   * - macro (SRAMs, estimate)
     - 25.370
     - 25.464
     - 26.067
   * - total
     - 28.020
     - 30.313
     - 45.706

By unit (mW). Cells are flat, so a cell belongs to the unit whose instance
name it starts with. The eight lanes are one row. The clock-tree cells that
the clock-tree stage made (``clkbuf_*``, ``cfg_clk_delay_*``) are a row of
their own, and so are the other cells that the layout added:

.. list-table::
   :header-rows: 1

   * - unit or cells
     - cells
     - idle
     - attention only
     - full load
   * - clock tree made by the layout
     - 657
     - 1.412
     - 1.641
     - 2.981
   * - ``u_window``
     - 8,772
     - 0.408
     - 1.601
     - 3.475
   * - ``u_page_writer``
     - 4,732
     - 0.219
     - 0.220
     - 0.724
   * - ``u_flush`` without the lanes
     - 3,380
     - 0.200
     - 0.216
     - 0.514
   * - ``u_stats``
     - 9,587
     - 0.189
     - 0.212
     - 2.800
   * - lanes (``u_flush.g_lane[*]``)
     - 13,526
     - 0.117
     - 0.126
     - 6.270
   * - ``u_ingest``
     - 634
     - 0.054
     - 0.054
     - 0.648
   * - ``u_regs``
     - 786
     - 0.044
     - 0.044
     - 0.044
   * - repair buffers (``rebuffer*``)
     - 2,553
     - 0.005
     - 0.319
     - 1.378
   * - port buffers, top-level logic, hold, slew and remapped cells
     - 2,861
     - 0.002
     - 0.416
     - 0.805
   * - scan buffers, ``scan_in`` delays, lockup latch, spare cells
     - 1,345
     - 0.000
     - 0.000
     - 0.000
   * - SRAMs (estimate)
     - 9
     - 25.370
     - 25.464
     - 26.067

Along the clock trees (standard cells, mW). Part (a) is every tree buffer
that no gate stops, part (c) every tree buffer behind a gate. A flop's
internal power holds its clock pin's and its data pin's, and at idle the
data pins do not move:

.. list-table::
   :header-rows: 1

   * - part
     - cells
     - idle
     - attention only
     - full load
   * - ``clk`` (a) tree buffers ahead of the gates
     - 133
     - 1.491
     - 1.491
     - 1.491
   * - ``clk`` (b) clock gates
     - 232
     - 0.097
     - 0.102
     - 0.410
   * - ``clk`` (c) tree buffers behind a gate
     - 505
     - 0.002
     - 0.231
     - 1.571
   * - ``clk`` (d) flops behind a gate
     - 13,054
     - 0.007
     - 0.796
     - 7.513
   * - ``clk`` (e) flops behind no gate
     - 809
     - 0.963
     - 1.036
     - 1.088
   * - ``cfg_clk`` (a) tree buffers ahead of the gates
     - 26
     - 0.051
     - 0.051
     - 0.051
   * - ``cfg_clk`` (b) to (d), 3 gates, 2 buffers, 73 flops
     - 78
     - 0.001
     - 0.001
     - 0.001
   * - ``cfg_clk`` (e) flops behind no gate
     - 17
     - 0.011
     - 0.011
     - 0.011
   * - logic off the clock trees
     - 33,979
     - 0.028
     - 1.129
     - 7.504

Of the 235 gates, none switches its output at idle, 3 do in the
attention-only window and 193 at full load. The 133 buffers of part (a) draw
0.492 mW inside and 0.999 mW in the switching of their nets, which carry the
gates' and the flops' clock pins. Each SRAM's clock also comes from part (a),
through a buffer of its own, and the SRAM views charge 1.345 pJ on every
clock edge whether or not the SRAM is enabled. That is 24.2 of the SRAMs'
25.4 mW at idle (estimate), so what the real macros draw at idle is not
known. One ``cfg_clk`` leaf buffer, ``clkbuf_leaf_2_cfg_clk``, drives no load.

The flops behind no gate are 826 bits (809 on ``clk``, 17 on ``cfg_clk``, as
the gating check counts them) in 276 registers. By unit, and the largest
registers (idle, mW):

.. list-table::
   :header-rows: 1

   * - unit
     - bits
     - registers
     - idle
   * - ``u_window``
     - 284
     - 59
     - 0.334
   * - ``u_flush``
     - 168
     - 66
     - 0.196
   * - ``u_page_writer``
     - 122
     - 52
     - 0.154
   * - ``u_stats``
     - 113
     - 48
     - 0.126
   * - lanes
     - 57
     - 8
     - 0.072
   * - ``u_ingest``
     - 42
     - 15
     - 0.053
   * - ``u_regs`` (``clk``)
     - 23
     - 13
     - 0.029
   * - ``u_regs`` (``cfg_clk``)
     - 17
     - 15
     - 0.011

.. list-table::
   :header-rows: 1

   * - register
     - bits
     - idle
   * - ``u_window.attn_win_seq``
     - 32
     - 0.040
   * - ``u_window.u_value_queue.age``
     - 20
     - 0.020
   * - ``u_window.u_key_queue.age``
     - 20
     - 0.020
   * - ``u_ingest.group_seq``
     - 16
     - 0.020
   * - ``u_window.cl_seq``
     - 16
     - 0.020
   * - ``u_flush.pk_seq``
     - 16
     - 0.016
   * - ``u_flush.take_seq``
     - 16
     - 0.016
   * - ``u_window.attn_win_tokens``, ``value_tokens``, ``key_tokens``
     - 12 each
     - 0.015 each
   * - ``u_window.u_attn.head_payload``, ``spare_payload``
     - 11 each
     - 0.011 each
   * - ``u_stats.u_divider.g_step[*].u_step.out_valid``
     - 10
     - 0.013

Most of the others are counters, pointers, sequence numbers and valid bits
of one to six bits. The whole list is in the script's report, ``budget.txt``
in its work folder.

Each table adds up to the power check's totals for the same window. The
script stops with an error where one does not:

.. code-block:: text

   == idle (idle), window 19 to 3019 ns
   check: instances sum to 28.020, the report's total is 28.020
   check: standard cells 2.650 here, 2.650 from scripts/power (difference 0.0000)
   check: units sum to 28.020, total 28.020
   check: the parts sum to 2.6504, the standard-cell instances to 2.6504
   == full load (full), window 1197 to 5292 ns
   check: standard cells 19.639 here, 19.639 from scripts/power (difference 0.0000)
   check: standard-cell instances sum to 19.6396, the report's groups give 19.6393

The instances miss the report's groups by up to 0.3 uW at full load, because
the timer sums in single precision. The check allows 10 parts in a million
of the total.

What idle power would fall to
-----------------------------

These are estimates from the idle figures above, not layouts. Each one
starts from 2.650 mW and takes one change alone. A new gate is charged 0.40
uW, the mean idle power of the 235 gates that are shut.

.. list-table::
   :header-rows: 1

   * - change
     - what stops
     - idle (estimate)
   * - \(1) each unit's ``clk`` subtree behind one gate at the unit's root,
       shut while idle
     - the unit's own tree buffers, its gates' clock pins and its flops'
       internal power, while the 54 tree cells that feed more than one unit
       (0.712 mW) keep running
     - 0.818 mW with every unit stopped (a bound), and 1.488 mW with
       ``u_ingest``, ``u_window`` and ``u_regs`` left running, since they take
       requests
   * - \(2) the always-clocked flops gated, one new gate a unit
     - their internal power (0.973 mW) and the 43 tree buffers that feed
       only them (0.433 mW), with 8 gates added
     - 1.247 mW
   * - \(3) fewer buffers ahead of the gates
     - about 3.7 uW a buffer (internal power and leakage), while the
       switching of the nets stays, since the gates' clock pins are still
       driven
     - 2.404 mW with half of the 133
   * - \(1) in detail, per unit
     - ``u_window`` 0.579, ``u_stats`` 0.357, ``u_page_writer`` 0.350,
       ``u_flush`` 0.235, lanes 0.221, ``u_ingest`` 0.060, ``u_regs`` 0.032 mW
     -

The figures do not add: (1) already stops most of what (2) gates. Change (2)
alone would leave the ungated tree at 1.06 mW, because buffers that feed gates
as well as flops keep running. Since the ungated tree is the largest part, a
gate at each unit's root does the most, but the gate's enable has to rise a
cycle before the unit's first request, and each of the small registers of
the table above would need that enable. Change (3) gains little, because the
switching of the tree's nets, not the buffers themselves, is most of that
part.

Own checks on the four-lane part
--------------------------------

The four-lane part is the same RTL with ``KVQ_LANES`` = 4 (``designs/kvq4.json``
sets it for the RTL and the bench). ``scripts/own_checks.sh`` now reads the
design file named by ``DESIGN_JSON`` and gives its defines to the RTL's
unknown-value check and to the power check's bench compile, each with the
lane count that the compile must print (``XCHECK lanes`` and ``FIGURE
lanes``). A define that no source reads stops the run, and the unknown-value
runs are lengthened to 6,000 cycles at 4 lanes, because 3,000 cycles end
before the first page beat there.

- ``scripts/xcheck --define KVQ_LANES=4 --lanes 4`` on the RTL: lanes 4, 3,968
  ingest beats, 3,170 attention answers, 592 page beats in 6,000 cycles, no
  unknown output. With 3,000 cycles it saw no page beat.
- The same with ``KVQ_LANE=4``, a misspelt name: the RTL compiled with 8
  lanes, and the check failed (``error: the RTL was compiled with 8 lanes, 4
  asked for``). Both runs are CI steps.
- ``scripts/power`` with ``--define KVQ_LANE=4 --lanes 4`` on release 2.0's
  netlist: the workload run printed ``FIGURE lanes 8`` and the check failed.
  The define's good path in the power check's bench compile is tested on the
  check's small SRAM case (``scripts/test_power.py``), as there is no four-lane
  netlist to run the locked bench on.
- The whole own-check run with ``BUILD=build/kvq4`` and the four-lane
  settings, before the part had a layout: the RTL's unknown-value check
  passed at 4 lanes, and the other nine failed on the missing files, as they
  must. The runs on the part's layouts are below. With a misspelt
  define in a copy of the design file it stopped at once (``no source reads
  the define KVQ_LANE``).
- The first such run showed a false pass. The scan shift's cut-chain case
  counted as passed with the netlist missing, because it took any failing
  verdict of the shift as the expected one. It now also needs the line that
  names the cut chain, so on the missing netlist it fails, and on release
  2.0's netlist it still holds (chain 8 cut, ``CHECK scan_shift FAIL 15
  ==16``). The scan shift check itself reports a missing netlist as
  ``broken`` rather than ``unreadable``, which is still a failure and was
  left as it is.

The four-lane part's first layouts
---------------------------------

``make DESIGN=kvq4`` builds the part from ``flow/designs/kvq4.tcl`` with the
same stage scripts as the eight-lane part. Synthesis gives 37,115 cells
(42,893 at eight lanes; the plan estimated 36,100), and placement 41,363
without taps. Placement first stopped twice on the part's own settings:

- The threshold budget stopped at 0.2351 mW against a placement cap of
  0.2317 mW with a reserve of 0.08 mW, because synthesis's own SLVT cells are
  already there and the repair found nothing to fix. The reserve is 0.06 mW
  now (the tree stage added 0.05 mW ahead of its repair on release 2.0).
- Eighteen spare clusters left free core 87 um from the nearest cluster,
  twenty 66 um and twenty-two 60.1 um after legalisation, over the 60 um
  reach. The part has 23 clusters (460 gates and 115 ties, 575 cells, about
  1.2% of the placed cells).

The first layout (trial 4-1) used the plan's outline, 618 rows by 5,626
sites, a die of 308.124 x 171.18 um. It met timing at 1.0 GHz (setup +39.84
ps, hold +7.21 ps, tree stage from -71.4 ps on 11 endpoints) and routed at
53.2%, with 26,481 um2 of cells and macros. At 53% that asks for a core of
50,864 um2, so the outline became 619 rows by 5,635 sites (die 308.61 x
171.45 um, 1.8:1), and the staging macros moved with the east edge.

Its power, before any change for idle (routed netlist and parasitics, typical
corner, over the workload window at 1.0 GHz, own power check) was 12.460 mW at
full load, 4.569 mW with attention reads only and 2.412 mW at idle: 19.4% and
36.7%. The clock group drew 1.439 mW of the idle power, over 826 cells (203
gates, 623 buffers). That measured the cut that the part needs, about
0.54 mW at an unchanged full load.

The second layout (trial 4-2) at the new outline met timing (+42.45 ps,
+8.11 ps) and routed at 53.0%, but sign-off failed ``routing`` and ``lvs``:
``scan_in[5]`` was shorted to ``scan_in[6]`` on M5, with cut-spacing and
end-of-line errors along ``scan_in[5]`` to ``[9]``. The scaled pin table had
put those pins at y = 139.25 to 139.73 um, and the keep-out's M1 to M4
blockage runs out to the die edge from y = 139.29 um, so the router reached
them from M5 in a crowd of vias. The corner clearance of the pin check was 30
um from the die corner and did not see it. It is now 32.26 um, 0.1 um short of
the blockage, and the floorplan check fails trial 4-2's placement on eight
pins (``scan_in[4]`` to ``[9]``, two ``attn_win_seq``). The scaled table packs
pins back from that point. Trial 4-3, with the pins moved, met timing
(+26.98 ps, +7.26 ps) with no routing violation; its own checks passed 9 of
10, idle at 19.1% of full load (2.367 of 12.375 mW) failing, as expected
before the cut.

Unit clock gates
----------------

The idle budget above puts idle power in the ``clk`` tree that no gate stops
and in the flops behind no gate. One more gate ahead of the existing gates of
each unit that is idle most of the time stops that unit's subtree at the
gate. Commit bfde4b9 adds four:

.. list-table::
   :header-rows: 1

   * - unit gate
     - behind it
     - enable register loads
   * - ``u_flush.u_gate_lanes``
     - every lane, the rest register, ``rel_kv`` and ``rel_slot``
     - the flush port's select stage (``fr_data_next``, a new output of the
       window), the feed and a five-cycle trail of the feed
   * - ``u_flush.u_gate_param``
     - the four bank halves, the parameter beat and the read stage
     - ``param_read_valid``, ``load_want`` and ``emit_want``
   * - ``u_stats.u_gate_divider``
     - the divider and its four result buffers
     - ``token_done``, ``operand_pending``, ``key_fetch_valid``,
       ``key_operand_valid`` and the divider's new ``busy`` output
   * - ``u_page_writer.u_free_list.u_post_gate``
     - the 32 entry gates
     - ``free_post_valid``, a register of the register unit

Every enable is a ``clk`` flop loaded in the cycle before the unit needs the
clock, and every flop that takes a port or a request in its first cycle stays
ahead of the unit gates, so no port, latency or arbitration changed. A gate
ahead of each write queue of the window was tried too: with it the tree stage
stopped (``SRAM u_window.u_k0: no clk tree net within 80 um arrives before
298.4 ps``), because behind the new gate no ungated leaf net was left near K0's
clock pin for the SRAM's clock buffer. That change was dropped.

Measured first on the tree stage's netlist without parasitics, at 1.0 GHz
(standard-cell power, mW; for comparison between the builds only):

.. list-table::
   :header-rows: 1

   * - build
     - idle
     - attention only
     - full load
     - idle share
   * - eight lanes, before (9b03cb6)
     - 2.301
     - 3.822
     - 16.387
     - 14.0%
   * - eight lanes, the flush's two gates only
     - 1.958
     - 3.476
     - 16.394
     - 11.9%
   * - eight lanes, bfde4b9
     - 1.648
     - 3.159
     - 16.382
     - 10.1%
   * - four lanes, before
     - 2.115
     - 3.619
     - 10.322
     - 20.5%
   * - four lanes, bfde4b9
     - 1.731
     - 3.204
     - 10.208
     - 17.0%

The four-lane builds of this table used the eight-lane floorplan with the
package edited, so only the eight-lane rows come from the part's own flow.
Flops behind gates rose from 94.1% to 94.9% (826 always clocked to 712), and
clock gates from 235 to 239. Each unit gate's enable keeps 466 ps or more of
setup slack at the slow corner. The extra gate level makes the clock arrive
later, so the tree stage adds tree buffers and hold cells (at four lanes 101
and 213 more). The bench at both lane counts, ``tb/run.sh`` at 8 and 4 lanes,
the window rules, the long workload, the model and script tests, the mutant
proofs, the equivalence of the placed netlist, coverage and mutants passed;
the three surviving mutants (12, 90, 92) are the earlier ones, and the one
mutant drawn in the new logic (99, a redundant term of ``busy``) was proved
equivalent.

On the routed layouts (trial L1, below) the four-lane part still read 15.2%
at idle, 1.877 of 12.366 mW. Its idle budget (``scripts/idle_budget`` on the
routed netlist with the own check's windows) put 0.912 mW in the 81 ``clk``
tree buffers ahead of the gates and 0.842 mW in the 704 flops behind no gate,
the largest of which are sequence numbers that load only on events. Commit
e39ba63 puts two of them, the taken group's and the page's sequence numbers
and flags in the flush (38 bits), behind gates of their own, whose enables are
the flush's ``take`` and ``page_start`` from registered state. That took the
four-lane part to 15.0% (1.826 of 12.179 mW), 0.005 points inside the limit.
The registers with a port-driven load enable, such as ``attn_win_seq`` and
``group_seq``, stay ungated, since their enables would start at an input port
whose paths keep only 6 to 9 ps at 1.1 GHz.

Both parts on whole layouts
---------------------------

Each trial is a whole layout of both parts from synthesis, ``make DESIGN=kvq``
at 1.1 GHz (909 ps) and ``make DESIGN=kvq4`` at 1.0 GHz, four threads each and
eight for routing, side by side. Timing is the flow's timing step at the slow
(setup) and fast (hold) corner; power is the own check's, on the routed
netlist and parasitics at the typical corner, at the part's own clock;
leakage is the last stage's slow-corner report. Figures that rest on the
SRAMs' typical-only views are estimates.

.. list-table::
   :header-rows: 1

   * - trial
     - part
     - setup / hold (ps)
     - hold cells
     - cell area, spares in (um2), utilization
     - full / attention / idle (mW)
     - idle / attention share
     - leakage (mW), SLVT
   * - release 2.0 (run 9)
     - kvq
     - +21.41 / +7.79
     - 603
     - 8,748.3, 52.8%
     - 21.580 at full load
     - 13.5% / 24.7%
     - 0.3311, 5.6%
   * - 4-3 (ecbda99)
     - kvq4
     - +26.98 / +7.26
     -
     - 53.0%
     - 12.375 / 4.515 / 2.367
     - 19.1% / 36.5%
     -
   * - L1 (bfde4b9)
     - kvq
     - +5.90 / +7.81
     -
     - 52.9%
     - 21.554 / 4.497 / 2.080
     - 9.7% / 20.9%
     -
   * - L1 (bfde4b9)
     - kvq4
     - +29.68 / +7.08
     -
     - 53.1%
     - 12.366 / 4.055 / 1.877
     - 15.2% / 32.8%
     -
   * - L2 (e39ba63)
     - kvq
     - +9.05 / +7.89
     - 729 (544 tree stage, 122 last stage, 63 ``scan_in``)
     - 8,712.3 (8,652.6 without spares), 52.7%
     - 21.443 / 4.411 / 2.045
     - 9.5% / 20.6%
     - 0.3747, 7.0%
   * - L2 (e39ba63)
     - kvq4
     - +25.46 / +7.55
     - 471 (400 tree stage, 8 last stage, 63 ``scan_in``)
     - 7,760.0 (7,705.0 without spares), 52.9%
     - 12.179 / 4.021 / 1.826
     - 15.0% / 33.0%
     - 0.2529, 4.1%

The eight-lane part's setup fell from +21.41 ps to +5.90 ps in L1. Its worst
path is now ``m_axi_wready`` to ``u_writer.buffer_count[2]``: the port
budgets count from the mean clock arrival of the registers, and the unit
gates put many registers one gate later, so the mean moved later and the
input paths into early-clocked registers lost the difference. L2 reads +9.05
ps. The threshold budget's caps did not bind in either part (at the eight-lane
tree stage the cap was 0.593 mW against 0.3746 mW).

L2 is the layout of release 2.1. Sign-off with ``--record`` gave SIGNOFF PASS
at ``kvq4`` (29 passed; IR drop 0.58%, port skew 24.1 ps).

Not done
--------

- The unit gates were measured one by one only on the tree stage's netlist
  without parasitics; the divider's and the free list's gates were measured
  together.
- No gate was put on registers whose load enable starts at an input port, and
  the write queues keep their gates at the leaves (the tree stage stopped with
  a unit gate there).
- The four-lane part meets its idle share by 0.005 points. A layout that moves
  full load or idle power by 0.1% can cross it.
- Glitch power was not taken on either part.
