Release 1.0: make release on commit 4416e79
===========================================

``make release`` on a clean checkout of commit 4416e79, made beside the
lock so that sign-off compares it, about 38 minutes. The flow rebuilt
layout 6 exactly (the run table's rows release-1 equal layout 6's).

::

   SIGNOFF PASS kvq: 31 passed; not applicable: frozen, antenna, levels
   PASS  lock         2 of 2 items passed
   PASS  faults       9 of 9 items passed
   PASS  record       21 of 21 items passed
   10 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
   * - setup, slow corner, func
     - +15.1 ps (estimate: SRAM views)
   * - hold, fast corner
     - +9.0 ps
   * - die
     - 314.44 x 174.69 um, 54,930 um2, 1.800
   * - static IR drop, VDD and VSS
     - 0.60% and 0.66% (estimate: SRAM power)
   * - total power, full-load window
     - 89.0 mW, of it 68.3 mW SRAMs (estimate)
   * - coverage, lines and branches
     - 99.5% and 98%
   * - mutants caught, all and control
     - 28 of 30 and 18 of 20
   * - own checks
     - 10 of 10, figures as in sign-off run 4

Nothing stood on the pending list. What the release leaves unchecked is listed
in the verification document, section Not run, or left out.
