Sign-off run 5: make release of release 1.0 and ECO 1 on commit b791fce
=======================================================================

``make release`` on a clean checkout of commit b791fce, beside the lock, with
an empty home folder, 66 minutes on this machine. It built release 1.0's flow
to GDS (layout 6 again, every stage's figures equal to release 1.0's rows in
the run table), then ECO 1 on its final database, and judged each release with
its own configuration into its own folders: ``build/signoff/kvq`` and
``build/checks`` for release 1.0, ``build/signoff/kvq-eco1`` and
``build/eco1/checks`` for ECO 1.

::

   build/signoff/kvq.log: SIGNOFF PASS kvq: 31 passed; not applicable: frozen, antenna, levels
   build/checks/summary.txt: 10 passed, 0 failed
   build/signoff/kvq-eco1.log: SIGNOFF PASS kvq-eco1: 32 passed; not applicable: antenna, levels
   build/eco1/checks/summary.txt: 10 passed, 0 failed

From the ECO's report:

::

   PASS  frozen       5 of 5 items passed
   PASS  equiv        6 of 6 items passed
   PASS  goals        10 of 10 items passed
   PASS  faults       1 of 1 items passed
   PASS  record       21 of 21 items passed
   figures: cells_added=109 cells_moved=0 cells_removed=0 cells_resized=0 nets_rerouted=283

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1 (ECO 1)
   * - setup, slow corner, func
     - +15.1 ps (estimate: SRAM views)
     - +15.1 ps
   * - hold, fast corner
     - +9.0 ps
     - +9.0 ps
   * - port clock skew, clk
     - 22.8 ps
     - 22.8 ps
   * - static IR drop, VDD and VSS
     - 0.60% and 0.66% (estimate: SRAM power)
     - 0.60% and 0.66%
   * - power of the IR check, full-load window
     - 89.019 mW (estimate)
     - 89.039 mW
   * - synthesis netlist
     - 42,724 cells
     - 42,100 cells (the patched RTL)
   * - coverage, lines and branches
     - 99.47% and 98.0%
     - 99.47% and 98.0%
   * - mutants caught, all and control
     - 28 of 30 and 18 of 20
     - 28 of 30 and 18 of 20 (same survivors)
   * - own checks: idle and attention-only share
     - 12.1% and 22.6% (2.503 and 4.649 of 20.613 mW)
     - 12.2% and 22.6% (2.509 and 4.661 of 20.631 mW)
   * - own checks: gating, SLVT, utilization
     - 94.2%, 7.8%, 53.0%
     - 94.2%, 7.8%, 53.0%
   * - own checks: clk less cfg_clk, views
     - 3.0 ps; setup +25.3, hold +8.9 ps
     - 3.1 ps; setup +25.3, hold +9.0 ps

Nothing stood on the pending list. The ECO's stage, patch and timing outputs
were byte for byte those of the development build. ``make eco1-check-bad``,
the stage's own count on a bad input, is not part of ``make signoff`` and was
run apart (run record "ECO 1"). Glitch power and leakage are not part of the
run; their ECO figures come from the same layout built at the same commit
(run record "ECO 1").
