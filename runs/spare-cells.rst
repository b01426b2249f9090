Spare cells for metal-only changes
==================================

Design review finding PR3 asks the next layout to carry spare gates, so that a
later fix can be made in the metal layers alone. The placement stage now adds
480 spare gates and 120 tie cells in 24 clusters, about 1% of the placed
cells. Every cluster holds the same mix, its inputs are tied, its outputs are
open, and repair, resizing and buffering leave it alone. No spare flops are
placed, for the reason given below.

What was added
--------------

``flow/spare_cells.tcl`` holds the procedures and ``flow/settings.tcl`` the
settings (group "spare cells"). The stage calls ``add_spare_cells`` after setup
repair, so detailed placement legalizes the spares with everything else.

Cluster places come from the placement itself. A unit is the first level of
an instance name (``u_flush``, ``u_stats``, ``u_window``, ``u_page_writer``,
``u_regs``, ``u_ingest``). Each unit gets one of the 16 unit clusters, and the
other ten go by cell count (largest remainder). A unit's cells are then cut in
turn across the longer side into groups of equal size, one group a cluster,
and the cluster goes to the cell nearest its group's centroid. The centroid
itself can fall in an SRAM, or between two arms of a unit. Cover clusters are
then added until every point of the free core (2 um raster, outside the SRAM
halos and the keep-out) lies within 60 um of a cluster, counted as x plus y,
since that is how a wire runs. Each cover cluster goes to the middle of the
uncovered points within 60 um of the farthest one. The stage stops if more
than ten are needed. In this build eight were.

Each cluster holds the following cells, all RVT for their leakage. The tie
level of each gate is the input state of least leakage in the slow library's
state tables. For example, NAND2x1 leaks 361 pW with both inputs low and
1,925 pW with both high, and NOR2x1 leaks 718 pW with both high.

========  =====  ===========
master    count  inputs tied
========  =====  ===========
INVx2     3      low
BUFx2     1      high
BUFx4f    2      high
NAND2x1   4      low
NOR2x1    3      high
AOI22x1   3      low
OAI22x1   2      low
XOR2x1    2      low
TIELOx1   4      (35 inputs)
TIEHIx1   1      (9 inputs)
========  =====  ===========

A tie cell drives at most ten inputs of its own cluster. Cells are named
``spare_<cluster>_<n>`` and tie nets ``spare_<cluster>_low_<n>`` and
``spare_<cluster>_high_<n>``, so ``spare_*`` finds them all. The cells and
their tie nets are held (dont-touch in the database, which keeps it through
every later stage). ``scripts/count_cells.py`` counts them as the unit
``(spares)``.

``require_spare_cells`` stops the placement and the ECO stage unless every
cluster holds the mix, every gate input sits on a tie of its own cluster at
the mix's level, no spare output drives anything, and every spare and tie net
is held. ``make place-check-bad`` plants three faults in the placed layout (a
spare let go, an input taken off its tie, an output put on the tie net), and
each was caught::

   caught spare not held: spare cells: 1 fault, spare_0_0: not held from repair
   caught spare input untied: spare cells: 1 fault, spare_0_0/A: not on a tie of cluster 0
   caught spare output loaded: spare cells: 2 faults, spare_0_0/Y: output drives spare_0_low_0
   every planted fault was caught

The clusters
------------

The stage writes its table to ``place/spares.txt``. Places are the mean of a
cluster's cells after detailed placement. Every cluster spans at most 6 um by
2 um.

=======  ==============  =====  =====
cluster  unit            x um   y um
=======  ==============  =====  =====
0        u_flush         141.2  33.4
1        u_flush         140.7  66.7
2        u_flush         173.4  31.5
3        u_flush         170.1  63.6
4        u_flush         194.1  66.7
5        u_ingest        71.1   78.9
6        u_page_writer   245.8  47.1
7        u_page_writer   302.8  85.5
8        u_regs          303.9  121.9
9        u_stats         58.6   37.4
10       u_stats         58.4   67.2
11       u_stats         96.1   52.9
12       u_stats         133.2  11.8
13       u_window        60.1   127.4
14       u_window        139.7  121.6
15       u_window        157.0  135.7
16       cover           237.0  151.0
17       cover           305.0  17.1
18       cover           7.0    25.2
19       cover           215.0  7.1
20       cover           229.0  97.0
21       cover           41.0   169.1
22       cover           280.6  171.1
23       cover           11.0   83.0
=======  ==============  =====  =====

The farthest free core point is 59.9 um from its nearest cluster, at
(197.2, 171.2) on the north edge. The cover clusters lie where the core is
sparse: the northeast between the SRAM row and the keep-out, the south strip
east of the staging SRAMs, and the west and north edges.

The run
-------

Both builds ran with three threads (router three), ``make timing gds views
THREADS=3 ROUTE_THREADS=3``. The build without spares is commit 2bfe81b from a
clean build folder of its own. The
build with spares is commit d7cb840, in a second folder. It
took the first build's synthesis netlist, whose inputs are the same, and ran
every stage from the floorplan on. Its placement stage ran a copy of
``flow/spare_cells.tcl`` that differed only in one procedure name and a
comment. A second build of d7cb840, in a third folder,
gave the same placed and final DEF and the same timing files.

The spares stage lines, placement and ECO::

   spare cells: 600 in 24 clusters
   spare cells: 24 clusters, each with its mix, tied and held
   spare cells: 480 gates and 120 tie cells in 24 clusters, 57.4 um2
   farthest free core point from a cluster: 59.9 um (x plus y) at 197.2 171.2 um

.. list-table::
   :header-rows: 1

   * - figure
     - without spares
     - with spares
   * - cells after placement (no taps or fill)
     - 46,718
     - 47,318
   * - hold-repair cells, clock-tree stage
     - 3,065
     - 2,132
   * - cells added by the ECO stage
     - 2,767
     - 1,956
   * - standard-cell area, final, um2
     - 9,018.0
     - 8,948.3
   * - design area, final, um2
     - 27,691
     - 27,621
   * - func setup / hold, slow, ps
     - +2.66 / +25.04
     - +1.98 / +26.27
   * - func setup / hold, fast, ps
     - +67.34 / +9.58
     - +66.72 / +6.98
   * - shift hold, fast, ps
     - +9.58
     - +6.98
   * - SLVT cells, final
     - 2,519
     - 4,265
   * - standard-cell leakage, SS / TT, mW
     - 0.310 / 0.038
     - 0.399 / 0.053
   * - router violations
     - 0
     - 0

Timing is from ``final/timing_*.txt`` and leakage from ``scripts/leakage`` on
each build's hand-off netlist. The spares take 57.4 um2, 0.64% of the final
standard-cell area. The other differences are not the spares' own, since the
spare cells hold no timing path. Adding them moves the placement a little, and
the setup repair of the clock-tree stage then takes another course::

   without spares: [INFO RSZ-0059] Removed 19 buffers.
                   [INFO RSZ-0051] Resized 3074 instances: 418 up, 0 up match, 223 down, 2433 VT
   with spares:    [INFO RSZ-0059] Removed 585 buffers.
                   [INFO RSZ-0051] Resized 7802 instances: 886 up, 0 up match, 529 down, 6387 VT

The threshold swaps add 1,746 SLVT cells and 29% to the standard cells'
leakage at the slow corner, and the hold repair that follows needs about 900
fewer cells. Both swings come from the repair, not from the spares, and they
are large beside the gains that release 1.2 looks for. Two builds are too few
to say how far they move from one placement to the next, so figures of two
layouts should be compared with that in mind.

Leakage
-------

``scripts/leakage`` now takes ``--apart PATTERN`` and gives the leakage of the
matching instances on their own. With the ties in the netlist, the timer
propagates their constants, so each spare gate takes its tied state's figure.
A test netlist checks this against the slow tables (NAND2x1 and NOR2x1 on
their ties, 1,081.6 pW with the two tie cells). The same test fails when one
NAND2 input is tied high. On the hand-off netlist of the build with spares::

   scripts/leakage --netlist build/kvq/views/kvq.v --apart 'spare_*' --work build/leakage-spare

   TT     standard cells      52036      0.0528  0.7 V, 25 C
   TT     spare_*               600    0.000055  0.7 V, 25 C (within the standard cells)
   SS     standard cells      52036      0.3994  0.63 V, 100 C
   SS     spare_*               600    0.000560  0.63 V, 100 C (within the standard cells)

The spares leak 0.56 uW at the slow corner, 0.14% of the standard cells'
leakage, and 0.055 uW at the typical corner. They do not switch, so this is
all the power they draw.

Checks
------

Sign-off's checks of PR3 and those around them, on the build with spares::

   signoff run signoff/kvq.toml --only structure,constrained,sdc,exceptions,lvs,drc --out build/signoff/spare -j 4

   PASS  structure    7 of 7 items passed, 37 s
   PASS  lvs          7 of 7 items passed, 160 s
   PASS  exceptions   3 of 3 items passed, 632 s
   PASS  constrained  19 of 19 items passed, 632 s
   PASS  sdc          21 of 21 items passed, 633 s
   PASS  drc          3 of 3 items passed, 1173 s
           note: the deck ran on 116 of the die's 576 windows; --seed draws others
   SIGNOFF PARTIAL kvq (not signed off): 6 passed; not run: ...

The structure check found no undriven net and no unlisted constant output, and
LVS traced every pin to the net that the database gives it, the open spare
outputs included. The placed netlist is equivalent to the RTL (``make
equivalence``, ``Verdict: EQUIVALENT (exit 0)``), and sign-off's early checks
on the placed layout (``make early``) passed lock, placement, exceptions,
constrained and sdc. The floorplan check and its bad input, the gating,
threshold and utilization checks on the placed layout, and the script tests
passed as CI runs them. The own checks (``scripts/own_checks.sh``) passed 10
of 10, the chain check among them::

   CHECK scan_shift PASS 16 ==16
   CHECK scan_shift_cut PASS the shift failed on a cut chain, as it should
   CHECK power PASS idle=12.2%,partial=22.5% idle<=15%,partial<=45%
   CHECK gating_share PASS 94.2% >=90%
   CHECK vt_share PASS 8.2% <=32%
   CHECK utilization PASS 53.2% 53+-1%
   CHECK skew PASS 5.6ps <=20ps
   CHECK views PASS setup=+10.9ps,hold=+9.4ps >=0ps

No spare flops
--------------

We tried two DFFHQNx1 flops a cluster behind an ICGx1 clock gate on ``clk``,
with the gate's enable (ENA) and test enable (SE) and the flops' D tied low,
the outputs open and the flops off the chains. The gate and its flops were
held once the clock tree stood, since the tree builder must move their clock
pins. The placement stage's own constraints check stopped the stage::

   Error: place.tcl, 66 constraints leave gaps:
   Warning: There are 48 unclocked register/latch pins.
     spare_0_21/CLK
     spare_0_22/CLK

The timer carries the tied-low enable through the clock gate as a constant,
so the gated clock is constant and the flops are not timed. To see what else
would object, a copy of the flow with that check taken out of the placement
and clock-tree stages was built to the end
in a folder of its own. Sign-off's ``structure`` and
``constrained`` checks passed on it, and so did the chain check (``CHECK
scan_shift PASS 16 ==16``). Sign-off's check counted 75,469 timed endpoints,
as many as without the flops, so the flops were not timed there either. Kept,
they would stay untimed and would need a waiver in the stages' own check. The
layout has no spare flops, and a fix that needs a register has to be made
with more than metal. The copy's final timing missed setup by 6.9 ps at the
slow corner in func mode, which was not looked into.

What was not run
----------------

- No whole sign-off run was made. The checks ``equiv``, ``rtl``, ``gatesim``,
  ``slack``, ``electrical``, ``power``, ``ir`` and ``rebuilt`` were not run
  with the spares. The committed views in ``views/`` were not refreshed.
- The sign-off DRC deck ran on 116 of 576 windows, as its note says.
- No metal-only change was tried with the spares. Whether one can be routed to
  a given cluster is untested.
- Of the checks, only ``structure``, ``constrained`` and the chain check ran on
  the layout with spare flops.
