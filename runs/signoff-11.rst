Sign-off run 11: make release of release 2.2
============================================

``make release`` on a clean clone of commit 437047b, beside the lock, with
``build/`` linked to an empty folder outside the clone, in a shell whose
environment held only ``PATH`` and ``HOME`` (an empty folder)::

   env -i PATH=$PATH HOME=$(mktemp -d) make release

The run built both parts side by side from synthesis to GDS (the eight-lane
part against the 1.1 GHz constraints, the four-lane part against the 1.0 GHz
constraints), their views and pictures, and release 1.0's commit through
placement as the start of the eight-lane part's ``[frozen]`` table. It then
ran the whole sign-off at ``kvq-1100``, ``kvq`` and ``kvq4`` in turn and each
part's own checks, in 83 minutes, of which the layouts took 15. ``make
release`` ended with an error, because one own check of the four-lane part
failed.

- Both layouts repeated exactly: each part's final DEF, clock-tree chain
  table, netlist and three hand-off views equal, byte for byte, those of the
  working tree's build (run record "Release 2.2"), from which ``views/``,
  ``views/kvq4/``, the pictures and ``runs/signoff.csv`` were made.
- ``kvq-1100``: "SIGNOFF PASS kvq-1100: 32 passed; not applicable: antenna,
  levels", among them ``lock``, ``frozen`` (4 of 4), ``goals`` (9 of 9, cell
  area 8,748.1 um2 against at most 9,144), ``faults`` (12 of 12),
  ``rebuilt`` (3 of 3) and ``record`` (21 of 21). Setup +18.00 ps (SS,
  func, ``rst_n`` to ``attn_req_ready``), hold +6.64 ps (FF), IR drop 0.87%
  on the worse rail, port skew of ``clk`` 15.3 ps, lines 99.48% and branches
  98.04%, 42,640 cells in the synthesis netlist, 96.41 mW in the power check
  at 909 ps (estimate: SRAM power).
- ``kvq``: "SIGNOFF PASS kvq: 31 passed; not applicable: antenna, levels,
  faults". Setup +33.01 ps, hold +6.64 ps, IR drop 0.79%, 87.80 mW in the
  power check at 1 ns, ``frozen`` 4 of 4, ``record`` 21 of 21.
- ``kvq4``: "SIGNOFF PASS kvq4: 30 passed; not applicable: frozen, antenna,
  levels, faults". ``goals`` 8 of 8 (lanes 4, ``ingest_above_lane_rate`` 72
  against at least 70, latency 4, die 52,911 um2 at 1.800), ``record`` 21 of
  21. Setup +7.85 ps (SS, 1.0 GHz, ``cpl_ready`` into the completion queue's
  output gate), hold +4.32 ps (FF), IR drop 0.45%, port skew 27.0 ps, 36,394
  cells in the synthesis netlist, 80.03 mW in the power check over the
  bench's window (estimate: SRAM power).
- The own checks. Eight lanes at 1.1 GHz: 10 passed, 0 failed; full-load
  standard-cell power 21.535 mW, idle 9.6% (2.072 mW), attention-only 20.8%;
  95.2% of flop bits behind clock gates; SLVT 6.4%; utilization 52.8%; clk
  less cfg_clk 1.9 ps; views +17.9 / +7.3 ps under the 1.1 GHz budgets; 16
  chains shift, worst end flop 43.8 um. Four lanes at 1.0 GHz: 9 passed, 1
  failed. The power check failed: "CHECK power FAIL idle=15.1%,partial=33.5%
  idle<=15%,partial<=45%", full load 11.638 mW over the sustained window
  (close of group 2 to close of group 4, 500 per mille), idle 1.756 mW,
  attention-only 3.901 mW. The miss stands in ``signoff/pending``. 94.7% of
  flop bits gated; SLVT 3.1%; utilization 52.9%; clk less cfg_clk 7.4 ps;
  views +10.8 / +9.5 ps under the 1.0 GHz budgets; 16 chains shift, worst
  end flop 41.4 um.

Release 2.2 is therefore not signed off: sign-off passes at every level, but
one of the project's own checks fails on the four-lane part.

The verdict lines of the runs' logs, without their notes, with the log
folder given as the clone's ``build/signoff``::

   signoff 1.6d: kvq-1100 (block, asap7); logs in build/signoff/kvq-1100
   PASS  rebuilt      3 of 3 items passed, 2 s
   PASS  lock         3 of 3 items passed, 2 s
   PASS  size         2 of 2 items passed, 48 s
   PASS  structure    7 of 7 items passed, 52 s
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed, 106 s
   PASS  bench        15 of 15 items passed, 113 s
   PASS  coverage     3 of 3 items passed, 137 s
   PASS  frozen       4 of 4 items passed, 167 s
   PASS  placement    4 of 4 items passed, 211 s
   PASS  crossings    4 of 4 items passed, 251 s
   PASS  equiv        6 of 6 items passed, 279 s
   PASS  mutants      2 of 2 items passed, 298 s
   PASS  grid         7 of 7 items passed, 298 s
   PASS  parasitics   3 of 3 items passed, 396 s
   PASS  electrical   13 of 13 items passed, 397 s
   PASS  corners      11 of 11 items passed, 399 s
   PASS  lvs          7 of 7 items passed, 403 s
   PASS  slack        36 of 36 items passed, 404 s
   PASS  rtl          6 of 6 items passed, 445 s
   PASS  macros       15 of 15 items passed, 513 s
   PASS  power        4 of 4 items passed, 652 s
   PASS  gatesim      22 of 22 items passed, 672 s
   PASS  routing      6 of 6 items passed, 736 s
   PASS  exceptions   3 of 3 items passed, 810 s
   PASS  constrained  19 of 19 items passed, 812 s
   PASS  clocks       16 of 16 items passed, 812 s
   PASS  sdc          21 of 21 items passed, 812 s
   PASS  ir           2 of 2 items passed, 913 s
   PASS  drc          3 of 3 items passed, 948 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        9 of 9 items passed, 0 s
   PASS  faults       12 of 12 items passed, 660 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS kvq-1100: 32 passed; not applicable: antenna, levels

   signoff 1.6d: kvq (block, asap7); logs in build/signoff/kvq
   PASS  rebuilt      3 of 3 items passed, 2 s
   PASS  lock         3 of 3 items passed, 2 s
   PASS  size         2 of 2 items passed, 41 s
   PASS  structure    7 of 7 items passed, 49 s
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed, 115 s
   PASS  bench        15 of 15 items passed, 125 s
   PASS  coverage     3 of 3 items passed, 138 s
   PASS  frozen       4 of 4 items passed, 161 s
   PASS  crossings    4 of 4 items passed, 230 s
   PASS  grid         7 of 7 items passed, 242 s
   PASS  placement    4 of 4 items passed, 246 s
   PASS  mutants      2 of 2 items passed, 267 s
   PASS  equiv        6 of 6 items passed, 273 s
   PASS  lvs          7 of 7 items passed, 347 s
   PASS  parasitics   3 of 3 items passed, 351 s
   PASS  electrical   13 of 13 items passed, 352 s
   PASS  slack        36 of 36 items passed, 354 s
   PASS  corners      11 of 11 items passed, 354 s
   PASS  macros       15 of 15 items passed, 487 s
   PASS  rtl          6 of 6 items passed, 533 s
   PASS  routing      6 of 6 items passed, 558 s
   PASS  gatesim      22 of 22 items passed, 628 s
   PASS  exceptions   3 of 3 items passed, 668 s
   PASS  constrained  19 of 19 items passed, 669 s
   PASS  clocks       16 of 16 items passed, 670 s
   PASS  sdc          21 of 21 items passed, 670 s
   PASS  power        4 of 4 items passed, 692 s
   PASS  drc          3 of 3 items passed, 766 s
   PASS  ir           2 of 2 items passed, 876 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        9 of 9 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS kvq: 31 passed; not applicable: antenna, levels, faults

   signoff 1.6d: kvq4 (block, asap7); logs in build/signoff/kvq4
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 2 s
   PASS  rebuilt      3 of 3 items passed, 2 s
   PASS  size         2 of 2 items passed, 34 s
   PASS  structure    7 of 7 items passed, 36 s
   N/A   antenna      the kit has no antenna rules
   PASS  bench        15 of 15 items passed, 93 s
   PASS  design       14 of 14 items passed, 99 s
   PASS  crossings    4 of 4 items passed, 103 s
   PASS  coverage     3 of 3 items passed, 127 s
   PASS  grid         7 of 7 items passed, 213 s
   PASS  placement    4 of 4 items passed, 215 s
   PASS  lvs          7 of 7 items passed, 284 s
   PASS  equiv        6 of 6 items passed, 302 s
   PASS  rtl          6 of 6 items passed, 304 s
   PASS  parasitics   3 of 3 items passed, 323 s
   PASS  electrical   13 of 13 items passed, 323 s
   PASS  slack        36 of 36 items passed, 325 s
   PASS  corners      11 of 11 items passed, 325 s
   PASS  macros       15 of 15 items passed, 529 s
   PASS  exceptions   3 of 3 items passed, 588 s
   PASS  constrained  19 of 19 items passed, 589 s
   PASS  clocks       16 of 16 items passed, 589 s
   PASS  sdc          21 of 21 items passed, 589 s
   PASS  routing      6 of 6 items passed, 596 s
   PASS  gatesim      22 of 22 items passed, 611 s
   PASS  power        4 of 4 items passed, 642 s
   PASS  mutants      2 of 2 items passed, 706 s
   PASS  drc          3 of 3 items passed, 721 s
   PASS  ir           2 of 2 items passed, 813 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        8 of 8 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS kvq4: 30 passed; not applicable: frozen, antenna, levels, faults

What was not run: glitch power of either part, ``make leakage`` (the leakage
figures are the last stage's own slow-corner reports of the working tree's
identical build). CI ran on a clean clone of commit 437047b with an empty
``HOME``, beside this run: 35 passed, 0 failed in 15 minutes.
