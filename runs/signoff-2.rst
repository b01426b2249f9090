Sign-off run 2: make signoff from a clean build
===============================================

``make signoff`` on commit e24621b removed ``build/kvq``, the sign-off folder
and the own checks' folder, built the layout to GDS, views and picture (about
7 minutes), ran the whole ``signoff run`` (twelve jobs) and then
``scripts/own_checks.sh``; 20 minutes in all on the 15-core machine. Against
layout 4 the RTL and the flow are unchanged; the testbench holds a token
streamed with no read to 4 cycles (26c6ef7), and runs/signoff.csv holds run
1's figures.

- The flow repeated layout 4 exactly: the same metrics at every stage, the
  same final DEF and the same picture.
- ``SIGNOFF PASS kvq: 29 passed; not applicable: frozen, antenna, rebuilt,
  levels, faults``. The ``record`` check compared the 18 recorded figures
  with run 1's and passed; every figure equalled run 1's.
- Mutants: 27 of 30 and 17 of 20, the same six survivors as run 1
  (doc/verification.rst).
- The own checks: 9 passed, 0 failed, with the figures of layout 4.

The DRC deck checks a fifth of the die's 10 um windows in each run, drawn by a
seed. On the same GDS, ``signoff run --only drc`` with seeds 2 to 7 drew other
windows; runs/drc-seeds.rst gives their results.
