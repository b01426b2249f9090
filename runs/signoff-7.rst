Sign-off run 7: make release of release 1.2 and release 1.3
===========================================================

``make release`` on a clean clone of commit 00e3f34, beside the lock, in a
shell whose environment held only ``PATH`` and ``HOME`` (an empty folder)::

   env -i PATH=$PATH HOME=$(mktemp -d) make release

The run took 87 minutes. It rebuilt release 1.2 from synthesis to GDS, its
views and pictures, and release 1.0's commit through placement as the start
of release 1.2's ``[frozen]``; signed release 1.2 off and ran its own checks;
then made ECO 2's patched copy and its synthesis, the ECO stage on release
1.2's final database, its views and picture, and signed release 1.3 off with
its own configuration and own checks.

- Release 1.2's final DEF equals, byte for byte, the one of sign-off run 6
  and of the working tree, so main still rebuilds release 1.2 exactly.
  ECO 2's final DEF equals the working tree's, from which ``views/release-1.3/``
  and the record of figures were made.
- Release 1.2: "SIGNOFF PASS kvq: 32 passed; not applicable: antenna,
  levels"; own checks 10 passed, 0 failed, with the figures of run 6.
- Release 1.3: "SIGNOFF PASS kvq-eco2: 32 passed; not applicable: antenna,
  levels", among them ``frozen`` against release 1.2's final layout (0 cells
  added, removed, resized or moved; M6 to M9 and V5 to V8 unchanged),
  ``goals`` (``nets_rerouted`` 18, at most 24), ``faults`` (2 of 2: the
  ``<=`` fault in ``STATUS``), ``rebuilt`` (3 of 3) and ``record`` (21 of 21);
  setup +12.96 ps (SS), hold +3.83 ps (FF). Own checks 10 passed, 0 failed:
  idle 13.5%, attention-only 24.6% of 19.691 mW, gating 94.1%, SLVT 9.5%,
  utilization 52.9%, clk less cfg_clk 3.4 ps, views setup +20.6 ps and hold
  +1.7 ps, 16 chains shift with release 1.2's chain table.
- The ECO stage in the run: 18 nets changed, all in the route plan, none on a
  kept layer (``wire_compare``); masks M2 to M5 and V1 to V4 differ, the rest
  equal (``gds_compare``).

Not run here: CI's steps (the lock, design and bench of the patched copy
were run apart, in about a minute), ``make eco2-check-bad`` and ``make
scan-reorder-check-bad`` (run in the working tree, run record "ECO 2").
