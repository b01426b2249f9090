RTL power changes for release 1.2
=================================

Release 1.2 must bring full-load standard-cell power at least 5% below release
1.1's 20.631 mW, that is to 19.60 mW or less. The flow changes before this run
(hold repair and scan order) brought it to 20.398 mW. The RTL may change only
where the power report names a cause: a register clocked while it holds its
value, operands that toggle while their result is unused, or glitches in the
lanes. The last of these does not show in the figure, because its activity is
simulated without delays.

Finding the causes
------------------

We started from a layout of the main flow and its power run over the full-load
window (1197 to 5292 ns of the ``workload`` bench run on the routed netlist,
4,095 cycles). It gave 20.398 mW, as did run rtl-power-0 below, built from the
branch point (commit 86715bc). The timer's per-instance power report on
the same netlist, parasitics and activity gave each flop's internal power.
``scripts/clock_holds.py`` then read the window's activity file and counted,
for each of the 13,936 flops, its rising clock edges and those on which the
value it samples equals its output. It also counts the edges on which a whole
register holds (every flop of it that has an edge in that time step), since
only those can go to a finer enable. The per-instance report came from
``scripts/instance_power.tcl`` (commit 04707dc) in the timer, with the
environment that ``scripts/power`` sets for its own runs (typical-corner
Liberty, the views' netlist and SPEF, the window's activity file, scope
``kvq_tb/dut``) and ``POWER_OUT=instances.txt``. That script was a copy of
``scripts/power.tcl`` with the per-instance report added; the report is now
an option of ``scripts/power.tcl`` itself (``POWER_INSTANCES=instances.txt``
beside the same environment). Then::

  scripts/clock_holds.py build/power/full/window.vcd --instances instances.txt --json holds.json

The whole reading of the 255 MB window file took 1 minute 34 seconds. The
script file was written after the ranking from the commands that made it, and
run once on run rtl-power-0, where its group totals matched the power run's.

A least-squares fit of each flop's internal power to its rates gives 1.234 uW
for one clock edge a cycle and 1.309 uW more for one captured change a cycle.
With a third term for the changes at the D pin while the flop does not load,
the fit gives 1.159 uW an edge, 1.073 uW a change and 0.139 uW a D-pin toggle,
which splits the 7.98 mW of sequential internal power into 5.39 mW for edges,
1.27 mW for changes and 0.48 mW for D-pin toggles. This three-term fit and the
buffer-tree figures in the table came from one-off scripts over the same
reports, which are not in the repository.

The flops see 4,651 edges a cycle, and 74.3% of them hold, 4.26 mW at the
fitted price. Most of that is in data registers that load a new word whose
bits are partly the same as the old, which no enable can remove. Edges on which
the whole register holds come to 1.40 mW, spread over many small registers.

The table ranks the groups. The estimate is the fitted price of the whole-word
holding edges for a register cause. For an operand cause it is the toggle
power (D pins and the buffer trees that drive them, from the per-instance
report) times the share of toggles that the change is expected to remove. No
estimate counts the clock tree or the cost of the added gates.

.. list-table::
   :header-rows: 1

   * - cause
     - register group
     - flops
     - clock edges a cycle
     - edges with D == Q, by flop
     - edges with the whole register held
     - estimate, mW
   * - clocked while holding
     - lane zero points and r, input, align and difference stages (``u_flush.g_lane[*].u_lane``)
     - 488
     - 0.998
     - 79.1%
     - 46.8%
     - 0.28
   * - operands unused
     - parameter banks of the flush (``u_flush.g_bank_half[*]``), D pins toggle 0.39 a cycle
     - 992
     - 0.005
     - 58.5%
     - 0%
     - 0.25 (0.21 trees, 0.05 D pins, nearly all removable)
   * - operands unused
     - write queue entries of the window (``u_window.u_*_queue.g_entry[*]``), D pins toggle 0.375 a cycle
     - 2,560
     - 0.050
     - 62.6%
     - 0%
     - 0.30 (0.68 trees and 0.13 D pins, about 40% removable)
   * - clocked while holding
     - sequence numbers (``attn_win_seq``, ``cl_seq``, ``group_seq``, ``take_seq``, ``pk_seq``)
     - 96
     - 1.000
     - 100.0%
     - 99.9%
     - 0.12
   * - clocked while holding
     - lane exponents (``align_exponent``, ``y_exponent``)
     - 128
     - 0.998
     - 71.4%
     - 49.2%
     - 0.08, no enable without a compare
   * - clocked while holding
     - write queue ages (``u_window.u_*_queue.age``)
     - 40
     - 1.000
     - 96.4%
     - 87.9%
     - 0.04
   * - clocked while holding
     - token counts of the published window (``key_tokens``, ``value_tokens``, ``attn_win_tokens``)
     - 36
     - 1.000
     - 99.5%
     - 97.9%
     - 0.04
   * - clocked while holding
     - divisor of the divider steps (``u_stats.u_divider.g_step[*]``)
     - 216
     - 0.313
     - 87.9%
     - 35.2%
     - 0.03
   * - (for comparison) data only
     - window read registers and the attention and flush outputs
     - 1,536
     - 0.28 to 0.62
     - 64%
     - 1 to 2%
     - none

The lanes hold the most because values are quantized per token. All eight
lanes take the same zero point and r for the eight words of a token, so the
parameter registers load the value they already hold on 15 of every 16 value
feeds. Keys change their parameters on every feed. The flush's parameter
banks take the statistics macros' read data straight from the macro pins,
which change whenever the statistics read their macros, while the banks load
on 0.5% of cycles. The write queues' entries see every beat of both sides, but
a queue loads only its own side's beats.

Changes
-------

We took the three largest estimates. Each is one commit, and each keeps the
ports' cycle behaviour, since a register that holds already holds the value it
would load, and an operand held at zero is read by no register in those
cycles.

1. Lane parameters (commit f669b48). The zero point and r of each stage have a
   clock gate of their own, enabled by a parameter chain beside the valid
   chain. The flush marks a feed new for every key feed and for the first
   slice of a value token's first word, on which every unit and bank change
   falls. Two assertions in the lane check that the align and difference
   stages, when they keep their r, already hold the one they would load. One
   of them fired on a copy whose difference stage took its parameter gate from
   the wrong stage (``workload``, lane 0, 1208 ns). A copy whose flush marked
   only odd value tokens new failed the bench on the first value page.
   The change adds 24 clock gates and 16 flops.
2. Parameter bus (commit 7c736df). The statistics hold ``param_data`` at zero
   outside ``param_data_valid``. The bank flops' D pins then toggled 0.146
   times a cycle instead of 0.390.
3. Write queue data (commit 5a08784). The window gives each write queue zero
   data through the other side's 16-beat run.

A fourth candidate, the sequence numbers behind clock gates (0.12 mW), was
written and passed the bench in Verilator but was left out, as the smallest.

Results
-------

Every layout was built from synthesis in this build folder by ``make timing
views THREADS=3 ROUTE_THREADS=3``, and its power taken by ``scripts/power
--netlist build/kvq/views/kvq.v --spef build/kvq/views/kvq.spef --simulate
--jobs 3``. Run rtl-power-0 is the branch point (commit 86715bc), whose full
load gave the same 20.398 mW as the main flow's layout. Runs rtl-power-1 to
rtl-power-3 add the changes in turn. Setup is the timing step's figure at the
slow corner in function mode, and hold its worst over both modes at the fast
corner.

.. list-table::
   :header-rows: 1

   * - run
     - full load, mW
     - sequential, combinational, clock, mW
     - partial, mW
     - idle, mW
     - setup, ps
     - hold, ps
   * - rtl-power-0, branch point
     - 20.398
     - 8.973, 7.774, 3.650
     - 4.663
     - 2.512
     - +14.11
     - +2.77
   * - rtl-power-1, lane parameters
     - 20.135
     - 8.757, 7.813, 3.565
     - 4.811
     - 2.624
     - +11.10
     - +0.99
   * - rtl-power-2, parameter bus
     - 19.993
     - 8.668, 7.788, 3.538
     - 4.764
     - 2.582
     - +34.52
     - +3.78
   * - rtl-power-3, write queue data
     - 19.444
     - 8.413, 7.377, 3.654
     - 4.838
     - 2.700
     - -2.23
     - +2.05

The three changes take full load from 20.398 mW to 19.444 mW, -0.954 mW or
-4.7%, and 5.8% below release 1.1's 20.631 mW. The lane change gave about
what its estimate said (-0.26 mW against 0.28). The parameter bus gave -0.14 mW
against 0.25, because the bus still carries every parameter read and returns
to zero after it. The write queues gave -0.55 mW against 0.30, most of it in
the buffer trees (combinational -0.41 mW).

Idle and partial load rose by 0.19 mW and 0.18 mW over the three layouts. Of
that, about 0.09 mW is the lane change's 24 gates, which see the clock at every
load. The rest is the clock group, which moved by 0.05 to 0.13 mW from layout
to layout with no change at the clock. Idle stays at 13.9% of full load and
partial load at 24.9%, against limits of 15% and 45%. Per-change figures are
therefore good to about 0.1 mW.

Checks
------

The layouts of runs rtl-power-1 to rtl-power-3 were built from the sources
of commits f669b48, 7c736df and 5a08784. The commits after 5a08784 change only
assertions and comments, and no layout was built from them. The checks below
ran on commit 5a08784 with the bench and its vectors unchanged, except where
the table names a later commit.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - sign-off, ``--only lock,design,bench,coverage,mutants``, on 5a08784 and again on 6efde22
     - pass both times: lines 99.5%, branches 98.0%, mutants 29 of 30 and 18 of 20
   * - ``scripts/xcheck`` on the RTL
     - pass, no unknown output in 3,008 cycles
   * - ``tools/bench_four_state.sh``
     - 11 of 11 pass
   * - ``tb/run.sh 4``
     - 11 of 11 pass, ingest 572 per mille
   * - ``tests/rules/check_window_rules.sh``
     - pass
   * - ``make equivalence`` on the placed netlist of run rtl-power-3
     - equivalent
   * - ``python3 -m pytest -q scripts``
     - pass, with the new test of ``scripts/clock_holds.py``
   * - ``make mutant-proofs``, commit b1ce56c
     - six proofs pass and fail on their bad inputs, assumptions hold in every run
   * - ``tests/mutants/check_assumptions.sh`` and ``--bad``, commit 6efde22
     - pass, and each checker fails on its bad input

The mutants that survived are number 12 (``rtl/kvq_flush_port.sv`` line 65),
90 (``rtl/kvq_window_arbiter.sv`` line 38) and 92 (``rtl/kvq_window.sv`` line
427, the reset value of ``cl_v_drained``). None of them is in the changed code.

The first run of ``make mutant-proofs`` on commit 5a08784 stopped at the lane
proof, whose frontend refused the lane's new concurrent assertions, so commit
b1ce56c leaves them out when ``FORMAL`` is defined. The assumption check's bad
input for the lane (r loaded 0x80 too high) then no longer failed the lane
checker, because a third assertion, that held parameters equal the lane's
inputs, stopped every run first. That assertion checked the flush's marking
rather than the lane, and the bench's page check already covers the marking,
so the next commit removes it.

Misses and open items
---------------------

- Setup of run rtl-power-3 misses by 2.23 ps at the slow corner. The worst
  path runs from ``rst_n`` through the reset buffers and two hold buffers to
  ``u_window.u_attn.spare_payload[2]``. Three more bits of that register are
  below zero, and the total negative slack is -6.97 ps. The changed logic is not on
  it, and the same path family set release 1.1's worst setup. The layout
  must be built again on main's flow, whose clock tree is changing, and its
  timing checked there.
- The figures are of this build folder's flow, with three threads. Main's
  flow is changing in parallel, so the gains must be measured again on it.
- The ECO stage's own slow-corner setup figure (``final/metrics.txt``) reads
  below zero for every layout here, branch point included (-17.53 ps there),
  while the timing step on the extracted parasitics meets. We used the timing
  step's figure.

Release 1.4: the key queue's holding gates
------------------------------------------

The design review of release 1.4's plan (BR1) named the write queues' 256
holding gates, which grew release 1.2's area by about 119 um2 for 0.55 mW at
full load, and the glitch record ("Glitch power from release 1.1 to release
1.3") found the write queues' glitch up by 0.011 mW and the window's logic
toward the SRAM write side up by 0.050 mW. Each form of the gates was
measured on a whole layout with release 1.3's sources and release 1.2's flow
(run record "Release 1.4 trials", trials 0, c and f):

.. list-table::
   :header-rows: 1

   * - form
     - area without spares (um2)
     - full-load power, glitch (mW)
     - slow-corner leakage (mW)
   * - both queues' beat data held at zero (release 1.2, trial 0)
     - 8,747.9
     - 19.487, 2.201
     - 0.2992
   * - only the value queue's held (trial c)
     - 8,637.5
     - 19.490, 1.978
     - 0.2672
   * - neither held (trial f)
     - 8,635.2
     - 19.856, 1.968
     - 0.3927

The key queue's own cells lost 11.6 um2 between trials 0 and c; the rest of
the 110.4 um2 came from ``u_flush``, which the change does not touch, where
synthesis took another form of the lanes' logic. Power at full load did not
move, so the key queue's gates earned nothing there. Holding neither queue
cost 0.37 mW at full load, so the value queue's gates stay. Commit d9af120
makes the change: the key queue takes the input register's bus as it is. The
locked bench passed it (11 of 11 runs), and so did sign-off's ``lock``,
``design``, ``bench``, ``coverage`` and ``mutants`` before the trials, and the
whole of sign-off run 8 on release 1.4.
