Sign-off run 10: make release of release 2.1
============================================

``make release`` on a clean clone of commit 8461ad9, beside the lock, with
``build/`` linked to an empty folder outside the clone, in a shell whose
environment held only ``PATH`` and ``HOME`` (an empty folder)::

   env -i PATH=$PATH HOME=$(mktemp -d) make release

The run built both parts side by side from synthesis to GDS (the eight-lane
part against the 1.1 GHz constraints in ``build/kvq``, the four-lane part
against the 1.0 GHz constraints in ``build/kvq4``), their views and
pictures, and release 1.0's commit through placement as the start of the
eight-lane part's ``[frozen]`` table. It then ran the whole sign-off at
``kvq-1100``, ``kvq`` and ``kvq4`` in turn and each part's own checks, in
100 minutes. The layouts took 24 minutes of it.

- Both layouts repeated exactly: each part's final DEF, clock-tree chain
  table and three hand-off views equal, byte for byte, those of the working
  tree's build (trial L2 of the run record "Release 2.1 trials"), from which
  ``views/``, ``views/kvq4/``, the pictures and ``runs/signoff.csv`` were
  made. Before the release, whole runs with ``--record`` on those layouts
  gave SIGNOFF PASS at ``kvq4`` (29 passed), ``kvq-1100`` (31) and
  ``kvq`` (30) and wrote the record.
- ``kvq-1100``: "SIGNOFF PASS kvq-1100: 32 passed; not applicable: antenna,
  levels", among them ``lock``, ``frozen`` (4 of 4: ports, pins, pin order,
  outline against release 1.0's placement stage), ``goals`` (9 of 9, cell
  area 8,712.3 um2 against at most 9,144), ``faults`` (12 of 12),
  ``rebuilt`` (3 of 3) and ``record`` (21 of 21). Setup +9.05 ps (SS,
  func, ``m_axi_wready`` to ``u_writer.buffer_count[2]``), hold +7.89 ps
  (FF), IR drop 0.60% on the worse rail, port skew of ``clk`` 26.9 ps,
  lines 99.48% and branches 98.04%, mutants 29 of 30 and 18 of 20, 42,578
  cells in the synthesis netlist, 96.38 mW in the power check at 909 ps
  (estimate: SRAM power).
- ``kvq``: "SIGNOFF PASS kvq: 31 passed; not applicable: antenna, levels,
  faults". The faults are planted at ``kvq-1100`` only, as
  ``signoff/kvq.toml`` says; ``goals`` 9 of 9 with the same area goal,
  ``frozen`` 4 of 4, ``record`` 21 of 21. Setup +24.05 ps, hold +7.89 ps, IR
  drop 0.55%, 87.78 mW in the power check at 1 ns.
- ``kvq4``: "SIGNOFF PASS kvq4: 30 passed; not applicable: frozen, antenna,
  levels, faults". The part freezes nothing yet, since its outline and pin
  table are new in this release. ``goals`` 8 of 8 (lanes 4,
  ``ingest_above_lane_rate`` 72 against at least 70, latency 4, die 52,911
  um2 at 1.800), ``record`` 21 of 21, ``rebuilt`` 3 of 3. Setup +25.46 ps (SS, 1.0
  GHz), hold +7.55 ps (FF), IR drop 0.58%, port skew 24.1 ps, 36,583 cells in
  the synthesis netlist, 80.09 mW in the power check (estimate: SRAM
  power).
- The own checks, each part at the grade its flow closes: 10 passed, 0 failed
  for each. Eight lanes at 1.1 GHz: full-load standard-cell power 21.443 mW,
  idle 9.5% (2.045 mW), attention-only 20.6%; 95.2% of flop bits behind clock
  gates; SLVT 7.0%; utilization 52.7%; clk less cfg_clk 4.7 ps; views +8.9 /
  +10.5 ps under the 1.1 GHz budgets; 16 chains shift, worst end flop 44.8
  um. Four lanes at 1.0 GHz: full load 12.179 mW, idle 15.0% (1.826 mW),
  attention-only 33.0%; 94.7% of flop bits gated; SLVT 4.1%; utilization
  52.9%; clk less cfg_clk 6.8 ps; views +25.3 / +8.2 ps under the 1.0 GHz
  budgets; 16 chains shift, worst end flop 42.3 um. The four-lane part's
  unknown-value runs were compiled with ``KVQ_LANES=4`` and printed 4 lanes.

The verdict lines of the runs' logs, without their notes, with the log
folder given as the clone's ``build/signoff``::

   signoff 1.6d: kvq-1100 (block, asap7); logs in build/signoff/kvq-1100
   PASS  lock         3 of 3 items passed, 2 s
   PASS  rebuilt      3 of 3 items passed, 2 s
   PASS  size         2 of 2 items passed, 64 s
   PASS  structure    7 of 7 items passed, 71 s
   N/A   antenna      the kit has no antenna rules
   PASS  bench        15 of 15 items passed, 135 s
   PASS  design       14 of 14 items passed, 141 s
   PASS  coverage     3 of 3 items passed, 191 s
   PASS  frozen       4 of 4 items passed, 215 s
   PASS  placement    4 of 4 items passed, 252 s
   PASS  crossings    4 of 4 items passed, 285 s
   PASS  grid         7 of 7 items passed, 295 s
   PASS  equiv        6 of 6 items passed, 395 s
   PASS  parasitics   3 of 3 items passed, 426 s
   PASS  electrical   13 of 13 items passed, 427 s
   PASS  slack        36 of 36 items passed, 429 s
   PASS  corners      11 of 11 items passed, 429 s
   PASS  lvs          7 of 7 items passed, 444 s
   PASS  rtl          6 of 6 items passed, 490 s
   PASS  gatesim      22 of 22 items passed, 606 s
   PASS  power        4 of 4 items passed, 678 s
   PASS  macros       15 of 15 items passed, 750 s
   PASS  exceptions   3 of 3 items passed, 838 s
   PASS  clocks       16 of 16 items passed, 839 s
   PASS  constrained  19 of 19 items passed, 839 s
   PASS  sdc          21 of 21 items passed, 840 s
   PASS  mutants      2 of 2 items passed, 856 s
   PASS  routing      6 of 6 items passed, 880 s
   PASS  ir           2 of 2 items passed, 936 s
   PASS  drc          3 of 3 items passed, 983 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        9 of 9 items passed, 0 s
   PASS  faults       12 of 12 items passed, 810 s
   PASS  record       21 of 21 items passed, 0 s

   signoff 1.6d: kvq (block, asap7); logs in build/signoff/kvq
   PASS  rebuilt      3 of 3 items passed, 2 s
   PASS  lock         3 of 3 items passed, 2 s
   PASS  size         2 of 2 items passed, 65 s
   PASS  structure    7 of 7 items passed, 71 s
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed, 146 s
   PASS  bench        15 of 15 items passed, 161 s
   PASS  coverage     3 of 3 items passed, 208 s
   PASS  frozen       4 of 4 items passed, 230 s
   PASS  placement    4 of 4 items passed, 278 s
   PASS  equiv        6 of 6 items passed, 301 s
   PASS  grid         7 of 7 items passed, 367 s
   PASS  crossings    4 of 4 items passed, 444 s
   PASS  lvs          7 of 7 items passed, 446 s
   PASS  rtl          6 of 6 items passed, 452 s
   PASS  electrical   13 of 13 items passed, 459 s
   PASS  parasitics   3 of 3 items passed, 461 s
   PASS  slack        36 of 36 items passed, 463 s
   PASS  corners      11 of 11 items passed, 463 s
   PASS  gatesim      22 of 22 items passed, 738 s
   PASS  power        4 of 4 items passed, 739 s
   PASS  macros       15 of 15 items passed, 875 s
   PASS  routing      6 of 6 items passed, 881 s
   PASS  exceptions   3 of 3 items passed, 900 s
   PASS  constrained  19 of 19 items passed, 901 s
   PASS  clocks       16 of 16 items passed, 901 s
   PASS  sdc          21 of 21 items passed, 902 s
   PASS  mutants      2 of 2 items passed, 974 s
   PASS  drc          3 of 3 items passed, 1016 s
   PASS  ir           2 of 2 items passed, 1058 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        9 of 9 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       21 of 21 items passed, 0 s

   signoff 1.6d: kvq4 (block, asap7); logs in build/signoff/kvq4
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 2 s
   PASS  rebuilt      3 of 3 items passed, 3 s
   PASS  size         2 of 2 items passed, 46 s
   PASS  structure    7 of 7 items passed, 49 s
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed, 102 s
   PASS  bench        15 of 15 items passed, 126 s
   PASS  crossings    4 of 4 items passed, 132 s
   PASS  coverage     3 of 3 items passed, 164 s
   PASS  equiv        6 of 6 items passed, 282 s
   PASS  placement    4 of 4 items passed, 303 s
   PASS  lvs          7 of 7 items passed, 343 s
   PASS  grid         7 of 7 items passed, 348 s
   PASS  parasitics   3 of 3 items passed, 348 s
   PASS  electrical   13 of 13 items passed, 348 s
   PASS  slack        36 of 36 items passed, 349 s
   PASS  corners      11 of 11 items passed, 349 s
   PASS  rtl          6 of 6 items passed, 358 s
   PASS  gatesim      22 of 22 items passed, 606 s
   PASS  macros       15 of 15 items passed, 613 s
   PASS  exceptions   3 of 3 items passed, 703 s
   PASS  clocks       16 of 16 items passed, 704 s
   PASS  constrained  19 of 19 items passed, 704 s
   PASS  sdc          21 of 21 items passed, 704 s
   PASS  routing      6 of 6 items passed, 724 s
   PASS  power        4 of 4 items passed, 729 s
   PASS  mutants      2 of 2 items passed, 844 s
   PASS  drc          3 of 3 items passed, 886 s
   PASS  ir           2 of 2 items passed, 956 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        8 of 8 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       21 of 21 items passed, 0 s

What was not run: glitch power of either part, ``make leakage`` (the
leakage figures are the last stage's own slow-corner reports of the working
tree's identical build), and CI on the release commit itself (it ran on
e220117, whose code and flow are the release's, beside the record runs: 33
passed, 0 failed in 19 minutes).
