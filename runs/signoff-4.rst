Sign-off run 4: make release at the frozen outline
==================================================

``make release`` (``make signoff`` with sign-off's release bars) on a clean
checkout of commit e52f332, in a worktree outside the project's parent folder,
about 35 minutes: the flow from synthesis to GDS and the views in 15 minutes,
the whole sign-off run in 17, then the own checks.

- The flow repeated layout 6 exactly: the same timing step figures, the same
  floorplan picture and Liberty views as those committed.
- Sign-off: 29 checks passed, among them ``faults`` (9 of 9 planted faults
  caught) and ``rebuilt`` (the committed LEF and Liberty views equal the
  fresh build). ``record`` failed, as expected, because ``runs/signoff.csv``
  still held layout 4's die and core area and no die aspect::

     fail core_area_um2: 52835, recorded as 50062 (within 1e+03)
     fail die_area_um2: 54930, recorded as 52098 (within 1.04e+03)

  The lock was not applicable there, since that checkout has no lock beside
  it.
- Mutants 28 of 30 and 18 of 20. The four survivors are 11, 16, 90 and 92,
  each with a proof of our own (the verification document, section Coverage
  and mutants).
- The own checks: 10 passed, 0 failed, with the figures of layout 6.

The figures were then recorded from the same build with
``signoff run signoff/kvq.toml --record`` (sign-off refuses to record in a
release run), and ``runs/signoff.csv`` was committed from it.
