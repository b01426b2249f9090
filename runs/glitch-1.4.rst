Glitch power from release 1.1 to release 1.3
============================================

Glitch power at full load rose from 1.956 mW on release 1.1 to 2.208 mW on
release 1.2 and 1.3. We traced the rise by cell group and by unit on three
layouts, then looked for its cause in the RTL changes of release 1.2, in the
clock arrival at the lane operands, in the threshold swaps of the setup repair,
in the logic that the router's repair rebuilt and in the arrival windows at the
cells' inputs. A fourth layout, main's flow with release 1.1's lane, flush,
statistics and window RTL, separates the RTL from the flow.

The method is that of the run record "Glitch power at full load, layout 6".
The routed netlist is simulated twice over 4,000 cycles of the full-load
window (``+test=workload``), without delays and with the typical-corner delays
of its parasitics, and the timer's power report reads both activity files.
Glitch power is the difference. The SRAMs are left out, and their figures rest
on the typical-only views and are estimates.

Cell groups
-----------

``scripts/glitch_power`` now also gives toggles and power by cell group. A
group takes the instances whose names match its pattern, then the logic that
feeds the D pins of its registers, back to the next register or macro. Logic
that feeds two groups goes to the one listed first, and every other cell goes
to the others. A group that matches no register stops the run before the
simulations, and the groups must add up to the units' sums.

.. list-table::
   :header-rows: 1

   * - group
     - instances
     - registers whose logic it takes
   * - lane multipliers
     - the multiply registers of ``u_flush.g_lane[*].u_lane`` (``partial_*``, ``q_*``)
     - the same, so both multiply stages and the exponent and force logic
   * - divider
     - ``u_stats.u_divider.*``
     - its own, which adds the operand selection ahead of it
   * - statistics compare
     - ``u_stats.u_write_word``, ``u_stats.u_pair_data``, ``u_stats.u_running``
     - the same, which adds the key and value minimum and maximum compares
   * - write queues
     - ``u_window.u_key_queue``, ``u_window.u_value_queue``
     - the same, which adds the zeroing of each queue's beat data
   * - others
     - every other cell, the lanes' subtract and input stages among them
     -

``--cells-only`` prints the groups' cells, area and threshold shares from the
netlist alone, and ``--arrivals`` adds the input skew and arrival span of their
logic cells from a timer run at the typical corner. The skew of a cell is its
latest input's latest arrival less the earliest of its inputs' latest
arrivals, and its span runs from the earliest change at any input to the
latest. ``scripts/test_glitch_power.py`` checks the grouping on a small
netlist and sees it fail on a netlist whose divider register is renamed, on
one whose write queue has a buffer but no register, and on an arrival run
without parasitics.

Layouts
-------

.. list-table::
   :header-rows: 1

   * - layout
     - build folder
     - built from
     - bench
   * - A, release 1.1
     - a build of its own, ``eco1``
     - an export of b791fce, ``make eco gds views`` then ``make eco1 eco1-sources``
     - release 1.1's, the ECO's patched copy in ``eco1/src``
   * - B, release 1.3
     - a build of its own, ``eco2``
     - 00e3f34, release 1.2's layout with ECO 2
     - release 1.3's, in ``eco2/src``
   * - C, main
     - a build of its own, ``kvq``
     - cfc3179 with release 1.2's flow
     - cfc3179's
   * - D, main's flow with release 1.1's RTL
     - ``build/kvq`` of the study's worktree
     - cfc3179 with ``rtl/kvq_lane.sv``, ``kvq_flush.sv``, ``kvq_stats.sv`` and ``kvq_window.sv`` of b791fce, ``make eco gds views``
     - cfc3179's

Layout D drops the three RTL power changes of release 1.2 (lane parameter
gates, parameter bus held at zero, write queue data held at zero) and keeps
everything else of main, ECO 1 and ECO 2 included, since the four files differ
from b791fce by those changes alone. It is a diagnostic and is not committed.
Every glitch run used the script of commit 09b3608 with ``--threads 2``, and
the arrival runs that of commit 4aeca09. Layout A gave the 1.956 mW of the run
record "Power baseline of release 1.1" and layout B the 2.208 mW given for
release 1.2 and 1.3, to the last digit.

Where the rise is
-----------------

.. list-table:: Glitch power by cell group, mW, with the extra toggles and the SLVT share of cells
   :header-rows: 1

   * - group
     - A, release 1.1
     - B, release 1.3
     - C, main
     - B less A
   * - lane multipliers
     - 0.482 (34.0%, SLVT 19.7%)
     - 0.565 (38.6%, 25.9%)
     - 0.517 (35.8%, 8.7%)
     - +0.083
   * - divider
     - 0.049 (18.6%, 9.5%)
     - 0.057 (20.7%, 10.4%)
     - 0.063 (23.4%, 6.6%)
     - +0.008
   * - statistics compare
     - 0.302 (38.8%, 13.7%)
     - 0.308 (42.9%, 16.9%)
     - 0.310 (44.5%, 13.2%)
     - +0.006
   * - write queues
     - 0.022 (8.0%, 1.0%)
     - 0.033 (13.8%, 0.5%)
     - 0.038 (14.9%, 0.5%)
     - +0.011
   * - others
     - 1.101 (19.1%, 5.9%)
     - 1.245 (22.1%, 7.1%)
     - 1.273 (23.3%, 3.2%)
     - +0.144
   * - all cells
     - 1.956 (23.3%)
     - 2.208 (27.1%)
     - 2.201 (27.5%)
     - +0.252

.. list-table:: Glitch power by unit and lane stage, mW
   :header-rows: 1

   * - unit
     - A
     - B
     - C
     - B less A
   * - lanes, input register
     - 0.026
     - 0.071
     - 0.056
     - +0.045
   * - lanes, subtract, first half
     - 0.580
     - 0.623
     - 0.621
     - +0.043
   * - lanes, subtract, second half
     - 0.069
     - 0.084
     - 0.093
     - +0.015
   * - lanes, multiply, first half
     - 0.373
     - 0.446
     - 0.393
     - +0.073
   * - lanes, multiply, second half
     - 0.110
     - 0.119
     - 0.124
     - +0.009
   * - lanes, round and clamp
     - 0.069
     - 0.066
     - 0.088
     - -0.003
   * - lanes, valid chain and other
     - 0.009
     - 0.000
     - 0.011
     - -0.009
   * - statistics (u_stats)
     - 0.394
     - 0.443
     - 0.415
     - +0.049
   * - window (u_window)
     - 0.257
     - 0.298
     - 0.355
     - +0.041
   * - flush outside the lanes, ingest, page writer, registers, clock tree, port buffers
     - 0.069
     - 0.058
     - 0.045
     - -0.011

The lanes carry 0.173 mW of the 0.252 mW, the statistics 0.049 mW and the
window 0.041 mW. Layout C, a fresh layout of the same flow, gives nearly the
same total, so the rise belongs to release 1.2's sources and flow and is not
one layout's chance. Its split differs, though. The first half of the
multiplier gains 0.073 mW on B and 0.020 mW on C, and the window 0.041 mW on B
and 0.098 mW on C. Zero-delay toggles of the lanes and the statistics agree
within 2% across the three layouts, so the activity they see did not change
and their rise is in the glitches alone.

To place it more finely we gave every logic cell to the register whose D pin
it feeds, in the same way as the groups, from the per-instance power reports
of the same runs. These sums came from a one-off script over those reports,
which is not in the repository. The registers with the largest change:

.. list-table:: Glitch power of the logic feeding each register, mW
   :header-rows: 1

   * - register (all lanes)
     - A
     - B
     - C
   * - lane ``value``, the lane's input multiplexer and BF16 cleaning
     - 0.012
     - 0.060
     - 0.049
   * - lane ``align_window``, subtract first half
     - 0.549
     - 0.597
     - 0.598
   * - lane ``partial_high``
     - 0.230
     - 0.287
     - 0.233
   * - lane ``partial_low``
     - 0.119
     - 0.135
     - 0.131
   * - lane ``y_exponent`` and ``q_value``
     - 0.165
     - 0.184
     - 0.198
   * - ``u_stats.u_pair_data``, value reduction
     - 0.133
     - 0.158
     - 0.141
   * - ``u_stats.u_divider.align_window``
     - 0.023
     - 0.038
     - 0.033
   * - lane ``zero_point``, ``input_reciprocal``, ``align_reciprocal``, ``reciprocal``
     - 0.016
     - 0.012
     - 0.009
   * - write queue entries and ages
     - 0.026
     - 0.033
     - 0.038
   * - flush parameter banks (``u_flush.g_bank_half``)
     - 0.000
     - 0.005
     - 0.002

The rises that both new layouts share are the lanes' input multiplexer
(+0.048 and +0.037 mW), the subtract's first half (+0.048 and +0.049 mW), the
multiplier's low partial product and exponent (+0.03 to +0.05 mW) and the
statistics' value reduction and divider alignment. None of this logic itself
changed in the RTL between the two releases. The input multiplexer is the
same ``fr_data`` or rest-slice select as in release 1.0, and layout D below
shows that its share moves from layout to layout (0.080 mW there).

Why
---

We checked five candidates on layouts A to C, and then built layout D.

In their own logic the RTL power changes account for about 0.01 mW. The write
queues, whose data is now held at zero through the other side's run, gain
0.011 mW on B, and the parameter banks 0.005 mW. The logic of the lane
parameter registers, which now load only on a new parameter, lost 0.004 mW.
Layout D shows that their effect reaches much further than that.

The lane parameter gates give the operands of the subtract and of the
multiplier their own clock gates, so their clock arrival now differs from
that of ``value`` and ``y_significand``. On layout A the two differ by at most
2.4 ps in any lane, on B by up to 14.4 ps and on C by up to 9.0 ps (typical
corner, propagated clocks). That skew does not set the glitches. On B the
multiplier's first half draws 0.059 mW in lane 1 at 0.4 ps and 0.042 mW in
lane 7 at 13.3 ps, and the subtract of lane 3 at 8.7 ps draws less than on A.
The operands change together only on key feeds, since the parameters hold
through a value token.

The setup repair's threshold swaps are not the cause either. The lane
multipliers are 25.9% SLVT cells on B and 8.7% on C, and both glitch more than
A at 19.7%.

Logic rebuilt by the router's setup repair (cells named ``remap``) glitches
more than any other. On B its 1,181 cells draw 0.275 mW without delays and
0.151 mW of glitches, against 611 cells and 0.063 mW on A, so 0.088 mW of B's
rise lies there, 0.058 mW of it in the subtract's first half. Layout C has no
rebuilt logic and reaches the same total through its synthesized cells, so the
rebuild moves the glitches but does not add them.

What the new layouts share is a wider arrival window at the inputs of that
logic. At the typical corner the mean span from the earliest to the latest
input change is:

.. list-table:: Arrival span at the logic cells' inputs, typical corner, ps
   :header-rows: 1

   * - logic
     - A
     - B
     - C
   * - lane input multiplexer (``value``)
     - 201
     - 237
     - 226
   * - subtract, first half (``align_window``)
     - 232
     - 256
     - 245
   * - multiplier, high partial product
     - 133
     - 146
     - 145
   * - statistics value reduction (``u_pair_data``)
     - 197
     - 205
     - 200
   * - lane multipliers group
     - 160
     - 171
     - 177

The earliest changes come within 11 ps of each other on all three. The latest D-pin
arrival of ``align_window`` moves from 719 ps to 747 and 753 ps, so the slow
inputs of that logic come later on release 1.2's flow.

Layout D
--------

Layout D, main's flow with the three RTL power changes taken out, gives
1.989 mW of glitch power, 0.033 mW above release 1.1 and 0.212 mW below
layout C. Of the 0.252 mW rise, 0.21 mW therefore comes with the RTL power
changes and about 0.03 mW with the flow (layout C is 0.245 mW above A). Its setup slack at the slow corner
is +10.4 ps by the timing step.

.. list-table:: Glitch power of the same flow with and without the RTL power changes, mW
   :header-rows: 1

   * - unit or group
     - D, without
     - C, with
     - C less D
   * - lanes, subtract, first half
     - 0.557
     - 0.621
     - +0.064
   * - lanes, subtract, second half, multiply, second half, round and clamp
     - 0.232
     - 0.305
     - +0.073
   * - lanes, input register and multiply, first half
     - 0.495
     - 0.449
     - -0.046
   * - window (u_window)
     - 0.250
     - 0.355
     - +0.105
   * - of it, write queues group
     - 0.016
     - 0.038
     - +0.022
   * - of it, window logic that feeds no register (SRAM write side)
     - 0.173
     - 0.223
     - +0.050
   * - statistics (u_stats)
     - 0.407
     - 0.415
     - +0.008
   * - all cells
     - 1.989
     - 2.201
     - +0.212
   * - cells without delays
     - 20.084
     - 19.283
     - -0.801
   * - cells with delays
     - 22.073
     - 21.484
     - -0.589

The rise splits between the lanes (+0.096 mW) and the window (+0.105 mW).
The lane parameter gates are the only change in the lanes, and the write
queue data held at zero is the only change in the window, so these two carry
it. In the lanes it lies in the subtract and in the stages after the
multiplier, whose operand registers (``zero_point`` against ``value``, ``reciprocal``
against ``y_significand`` and ``y_exponent``) now sit behind different clock
gates.
The per-lane figures above do not follow the per-lane clock skew, so the
skew alone does not explain it, and the mechanism is not settled. In the
window it lies past the queues, on the way to the window SRAMs' inputs, and
in the queue logic itself. Between two layouts of one flow the units move by
up to 0.05 mW, so figures below that are within the spread.

The three changes still pay. They save 0.80 mW without delays and cost
0.21 mW of glitches, so the cells draw 0.59 mW less with delays.

Fix
---

No fix was built. Taking the changes out would give back 0.59 mW, and the
study found no single small change at the glitches' cause within its time.
Two candidates remain untried, each to be measured on a whole layout:

- In the lanes, clock ``zero_point`` with ``value`` and ``reciprocal`` with
  ``y_significand`` again, and keep the parameter gates at the input
  register only, which gives back part of the lane change's 0.26 mW.
- In the window, take the queue side's zeroing from a register loaded with
  the beat, so that the select reaches the zeroing gates with the data.

Not checked
-----------

- Glitches were simulated at the typical corner over the full-load window
  only, as before. Idle and attention-only loads were not simulated with
  delays.
- The sums by register and by origin (synthesized, rebuilt, buffered) and the
  per-lane clock skews came from one-off scripts over the glitch runs' power
  reports and the arrival runs' output, which are not in the repository.
- Layout D was built for this study only. Its bench runs inside the glitch
  estimate passed, but no testbench regression, equivalence check or sign-off
  ran on it, and its RTL was not committed.
- The four layouts are one of each. Two layouts of one flow (B and C) differ
  by 0.007 mW in all but by up to 0.05 mW in a unit.
- The arrival skew and span take the worst arrival over all paths and clocks
  at each pin and are a measure of spread, not of the glitches a cell
  produces.
