Outline proposed for RTL freeze
===============================

From layout 4 (commit f7aa4d2, the routed DEF after the ECO, scripts/utilization):

.. list-table::
   :header-rows: 1

   * - figure
     - layout 4
     - proposed
   * - core
     - 5,556 sites x 618 rows, 300.02 x 166.86 um, 50,062 um2
     - 5,708 sites x 635 rows, 308.23 x 171.45 um, 52,846 um2 (1.80:1)
   * - die (core plus 2.16 um on each side)
     - 304.34 x 171.18 um, 52,098 um2
     - 312.55 x 175.77 um, 54,937 um2
   * - keep-out inside the core
     - 775.1 um2
     - 775.1 um2 (30 x 30 um at the die's northeast corner)
   * - standard cells, well taps included, fill excluded
     - 9,096.9 um2
     - as measured
   * - macros
     - 18,497.6 um2
     - the same nine
   * - utilization, (cells + macros) / (core - keep-out)
     - 56.0%
     - 53.0%, the target

The proposal keeps the measured cell area and brings utilization to the 53%
target at the same aspect ratio. Its cost is 2,840 um2 of die, 5.4% more, on
each of the eight copies. What would move with it: the window macros along the
north edge and the staging macros along the south edge keep their edges, the
K and V channels keep 24 um, and the extra 8.2 um of width goes to the band
between the window pairs and the keep-out, where the attention output
registers and the lanes' feed run. The port budgets and the clock tree are not
affected by the outline; the layout must be run again on it before the figures
of layout 4 stand for it. Layout 4 itself met every sign-off check at 56.0%,
inside the target's 3-point tolerance, so the larger outline is a margin for
the cells that the last RTL changes and the hold repair at the top add, not a
fix.
