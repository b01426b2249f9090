Sign-off run 8: make release of release 1.4
===========================================

``make release`` on a clean clone of commit 061389c, beside the lock, with
``build/`` linked to an empty folder outside the clone, in a shell whose
environment held only ``PATH`` and ``HOME`` (an empty folder)::

   env -i PATH=$PATH HOME=$(mktemp -d) make release

``make requirements`` reported what the build takes from the environment,
found every tool (each with its path, as ``tools/README.rst`` lists them),
and set up ``build/python`` with the model's test packages::

   environment: FLOW_HOME=/opt/orfs/flow (the Makefile's default), kit /opt/orfs/flow/platforms/asap7
   environment: python3 /root/.pyenv/shims/python3

The run rebuilt the layout from synthesis to GDS, the views and both
pictures, and release 1.0's commit through placement in
``build/release-1.0`` as the start of ``[frozen]``, then ran the whole
sign-off and the own checks, in 50 minutes.

- The flow repeated the layout exactly: its final DEF, the clock-tree stage's
  chain table, the placement stage's spare table, the three committed views
  and the layout picture equal, byte for byte, those of the working tree's
  build, from which ``views/``, the pictures and ``runs/signoff.csv`` were
  made.
- Sign-off: "SIGNOFF PASS kvq: 32 passed; not applicable: antenna, levels", among them ``lock``, ``frozen`` (4 of 4: ports,
  pins, pin order, outline against release 1.0's placement stage),
  ``goals`` (9 of 9, cell area 8,711.5 um2 against at most 8,848),
  ``faults`` (12 of 12, the ``STATUS`` fault caught by the ``free_low`` run
  and by ``sh tb/run.sh``'s message), ``rebuilt`` (3 of 3) and ``record``
  (21 of 21 against ``runs/signoff.csv``).
- Figures: setup +21.49 ps (SS, func, ``rst_n`` to ``kv_tready``; +27.48 ps
  register to register), hold +7.97 ps (FF), IR drop 0.40% VDD and 0.40% VSS,
  port skew of ``clk`` 17.2 ps, lines 99.48% and branches 98.03%, mutants 29
  of 30 and 18 of 20, 42,351 cells in the synthesis netlist, 87.78 mW in the
  power check (estimate: SRAM power); the DRC deck ran on 116 of the die's
  576 windows.
- The own checks: 10 passed, 0 failed. Full-load standard-cell power
  19.557 mW (0.595 mW more on the SRAM read-data nets; both read in the
  working tree's own checks, whose verdict lines are the same), idle 13.2%,
  attention-only 24.5%; 94.1% of flop bits behind 235 clock gates; SLVT 5.4%;
  utilization 52.7%; clk less cfg_clk 6.7 ps at the worse corner; the views
  read back with setup +34.1 ps and hold +0.05 ps (``attn_req_addr[5]``,
  fast view; the check prints +0.0); 16 chains shift with the chain table's
  end flops, each within 50 um of its port on the final layout (worst
  43.9 um, the last flop of chain 11 from ``scan_out[11]``), and a cut chain
  fails.

The verdict lines of the run's log, without its notes::

   signoff 1.6d: kvq (block, asap7); logs in build/signoff/kvq
   PASS  lock         3 of 3 items passed, 2 s
   PASS  rebuilt      3 of 3 items passed, 2 s
   PASS  size         2 of 2 items passed, 56 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    7 of 7 items passed, 66 s
   PASS  bench        15 of 15 items passed, 109 s
   PASS  design       14 of 14 items passed, 114 s
   PASS  coverage     3 of 3 items passed, 163 s
   PASS  frozen       4 of 4 items passed, 189 s
   PASS  grid         7 of 7 items passed, 253 s
   PASS  crossings    4 of 4 items passed, 262 s
   PASS  equiv        6 of 6 items passed, 267 s
   PASS  placement    4 of 4 items passed, 267 s
   PASS  parasitics   3 of 3 items passed, 353 s
   PASS  electrical   13 of 13 items passed, 353 s
   PASS  rtl          6 of 6 items passed, 357 s
   PASS  slack        36 of 36 items passed, 358 s
   PASS  corners      11 of 11 items passed, 358 s
   PASS  lvs          7 of 7 items passed, 402 s
   PASS  gatesim      22 of 22 items passed, 510 s
   PASS  macros       15 of 15 items passed, 550 s
   PASS  power        4 of 4 items passed, 576 s
   PASS  routing      6 of 6 items passed, 658 s
   PASS  exceptions   3 of 3 items passed, 687 s
   PASS  clocks       16 of 16 items passed, 688 s
   PASS  constrained  19 of 19 items passed, 688 s
   PASS  sdc          21 of 21 items passed, 688 s
   PASS  ir           2 of 2 items passed, 789 s
   PASS  mutants      2 of 2 items passed, 800 s
   PASS  drc          3 of 3 items passed, 857 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        9 of 9 items passed, 0 s
   PASS  faults       12 of 12 items passed, 730 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS kvq: 32 passed; not applicable: antenna, levels

Before it, a whole sign-off run with ``--record`` on the same layout, in the
working tree at commit 02ee2b7 (sign-off refuses ``--record`` with
``--release``), gave "SIGNOFF PASS kvq: 31 passed; not applicable: antenna,
levels, record" and wrote ``runs/signoff.csv``, which commit 384a0cf holds.

Two ``make release`` runs of commit 384a0cf came first, with the same layout.
The first ran from a clone that did not sit beside the lock, and gave
"SIGNOFF PASS kvq: 31 passed; not applicable: lock, antenna, levels" with 10
own checks passed; ``lock`` had nothing to compare there. The second, beside
the lock, gave "SIGNOFF PASS kvq: 32 passed; not applicable: antenna, levels"
and 10 own checks passed, in 49 minutes. The scan shift check then gained
its bound on the end flops' distance from their ports on the final layout
(commit 061389c), which the release asks of the chain check, and the release
was made again on that commit; the run above is that one. Between 384a0cf
and 061389c only the scan shift check, the own checks' call of it and its
bad input changed.

On the working tree's build, whose final layout equals this run's, ``make
trial-figures`` gave 636 hold cells (533 tree stage, 25 last stage, 78
``scan_in`` delay cells), 8,651.7 um2 of cells without spares, glitch power
2.045 mW (internal 1.061, switching 0.984) and the tree stage's setup repair
from -42.0 ps with 9,564 cells resized; ``make leakage`` gave 0.3117 mW of
standard-cell leakage at the slow corner and 0.0383 mW at the typical one;
``make agreement`` found the final stage's session and the timing step
within 0.25 ps on every input path and 0.92 ps on register paths at the fast
corner; ``make scan-reorder-check-bad`` caught 15 of 15 faults after a clean
reorder that gave the same chain table; ``make scan-ends-check-bad`` and
``make port-budget-check-bad`` passed.

Not run here: CI's steps, and the glitch, leakage, agreement and scan fault
targets above, which ran on the working tree's identical build. CI ran apart:
``bash .ci/run`` on a clean clone of commit 061389c, in an environment holding
only ``PATH`` and an empty ``HOME``, gave "19 passed, 0 failed" in 22 minutes,
its first four minutes beside this run's own checks.
