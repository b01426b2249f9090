Sign-off run 9: make release of release 2.0
===========================================

``make release`` on a clean clone of commit 7bda9d9, beside the lock, with
``build/`` linked to an empty folder outside the clone, in a shell whose
environment held only ``PATH`` and ``HOME`` (an empty folder)::

   env -i PATH=$PATH HOME=$(mktemp -d) make release

``make requirements`` reported what the build takes from the environment,
found every tool and set up ``build/python`` with the model's test packages::

   environment: FLOW_HOME=/opt/orfs/flow (the Makefile's default), kit /opt/orfs/flow/platforms/asap7
   environment: python3 /root/.pyenv/shims/python3

The run rebuilt the layout from synthesis to GDS against the 1.1 GHz
constraints, the views and both pictures, and release 1.0's commit through
placement in ``build/release-1.0`` as the start of ``[frozen]``, then ran the
whole sign-off at ``kvq-1100`` and at ``kvq`` on that one build, and the own
checks at 1.1 GHz, in 68 minutes.

- The flow repeated the layout exactly: its final DEF, the clock-tree stage's
  chain table, the placement stage's spare table, the three committed views
  and both pictures equal, byte for byte, those of the working tree's build
  (trial E of the run record "Release 2.0 trials"), from which ``views/``,
  the pictures, the integration notes' tables and ``runs/signoff.csv`` were
  made.
- ``kvq-1100``: "SIGNOFF PASS kvq-1100: 32 passed; not applicable: antenna,
  levels", among them ``lock``, ``frozen`` (4 of 4: ports, pins, pin order,
  outline against release 1.0's placement stage), ``goals`` (9 of 9, cell
  area 8,748.3 um2 against at most 9,144), ``faults`` (12 of 12), ``rebuilt``
  (3 of 3) and ``record`` (21 of 21 against ``runs/signoff.csv``).
  Setup +21.41 ps (SS, func, ``rst_n`` to ``attn_req_ready``), hold +7.79 ps
  (FF), IR drop 0.51% VDD and 0.55% VSS, port skew of ``clk`` 20.9 ps,
  lines 99.48% and branches 98.03%, mutants 29 of 30 and 18 of 20, 42,884
  cells in the synthesis netlist, 96.54 mW in the power check at 909 ps
  (estimate: SRAM power).
- ``kvq``: "SIGNOFF PASS kvq: 31 passed; not applicable: antenna, levels,
  faults". The faults are planted at ``kvq-1100`` only, as
  ``signoff/kvq.toml`` says; ``goals`` 9 of 9 with the same area goal,
  ``frozen`` 4 of 4, ``record`` 21 of 21. Setup +36.41 ps, hold +7.79 ps,
  87.92 mW in the power check at 1 ns.
- The own checks, at 1.1 GHz: 10 passed, 0 failed. Full-load standard-cell
  power 21.580 mW (0.706 mW more on the SRAM read-data nets), idle 13.5%,
  attention-only 24.7%; 94.1% of flop bits behind 235 clock gates; SLVT
  5.6%; utilization 52.8%; clk less cfg_clk 3.4 ps at the worse corner; the
  views read back under the 1.1 GHz budgets with setup +21.3 ps and hold
  +7.9 ps; 16 chains shift with the chain table's end flops, each within
  50 um of its port (worst 39.8 um, the last flop of chain 2 from
  ``scan_out[2]``), and a cut chain fails.

The verdict lines of the two runs' logs, without their notes::

   signoff 1.6d: kvq-1100 (block, asap7); logs in build/signoff/kvq-1100
   PASS  lock         3 of 3 items passed, 2 s
   PASS  rebuilt      3 of 3 items passed, 2 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 79 s
   PASS  structure    7 of 7 items passed, 94 s
   PASS  design       14 of 14 items passed, 122 s
   PASS  bench        15 of 15 items passed, 132 s
   PASS  coverage     3 of 3 items passed, 183 s
   PASS  frozen       4 of 4 items passed, 186 s
   PASS  placement    4 of 4 items passed, 213 s
   PASS  crossings    4 of 4 items passed, 247 s
   PASS  grid         7 of 7 items passed, 258 s
   PASS  equiv        6 of 6 items passed, 328 s
   PASS  parasitics   3 of 3 items passed, 352 s
   PASS  electrical   13 of 13 items passed, 353 s
   PASS  slack        36 of 36 items passed, 357 s
   PASS  corners      11 of 11 items passed, 357 s
   PASS  lvs          7 of 7 items passed, 395 s
   PASS  macros       15 of 15 items passed, 448 s
   PASS  rtl          6 of 6 items passed, 453 s
   PASS  mutants      2 of 2 items passed, 596 s
   PASS  routing      6 of 6 items passed, 646 s
   PASS  power        4 of 4 items passed, 671 s
   PASS  exceptions   3 of 3 items passed, 689 s
   PASS  constrained  19 of 19 items passed, 690 s
   PASS  clocks       16 of 16 items passed, 690 s
   PASS  sdc          21 of 21 items passed, 691 s
   PASS  gatesim      22 of 22 items passed, 696 s
   PASS  drc          3 of 3 items passed, 833 s
   PASS  ir           2 of 2 items passed, 883 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        9 of 9 items passed, 0 s
   PASS  faults       12 of 12 items passed, 690 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS kvq-1100: 32 passed; not applicable: antenna, levels

   signoff 1.6d: kvq (block, asap7); logs in build/signoff/kvq
   PASS  lock         3 of 3 items passed, 1 s
   PASS  rebuilt      3 of 3 items passed, 2 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 83 s
   PASS  structure    7 of 7 items passed, 90 s
   PASS  design       14 of 14 items passed, 117 s
   PASS  bench        15 of 15 items passed, 132 s
   PASS  coverage     3 of 3 items passed, 176 s
   PASS  frozen       4 of 4 items passed, 191 s
   PASS  placement    4 of 4 items passed, 224 s
   PASS  equiv        6 of 6 items passed, 303 s
   PASS  grid         7 of 7 items passed, 345 s
   PASS  parasitics   3 of 3 items passed, 359 s
   PASS  electrical   13 of 13 items passed, 361 s
   PASS  slack        36 of 36 items passed, 370 s
   PASS  corners      11 of 11 items passed, 370 s
   PASS  crossings    4 of 4 items passed, 371 s
   PASS  lvs          7 of 7 items passed, 411 s
   PASS  rtl          6 of 6 items passed, 537 s
   PASS  macros       15 of 15 items passed, 540 s
   PASS  gatesim      22 of 22 items passed, 619 s
   PASS  power        4 of 4 items passed, 637 s
   PASS  exceptions   3 of 3 items passed, 726 s
   PASS  constrained  19 of 19 items passed, 727 s
   PASS  clocks       16 of 16 items passed, 727 s
   PASS  sdc          21 of 21 items passed, 733 s
   PASS  routing      6 of 6 items passed, 743 s
   PASS  mutants      2 of 2 items passed, 795 s
   PASS  ir           2 of 2 items passed, 914 s
   PASS  drc          3 of 3 items passed, 921 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        9 of 9 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS kvq: 31 passed; not applicable: antenna, levels, faults

Before it, whole sign-off runs with ``--record`` on the same layout in the
working tree (sign-off refuses ``--record`` with ``--release``) gave
"SIGNOFF PASS kvq-1100: 31 passed; not applicable: antenna, levels, record"
and "SIGNOFF PASS kvq: 30 passed; not applicable: antenna, levels, faults,
record", and wrote ``runs/signoff.csv``, which commit 7bda9d9 holds. A
whole ``--record`` run at ``kvq-1100`` on the layout of trial D before that
failed ``electrical`` (the ``scan_en`` trunk, fixed in trial E) and
``rebuilt`` (views committed after it started).

On the working tree's build, whose final layout equals this run's, ``make
trial-figures`` gave 603 hold cells (391 tree stage, 141 last stage, 71
``scan_in`` delay cells), 8,688.5 um2 of cells without spares and the tree
stage's setup repair from -51.3 ps with 11,151 cells resized; ``make
leakage`` gave 0.3311 mW of standard-cell leakage at the slow corner and
0.0407 mW at the typical one; ``make agreement`` found the last stage's
session optimistic by at most 2.48 ps on hold near zero; ``make
scan-reorder-check-bad``, ``make scan-ends-check-bad``, ``make
port-budget-check-bad`` and ``make views-check-bad`` passed.

Not run here: CI's steps, and the figures and bad-input targets above, which
ran on the working tree's identical build. CI ran apart: ``bash .ci/run`` on
a clean clone of commit f40d4d2 (release 2.0's sources with two later
document commits), in an environment holding only ``PATH`` and an empty
``HOME``, gave "22 passed, 0 failed" in 28 minutes, with a layout study of
the working tree beside it for most of that time.
