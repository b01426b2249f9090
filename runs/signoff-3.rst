Sign-off run 3: make signoff on the landed testbench
====================================================

``make signoff`` on commit 94a6d89, from a clean build as in run 2, 22 minutes.
Against run 2 only the testbench changed: its time-outs scale with 8/LANES and
the free-list run waits for the writer to wait (the runs with 4 lanes).

- The flow repeated layout 4 exactly (the same metrics and picture).
- ``SIGNOFF PASS kvq: 29 passed; not applicable: frozen, antenna, rebuilt,
  levels, faults``; the ``record`` check found every recorded figure equal to
  run 1's.
- Mutants 27 of 30 and 17 of 20, the same six survivors.
- The own checks: 9 passed, 0 failed, with the figures of layout 4.
