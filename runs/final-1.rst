Final 1: placement of the RTL at commit 4d65da5
===============================================

The RTL of the working tree at commit 4d65da5, with the flow as it stands:
synthesis at high effort, pins placed again after a first placement, scan
stitched by location and the equivalence job that lets the reference's unknown
values take any value. ``make place floorplan-check equivalence`` passed.

.. list-table::
   :header-rows: 1

   * - stage
     - minutes
   * - synthesis
     - 0.7
   * - floorplan
     - 0.1
   * - power grid
     - under 0.1
   * - placement
     - 0.5
   * - equivalence
     - 0.2
   * - early sign-off checks
     - 3.8

Results after placement (ideal clocks, SS corner, func mode)
------------------------------------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup WNS / TNS
     - -69.9 ps / -354.7 ps
   * - worst register-to-register setup slack
     - -34.4 ps
   * - hold WNS (ideal clocks)
     - 21.0 ps
   * - cell area
     - 27,120 um2, utilization 55.2% of the core less the keep-out
   * - cells without taps, after synthesis and after placement
     - 42,132 and 46,427
   * - of these after placement
     - 13,927 scan flops, 210 clock gates, 1 lockup latch, 2,829 buffers
   * - SLVT share
     - 3.0%
   * - port buffers, design repair, timing repair
     - 800, 184, 113 cells
   * - scan_en tree
     - 618 buffers on 4 levels
   * - scan chains
     - 16, of 870 and 871 flops; the 89 ``cfg_clk`` flops lead chain 15,
       behind one lockup latch
   * - static drop, an estimate
     - 0.85% on VDD and 1.22% on VSS at 76 mW (SRAMs at the specification's
       42 mW, cells at a default activity, no clock tree)
   * - floorplan check
     - 9 passed, 0 failed
   * - equivalence of the placed netlist with the RTL
     - equivalent, in 14 s

Worst paths
-----------

.. list-table::
   :header-rows: 1

   * - start
     - end
     - slack (ps)
   * - ``rst_n`` (input)
     - ``kv_tready`` (output)
     - -69.9
   * - ``rst_n`` (input)
     - ``attn_req_ready`` (output)
     - -58.3
   * - ``u_flush.g_lane[0].u_lane.reciprocal[6]``
     - ``u_flush.g_lane[0].u_lane.partial_high[27]``
     - -34.4
   * - ``u_flush.g_lane[3].u_lane.reciprocal[0]``
     - ``u_flush.g_lane[3].u_lane.partial_low[27]``
     - -29.3
   * - ``u_flush.g_lane[1].u_lane.align_window[27]``
     - ``u_flush.g_lane[1].u_lane.y_infinite``
     - -22.4
   * - ``u_flush.g_lane[0].u_lane.zero_point[7]``
     - ``u_flush.g_lane[0].u_lane.align_window[32]``
     - -17.5

The two input-to-output paths are described in trial 4. The slacks rest on the
SRAMs' typical-only views and on ideal clocks, so they are estimates.

Cells by unit after synthesis
-----------------------------

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - registers
   * - ``u_flush`` (with the eight lanes)
     - 16,658
     - 3,457
   * - ``u_stats`` (with the divider)
     - 9,698
     - 2,994
   * - ``u_window``
     - 8,736
     - 4,480
   * - ``u_page_writer``
     - 4,729
     - 2,415
   * - top level
     - 905
     - 0
   * - ``u_regs``
     - 758
     - 259
   * - ``u_ingest``
     - 648
     - 322
