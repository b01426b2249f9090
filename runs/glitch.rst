Glitch power at full load, layout 4
===================================

Method
------

The power check takes its activity from bench runs without cell delays, so a
net that settles through several transitions in a cycle counts only one. To see
what that leaves out, we simulated the routed netlist of layout 4 twice over the
same window of the full-load bench run (``+test=workload``), once without
delays and once with the routed delays of the typical corner, and gave both
activity files to the timer's power report.

The delays come from OpenSTA, which read the netlist, the layout tool's
parasitics of layout 4 and the typical Liberty views, with the derates of the
functional constraints taken off, and wrote an SDF file. The simulator read it
at its max values. Our cell models, made from the Liberty functions, carry one
plain path from each input to each output, so the SDF's state-dependent
entries were dropped, and on 2,124 arcs that have only such entries their mean
was used. The bench drives the ports at the ideal clock edge, while the port
budgets count from the mean clock arrival at the registers (220.0 ps for clk
and 221.1 ps for cfg_clk at the typical corner). The wires from the 219 input
port bits therefore got that arrival added. Without it, the first beats were
taken a cycle early and the run failed.

Both whole bench runs passed (``BENCH PASS``), the delayed one in 78 s. The
activity was taken from 1,197 to 5,197 ns, the first 4,000 of the 4,095 cycles
of the bench's power window. Every register output toggled equally often in
both runs, so the delays changed no cycle's value. Cells are grouped by the
unit in their name, and buffers that the layout added by the unit of what they
drive. Inside the lanes each cell is counted with the stage register that it
feeds, found by tracing back from each register's data input.

Command::

  scripts/glitch_power --netlist build/kvq/final/final.v --spef build/kvq/final/final.spef

Lines from its report::

  window 1197 to 5197 ns (4000 cycles of 1 ns), inputs delayed by the mean clock arrival clk 220.0 ps, cfg_clk 221.1 ps on 219 port wires, 2124 arcs with COND entries only averaged
  power zero: total 45.755 mW, macros 25.425 mW, 97.9% of pins annotated
  power timed: total 47.708 mW, macros 25.431 mW, 97.9% of pins annotated
  GLITCH PASS extra=1.947mW (9.6% of zero-delay cell power)

The simulator matched all 52,279 cells of the SDF, applied all 127,628 cell
paths and 166,453 of 167,084 wire delays.

Result
------

With delays the cells toggle 24% more and draw 1.95 mW more, 9.6% above the
20.33 mW of the run without delays. The zero-delay figure is within 1.2% of the
20.57 mW that the power check gives for layout 4. About half of the extra
power is the switching of the nets (0.94 mW), and the rest is the cells'
internal power on the extra transitions. The lanes give 1.24 mW of it, with
42% more toggles against 12% in the rest of the block. In the lanes the
subtract's first half, whose alignment shifter is fed straight from the input
register, gains most (77% more toggles, 0.59 mW). The two multiply stages
together add 0.46 mW.

.. list-table:: Toggles and standard-cell power over the window, typical corner
   :header-rows: 1

   * - unit
     - cells
     - toggles without delays
     - toggles with delays
     - more toggles
     - mW without delays
     - mW with delays
     - mW more
   * - lanes, input register
     - 998
     - 1,140,894
     - 1,245,343
     - 9.2%
     - 1.004
     - 1.047
     - 0.043
   * - lanes, subtract, first half
     - 3,381
     - 3,395,049
     - 5,999,174
     - 76.7%
     - 1.409
     - 1.994
     - 0.585
   * - lanes, subtract, second half
     - 2,537
     - 1,885,042
     - 2,217,060
     - 17.6%
     - 1.041
     - 1.114
     - 0.073
   * - lanes, multiply, first half
     - 3,928
     - 5,019,708
     - 7,075,358
     - 41.0%
     - 1.872
     - 2.240
     - 0.368
   * - lanes, multiply, second half
     - 1,761
     - 1,979,594
     - 2,433,082
     - 22.9%
     - 0.795
     - 0.889
     - 0.095
   * - lanes, round and clamp
     - 566
     - 757,182
     - 1,155,502
     - 52.6%
     - 0.198
     - 0.268
     - 0.070
   * - lanes, valid chain and other
     - 429
     - 103,590
     - 103,590
     - 0.0%
     - 0.063
     - 0.065
     - 0.002
   * - lanes, all
     - 13,600
     - 14,281,059
     - 20,229,109
     - 41.6%
     - 6.382
     - 7.617
     - 1.235
   * - clock tree and gates
     - 1,120
     - 3,470,242
     - 3,470,044
     - 0.0%
     - 3.638
     - 3.642
     - 0.003
   * - statistics (u_stats)
     - 11,054
     - 5,688,759
     - 7,100,098
     - 24.8%
     - 2.806
     - 3.182
     - 0.376
   * - window (u_window)
     - 11,836
     - 6,969,619
     - 7,766,163
     - 11.4%
     - 4.387
     - 4.622
     - 0.235
   * - flush outside the lanes, ingest, page writer, registers, port buffers
     - 14,675
     - 4,491,740
     - 4,763,424
     - 6.0%
     - 3.118
     - 3.215
     - 0.097
   * - all cells
     - 52,285
     - 34,901,419
     - 43,328,838
     - 24.1%
     - 20.330
     - 22.278
     - 1.947

The nine SRAM macros are left out of the table. Their power (25.4 mW in both
runs) rests on the typical-only views and is an estimate.

Caveats
-------

The figures are for the typical corner only and for layout 4, whose RTL is
older than the worktree's. Path delays in the simulation are inertial, so a
pulse shorter than a cell's delay does not pass it. Real cells pass part of
such pulses, which the timer would count as full transitions, so the extra
power may be somewhat under- or overstated. State-dependent delays were
replaced by one value per arc, and the delays are the SDF's max values, taken
with the slews of the late analysis. The idle and attention-only runs were not
simulated with delays, so their glitch power is not known and the ratios with
glitches were not measured. Dividing the check's idle and attention-only
figures by the full load with glitches would give 11.2% and 20.6%, but that
leaves out whatever those loads glitch themselves. The stages were found by
tracing from the lane registers, so logic shared by two stages counts with the
first one traced.

Proposed text for the specification
-----------------------------------

A simulation of layout 4 with its routed delays at the typical corner puts
glitch power at full load at 1.95 mW, 9.6% above the 20.3 mW of standard-cell
power without delays. The lanes give 1.24 mW of it. The two multiply stages
give 0.46 mW, 2.1% of full-load cell power with glitches, and the first
subtract stage 0.59 mW. We do not balance arrival times at the lane
multipliers. Even removing all their glitches would save less than 0.5 mW, and
the delay cells that balancing adds would cost area, leakage and slack on
paths that close at 1 GHz at the slow corner. Glitches raise full-load power,
so they do not hurt the idle and attention-only ratios. The larger share, in
the alignment of the first subtract stage, is where any later effort on
glitch power should start.
