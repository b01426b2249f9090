Scan order after the clock tree
===============================

The placement stage stitches the 16 chains by location, in strips and snake
order, before any clock tree exists. Once the tree is built, a hop between
flops on different leaf nets (different tree buffers or clock gates) sees the
skew and the derates of the tree below the cell the two flops share. The
clock-tree stage's hold repair then pads those hops, and the final stage pads
them again on extracted parasitics. On the main flow, 8,453 of the 13,921 scan
hops crossed leaf nets, and 4,214 buffers of the final layout sat on scan hops.

Change
------

The clock-tree stage now stitches the chains again after the tree and the
``cfg_clk`` root delay, before its repairs (``reorder_scan_chains`` in the scan
stitcher). It walks both trees from the port down, ``cfg_clk`` first. At each
tree cell it takes the cell's own leaf net and its subtrees as a path from the
last flop placed, nearest centroid first, and finishes a subtree before the
next. The flops of one leaf net are ordered nearest first and then shortened by
turning pieces of the path round. The one order is cut into 16 chains of 871
flops. Each chain keeps its ``scan_in`` and ``scan_out`` port and its port
buffers, and gets a lockup latch where it passes from ``cfg_clk`` to ``clk``
(chain 0 now, with the 89 ``cfg_clk`` flops, where it was chain 15). Buffers that
the placement repair had put on the old scan inputs and that drive nothing
afterwards are taken out (9 of them). The stage writes ``cts/chains.txt``,
which the scan shift check now reads.

Results
-------

Before is the flow of commit 2bfe81b, built from an empty build folder by
``make timing`` with the router on four threads (run scan-order-before). After
is commit e3d8c75 with the same sources and settings, built by ``make timing
views`` in the same way from placement on, over the synthesis, floorplan and
power grid of an earlier build of the same inputs (run scan-order-after). The
placement stage gave the same metrics and chain table in both. Hop and wire figures are
from ``scripts/scan_hops`` on the final DEF, and timing is the flow's timing
step on the final layout.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - scan hops on one leaf net, of 13,921
     - 5,468
     - 13,150
   * - hold-repair cells, clock-tree stage
     - 3,065
     - 1,369
   * - hold buffers, final stage
     - 2,768 (152 endpoints below 0, worst -9.65 ps)
     - 483 (none below 0, worst +5.28 ps)
   * - buffers on scan hops, final layout
     - 4,214 on 3,438 hops
     - 208 on 143 hops
   * - scan hop length, cell to cell
     - 22,246 um
     - 32,204 um
   * - routed wire of the nets on scan paths
     - 87,664 um
     - 94,293 um
   * - routed wire of every signal and clock net
     - 511,281 um
     - 509,387 um
   * - cell area after the final stage
     - 27,691 um2
     - 27,385 um2
   * - setup, func, slow and fast
     - +2.66 ps, +67.34 ps
     - +12.30 ps, +64.95 ps
   * - hold, func and shift, slow and fast
     - +25.04 ps, +9.58 ps
     - +25.98 ps, +9.97 ps
   * - setup, shift, slow and fast
     - +4,721 ps, +4,859 ps
     - +4,729 ps, +4,861 ps

Hold repair fell by 3,981 cells over both stages, and area by 306 um2. The hops
inside one leaf net are longer than the strips' hops, because the leaf nets'
flops lie among other leaf nets' flops, so the hop length grew by 45%. The
nets on scan paths, which carry the flops' functional loads as well, grew by
6,629 um (7.6%). The design's wire fell by 1,894 um, as the hold buffers'
wires went with them. 771 hops still leave a leaf net, where a chain goes on
to the next leaf net of the tree.

After the clock-tree stage 194 buffers sit on scan hops (1,903 before), so the
remaining 1,369 hold cells of the stage are mostly on register paths. The
stage's "SRAM and root cells" count in its log is 9 lower than before, because
it is taken after the reorder and the 9 removed buffers fall into it.

Checks
------

The scan shift of the final netlist passed with 16 chains of 871 against
``cts/chains.txt``, and failed as it should with one chain cut. With the old
table of the placement log it failed on chains 0 and 15 (latch counts), so the
comparison reads the new order. That comparison counts flops and latches per
chain, not their order.

The whole set of own checks (``scripts/own_checks.sh``) passed 10 of 10 on the
after build, among them utilization 52.7%, skew 6.8 ps and the views at setup
+33.5 ps and hold +8.9 ps. The own checks were not run on the before build.
Sign-off was not run on either layout, and the reorder was tried with one
placement seed only. The stage's own guards in the reorder (every scan flop
in the order, no ``cfg_clk`` flop after a ``clk`` flop in a chain) were not
seen to stop on a bad input.
