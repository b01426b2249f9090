Release 2.1 trials
==================

The runs below were taken on release 2.0's layout (sign-off run 9), timed
at the 1.0 GHz grade (``constraints/kvq_func.sdc``, ``signoff/kvq.toml``).
We measured where the standard-cell power goes when the block has nothing to
do, and made the own checks able to run on the four-lane part.

Idle budget of release 2.0 at 1.0 GHz
-------------------------------------

``make idle-budget BUDGET_BUILD=/var/cache/kvq20-build/kvq`` (commit 7041f11)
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
  settings: the RTL's unknown-value check passed at 4 lanes, and the other
  nine failed because ``build/kvq4`` holds no layout yet. With a misspelt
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

Not done
--------

- No four-lane layout exists, so the four-lane part's own checks on a layout
  (netlist unknown values, scan shift, power, gating share, threshold share,
  utilization, skew, views) have not run.
- The three changes are estimated only. None was built, and glitch power
  was not taken in any window.
- The attention-only and full-load figures are given for comparison only. No
  target was read from them at 1.0 GHz.
