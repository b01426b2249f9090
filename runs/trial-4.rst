Trial 4: synthesis at high effort
=================================

Synthesis at high effort took 52 s instead of 20 s and gave 46,409 placed
cells instead of 47,667. Setup TNS at the slow corner after placement went
from -454 ps to -249 ps, and the worst register-to-register path from -38 ps
to -31 ps. We keep high effort.

Results after placement (ideal clocks, SS corner, func mode)
------------------------------------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup WNS / TNS
     - -79.9 ps / -249.2 ps
   * - worst register-to-register setup slack
     - -30.9 ps
   * - hold WNS (ideal clocks)
     - 21.1 ps
   * - cell area
     - 27,121 um2, utilization 55.2% of the core less the keep-out
   * - cells without taps
     - 46,409 (13,927 scan flops, 210 clock gates, 1 lockup latch)
   * - SLVT share
     - 3.4%
   * - port buffers, design repair, timing repair
     - 799, 83, 13 cells
   * - scan_en tree
     - 618 buffers on 4 levels
   * - scan chains
     - 16, of 870 and 871 flops; the 89 ``cfg_clk`` flops lead chain 15,
       behind one lockup latch
   * - static drop, an estimate
     - 1.43% on VDD and 1.14% on VSS at 77 mW (SRAMs at the specification's
       42 mW, cells at a default activity, no clock tree)

Worst paths
-----------

.. list-table::
   :header-rows: 1

   * - start
     - end
     - slack (ps)
   * - ``rst_n`` (input)
     - ``kv_tready`` (output)
     - -79.9
   * - ``rst_n`` (input)
     - ``attn_req_ready`` (output)
     - -53.8
   * - ``u_flush.g_lane[4].u_lane.reciprocal[4]``
     - ``u_flush.g_lane[4].u_lane.partial_high[26]``
     - -30.9
   * - ``u_flush.g_lane[7].u_lane.zero_point[0]``
     - ``u_flush.g_lane[7].u_lane.align_window[32]``
     - -12.4
   * - ``u_flush.g_lane[3].u_lane.y_significand[3]``
     - ``u_flush.g_lane[3].u_lane.partial_high[26]``
     - -11.9
   * - ``u_stats.u_divider.operand_minimum[10]``
     - ``u_stats.u_divider.align_window[32]``
     - -3.8

The two worst paths run from ``rst_n`` on the east edge through logic to the
ready outputs on the west and north edges. With 400 ps outside at each end
they have 170 ps for a path across the die, which no placement meets. The
ready outputs fall with ``rst_n`` in the same cycle, as the interface asks, so
either they come from registers or the reset's budget changes. The lane paths end in the
multiplier's partial products and in the alignment window.

Cells by unit after synthesis
-----------------------------

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - registers
   * - ``u_flush`` (with the eight lanes)
     - 16,651
     - 3,457
   * - ``u_stats`` (with the divider)
     - 9,813
     - 2,994
   * - ``u_window``
     - 8,719
     - 4,480
   * - ``u_page_writer``
     - 4,741
     - 2,415
   * - top level
     - 907
     - 0
   * - ``u_regs``
     - 761
     - 259
   * - ``u_ingest``
     - 646
     - 322

Stage times were 0.9 minutes for synthesis, 0.1 for the floorplan, under 0.1
for the grid and 0.4 for placement. The SRAM timing rests on their
typical-only views, so every slack here is an estimate.
