Layout 4: SRAM clock buffers renamed; the first whole sign-off that passes
=========================================================================

The whole flow ran from one ``make gds views picture-routed`` on the flow of
commit f7aa4d2 (synthesis, layout tool and router at the same thread counts as
layout 3). The one change against layout 3 is the name of the staging SRAMs'
clock buffers and nets (c66a6c5); every figure of the flow repeated exactly.

.. list-table::
   :header-rows: 1

   * - figure
     - the flow's own timer
     - sign-off (build/signoff/full2)
   * - setup WNS, slow corner, func
     - +0.2 ps, TNS 0
     - +12.0 ps (a lane's alignment register)
   * - setup WNS, fast corner, func
     - +56.9 ps
     - +207 ps
   * - hold WNS, slow / typical / fast corner
     - -6.9 ps / not timed / -6.8 ps, at ``attn_req_ready``
     - +28.8 ps / +17.2 ps / +9.4 ps
   * - ``rst_n`` to ``attn_req_ready``, setup and hold at the slow corner
     - +7.0 ps and -6.8 ps
     - +56.2 ps and +42.5 ps
   * - detailed route violations; global route overflow
     - 0; 0
     - routing check passed, DRC deck 0 judged violations
   * - cells
     - 46,354 placed, without taps and fillers (scripts/count_cells.py)
     - 42,123 in the synthesis netlist (figure synth_cells)
   * - cell area, macros included
     - 27,595 um2
     - 8,924 um2 of standard cells
   * - clk mean less cfg_clk mean, slow / fast (scripts/skew)
     - 4.5 ps / -2.2 ps
     - clocks check passed

The flow's timer applies the early and late derates to the whole clock path of
a port budget's reference register, without removing the common part; on the
port-to-port path from ``rst_n`` to ``attn_req_ready`` that costs about 50 ps
and shows a hold miss that sign-off, which times each corner in its own session
with the common path removed, does not see. The ECO's hold repair stopped on it
because the path's setup slack was 7 ps by the same timer.

Sign-off: SIGNOFF PASS, 28 checks passed, six not applicable (frozen,
antenna, rebuilt, levels, faults, record); excerpts in runs/signoff-1.rst.
The own checks (scripts/own_checks.sh) passed all nine; figures in the README.
Paths through the SRAMs and the power and IR figures rest on the SRAMs'
typical-only views and power estimates, and are estimates.
