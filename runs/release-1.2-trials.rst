Release 1.2 trials
==================

Release 1.2 is a new layout of release 1.1's function at its outline and
pins. These trials took release 1.1's flow, with pins from the pin table, to
the flow of release 1.2, one change at a time, each judged on its whole
layout: the clock-tree stage's and the last stage's repairs, the timing step
on the final layout (equal to sign-off's timer), and the flow's area. Every
trial ran ``make timing`` from a clean build folder with 4 threads (8 for
routing and the last stage), and repeated exactly when run again (trial 5
was built twice, byte for byte the same final DEF). Power figures are full-load
standard-cell power from the power script before its correction (release 1.1
gives 20.631 mW with it), typical corner, the workload window.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - tree buffers
     - hold cells, tree / last stage
     - setup, hold (ps)
     - flow area (um2)
     - power (mW)
   * - 0
     - release 1.1's flow, pins from the table
     - 873
     - 1,778 / 1,040 (257 resized)
     - +3.13, +8.60
     - 27,473
     -
   * - 1
     - estimates from the kit's extraction rules
     - 794
     - 1,893 / 1,163 (309 resized)
     - -7.37, +8.60
     - 27,443
     -
   * - 2
     - hold margins 4 and 1 ps from the drift, repair only below the margin
     - 794
     - 674 / 0
     - +3.28, +1.49
     - 27,288
     -
   * - 3
     - trial 2, clock gates moved to the centre of their registers
     - 822
     - 940 / 21
     - +9.75, +1.16
     - 27,321
     -
   * - 4
     - trial 2, scan chains in the order of the clock trees, and the layout
       tool's power recovery after setup repair
     - 794
     - 479 / 0
     - +13.94, +2.46
     - 27,296
     -
   * - 5
     - trial 4 without the power recovery
     - 794
     - 479 / 0
     - +14.11, +2.77
     - 27,296
     - 20.398
   * - 6
     - trial 5, leaf buffers drive up to 32 clock pins
     - 600
     - 363 / 0
     - +15.34, +4.23
     - 27,285
     - 20.286
   * - 7
     - trial 6, BUFx12f on the ``scan_en`` trunk, the last stage bars the
       same cells
     - 602
     - 391 / 0
     - +22.02, +1.01
     - 27,264
     -
   * - 8
     - trial 7, 480 spare gates and 120 tie cells
     - 587
     - 549 / 1
     - +8.18, +3.08
     - 27,372
     -

From trial 9 on, power comes from the corrected power script (release 1.1's
baseline with it: 20.697 mW) and the RTL changes of the run record "RTL power
changes for release 1.2" enter one by one.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - tree buffers
     - hold cells, tree / last stage
     - setup, hold (ps)
     - flow area (um2)
     - power (mW)
   * - 9
     - trial 8, lanes' parameter registers gated
     - 693
     - 384 / 0
     - +8.97, +1.89
     - 27,329
     - 20.029
   * - 10
     - trial 9, leaf buffers drive up to 40 clock pins
     - 624
     - 352 / 0
     - +25.19, +2.24
     - 27,365
     - 20.324
   * - 11
     - trial 9 and the parameter bus held, setup repair at the tree stage
       on failing paths only (``-few_cells``)
     - 637
     - 361 / 0
     - -4.78, +2.30
     - 27,341
     -
   * - 12
     - trial 10 and the parameter bus held to zero between reads
     - 661
     - 391 / 2
     - +11.16, +1.70
     - 27,366
     - 19.775
   * - 13
     - trial 9, the parameter bus held and the write queues' beat data held
       through the other side's beats
     - 609
     - 495 / 2
     - +11.66, -0.77
     - 27,448
     - 19.687
   * - 14
     - trial 13, the last stage's hold margin 6 ps (release 1.2)
     - 609
     - 495 / 76
     - +12.43, +2.88
     - 27,454
     - 19.691
   * - 15
     - trial 14, the ``rst_n`` port paths false in the tree stage's repair
       only
     - 609
     - 498 / -
     - -256.13, -
     - -
     - -

Setup is the worst of func mode at the slow corner and hold the worst of both
modes at both corners. The flow's area counts the macros and taps too;
without them it is 18,673 um2 less (release 1.1: 27,521 against sign-off's
8,848.1 um2 of cells).

Estimates
---------

Trial 1 changed no repair, yet it moved the clock estimates where the hold
repair looks. At the clock-tree stage of trial 0 the layout tool estimated the
clk registers' mean arrival at 325.6 ps at the slow corner and 193.7 ps at the
fast corner; routed and extracted they came at 297.1 and 177.4 ps, with a
per-register spread of 5.5 and 3.5 ps. ``set_wire_rc -clock`` changed nothing,
since the tool prices clock trunks by their layers. With the extraction rules
read, the same database gave 293.1 and 174.0 ps, a spread of 2.1 and 1.5 ps,
and the cfg_clk tree within 1.4 ps. The routed root gap (clk less cfg_clk
mean) went from -20.6 / -14.3 ps to +3.5 / +3.9 ps, so the last stage no
longer had to take a root buffer out. Trial 1's setup miss was one path from
``rst_n`` into ``u_ingest.beat_ready`` through the reset tree; it does not
return in later trials.

Hold margins
------------

On trial 1, the hold slack of every endpoint at the fast corner was compared
between the clock-tree stage's database after its repair and the routed,
extracted layout before the last stage, which hold the same cells:

::

   drift routed - tree: mean -0.59 sd 1.27 min -10.46 p1 -4.59 p5 -2.92 median -0.45
   endpoints under 15 ps at the tree (2,478): min -6.42 p1 -4.04 p5 -2.65 median -0.41

On the final layout the flow's own two-corner session and a one-corner
session like sign-off's agreed within 0.1 ps at the endpoints under 15 ps.
At the route stage no endpoint was under 5 ps, and yet the last stage put in
1,163 buffers::

   [INFO RSZ-0033] No hold violations found.
   [INFO RSZ-9495] 1348 endpoints meet hold too narrowly for coupling and variation.
     They are padded for up to 0.6 % of the area ...

On the routed database of trial 1, one session tried the repair's settings
in turn, each taken back before the next: margin 5 ps, 1,163 buffers; margin
0, 483; margin 5 ps repairing only the endpoints below it, none; margin 7 ps
that way, 8. Trial 2 took 4 ps at the tree (99% of the drift of the endpoints
near it) and 1 ps on extracted wires, both repairing only below the margin.

Rejected and kept
-----------------

Trial 3 moved each clock gate to the centre of its registers after global
placement (on average 28 um, up to 143 um away). The tree builder then put in
28 more buffers and the tree's hold repair 266 more cells, so it was taken
back. Trial 4 also called the layout tool's power recovery after setup repair
(``repair_timing -recover_power 100``); with the tool's pessimistic reading of
the ``rst_n`` to ``attn_req_ready`` path failing, its table shows no cell
removed, resized or added, yet trial 5 without it came out slightly
different (+14.11 against +13.94 ps setup), so it was left out.

Trial 6's layout passed sign-off's ``clocks`` check (slew and port skew, 16 of
16), but its ``electrical`` check failed on 16 ``scan_en`` leaf buffers, whose
inputs saw 0.44 ns of slew at the slow corner against 0.32 ns. The trunk nets
reach 24 leaf buffers each over up to a tenth of the core, which the new
placement spreads further than layout 6's; trial 7 drives the trunk with
BUFx12f, and the flow's slew report then lists no violator.

Between trials 7 and 8 the placement changed with the spare cells, and the
clock-tree stage's repair with it: the tree's hold repair went from 391 to 549
cells. Its setup repair swaps thousands of cells to another threshold and
swings with small changes of the placement, which the spare cells' trial also
saw (run record "Spare cells for metal-only changes"); figures between two placements carry that
spread.

Trial 10's larger leaves took 69 buffers out of the tree but left its clock
group where it was (3.565 against 3.549 mW), and the layout's power rose by
0.3 mW through the setup repair's other choices; the leaves stay at 32. Trial
11 showed that the tree stage's setup repair, which resizes several thousand
cells while it chases the ``rst_n`` port paths that the layout tool reads
pessimistically, is needed: with it cut to the failing paths, setup missed by
4.8 ps and the area fell by 25 um2 only.

Trial 13 missed hold by 0.77 ps at the slow corner, on the path from
``scan_in[11]`` to the SI pin of its chain's first flop, a lane register
behind its clock gate. The last stage's two-corner session had read that path
at +4.50 ps: its data arrival, which counts from the input budget's reference
register, came 5.3 ps later there than in the one-corner session. The last
stage's margin went to 6 ps, under which 75 endpoints then lay.

Release 1.2 is trial 14. Against release 1.1 it misses the recovery
targets on area (1.4% less, 2% asked), power, slow-corner leakage (SLVT 9.5%
of cells against 7.8%) and glitch power. The cause found last lies in the
clock-tree stage's setup repair. Since the scan order (trial 4), that repair
starts from -327 ps on ``scan_out[1]``, since a chain's last flop can now
lie far across the die from the scan ports on the east edge, and the func
mode gives the scan ports the default 400 ps budget. Its first step sizes
every cell together (``Resized 3578``), then rebuilds logic (1,181 ``remap``
cells in trial 14) and swaps thresholds; in release 1.1 the same repair
started from -44.6 ps on ``kv_tready``::

   0 |  0 |    0 | 0 | 0 | 0 | +0.0% | -327.161 | -1356.9 | 23 | scan_out[1]
  1s |  0 | 3578 | 0 | 0 | 1 | +0.0% |  -27.483 |  -241.1 | 13 | scan_out[1]

Trial 15 tested the other suspect, the ``rst_n`` to ``kv_tready`` and
``attn_req_ready`` paths, which the layout tool reads 15 to 49 ps worse than
sign-off and which are held as synthesis left them: with them set false in
the tree stage's session only, the repair still started from ``scan_out[1]``
and the port path came out at -256 ps at the timing step, so it was stopped
there. Placing each chain's ends by its scan ports was not tried.
