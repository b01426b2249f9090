Sign-off run 6: make release of release 1.2
===========================================

``make release`` on a clean clone of commit d37576c, beside the lock, in a
shell whose environment held only ``PATH`` and ``HOME`` (an empty folder)::

   env -i PATH=$PATH HOME=$(mktemp -d) make release

``make requirements`` reported what the build takes from the environment,
found every tool (each with its path, as ``tools/README.rst`` lists them),
and set up ``build/python`` with the model's test packages::

   environment: FLOW_HOME=/opt/orfs/flow (the Makefile's default), kit /opt/orfs/flow/platforms/asap7
   environment: python3 /root/.pyenv/shims/python3

The run rebuilt the layout from synthesis to GDS, the views and both
pictures, and release 1.0's commit through placement
in ``build/release-1.0`` as the start of ``[frozen]``, then ran the whole
sign-off and the own checks, in 35 minutes.

- The flow repeated the layout exactly: its final DEF equals, byte for byte,
  the one built in the working tree from which ``views/``, the pictures and
  ``runs/signoff.csv`` were made.
- Sign-off: "SIGNOFF PASS kvq: 32 passed; not applicable: antenna, levels",
  among them ``lock``, ``frozen`` (4 of 4: ports, pins, pin order, outline
  against release 1.0's placement stage), ``goals`` (9 of 9, cell area
  8,780.8 um2 against at most 8,848), ``faults`` (10 of 10), ``rebuilt`` (3 of
  3) and ``record`` (21 of 21 against ``runs/signoff.csv``).
- Figures: setup +12.43 ps (SS, func), hold +2.88 ps (FF), IR drop 0.69% VDD
  and 0.64% VSS, port skew of ``clk`` 14.9 ps, lines 99.48% and branches
  98.0%, mutants 29 of 30 and 18 of 20, 49,275 placed cells, 42,877 in the
  synthesis netlist, 88.05 mW in the power check (estimate: SRAM power).
- The own checks: 10 passed, 0 failed. Full-load standard-cell power
  19.691 mW (0.688 mW more on the SRAM read-data nets), idle 13.5%,
  attention-only 24.6%; 94.1% of flop bits behind 235 clock gates; SLVT 9.5%;
  utilization 52.9%; clk less cfg_clk 3.4 ps at the worse corner; the views
  read back with setup +20.6 ps and hold +1.4 ps; 16 chains shift and a cut
  chain fails.

A whole sign-off run with ``--record`` on the same layout before it, in the
working tree at commit ccb4dd0 (sign-off
refuses ``--record`` with ``--release``) gave "SIGNOFF PASS kvq: 31 passed;
not applicable: antenna, levels, record" and wrote ``runs/signoff.csv``, which
this run's ``record`` check compared.

The first try of this run, on commit ccb4dd0 (the same layout), stopped in
``faults``: sign-off copies the project once for each planted fault, and the
machine's disk ran full ("No space left on device", 0 of 10 items). Old build
folders were removed and the run was made again from a new clone.

Not run here: the glitch, leakage and hold-table scripts, which ran on the
working tree's identical layout (README, section Release 1.2 against release
1.1), and CI.
