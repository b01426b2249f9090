Layout 1: first routed block, RVT clock tree
============================================

The first run of the clock tree, routing and ECO stages on the placed block of
the trial after ``final-1``'s flow. The tree was built of RVT buffers, the
SRAM clock pins were hung on it about 25 ps ahead of their registers, and the
``cfg_clk`` root was delayed to the ``clk`` tree's mean on placement
estimates. Timing below is from the layout tool's own report on extracted
parasitics, both corners in one session. Paths through the SRAMs rest on their
typical-only views, so every slack here is an estimate.

What the run showed
-------------------

The estimate that balanced the two roots at the tree stage was wrong once the
block was routed. With extracted parasitics the ``clk`` tree came out about
40 ps faster than estimated, so the ``cfg_clk`` registers were clocked 52 ps
late at the slow corner and 33 ps late at the fast one (``scripts/skew`` on the
routed DEF with its SPEF). That gap alone left 36 hold misses on the
``cfg_clk`` side, on paths from ``clk`` registers.

We moved the final balance to the ECO stage. It reads each root cell's delay
off the extracted timing and takes out or adds cells in the counts that bring
the means closest at both corners. Here it took out three cells, and the gap
fell to 0.9 ps and 4.7 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - after routing
     - after the ECO
   * - setup WNS / TNS, slow corner
     - -77.4 ps / -147.5 ps
     - -73.4 ps / -163.4 ps
   * - setup WNS, fast corner
     - 2.7 ps
     - 3.5 ps
   * - hold WNS / TNS, fast corner
     - -14.6 ps / -359.3 ps
     - 10.4 ps / 0
   * - clk mean less cfg_clk mean, slow and fast
     - -48.2 ps, -31.9 ps
     - -0.9 ps, -4.7 ps
   * - global route overflow
     - 0
     - 0
   * - detailed route violations
     - 1
     - 1

Clock insertion was 455 to 469 ps at the slow corner by the tree's own
estimate. The worst setup paths after the ECO run from ``rst_n`` through the
ready logic to ``kv_tready`` and ``attn_req_ready``, and from ``rst_n`` and
``cpl_ready`` into registers through hold buffers. Every port path pays the 5%
derates on both clock latencies, about 60 ps with a tree this deep, which led
to the LVT tree of layout 2.

The one router violation is the 20 nm gap between the SRAMs P1 and P2 on M4,
a floorplan matter, with 438 more markers of the same cause that the router
does not count.
