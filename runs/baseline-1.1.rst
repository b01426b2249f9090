Baseline of release 1.1
=======================

Release 1.2 is judged against this table, like against like. Every figure was
taken on release 1.1's final layout, built from its commit b791fce (release
1.0's layout 6 with ECO 1), with the project's scripts as corrected for
release 1.2: the power script counts the SRAM read-data pins and the nets
they drive, and in the power runs the SRAM models hold their read data
between reads (``+sram_hold_read``). How each part was run, with its commands
and the figures of the scripts before the correction, is in the run records
"Power baseline of release 1.1" and "Baseline 1.1: hold repair by stage and
cause, and the drift of hold slack".

Power is at the typical corner over each bench run's steady window, with
zero-delay activity. Figures that rest on the SRAMs' typical-only views are
estimates.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
   * - full-load standard-cell power
     - 20.697 mW
   * - SRAM read-data nets at full load, apart from the cells (estimate)
     - 0.599 mW
   * - attention-only standard-cell power
     - 4.701 mW (22.7% of full load)
   * - idle standard-cell power
     - 2.509 mW (12.1% of full load)
   * - glitch power at full load, delay-annotated run
     - 1.956 mW above 20.464 mW without delays (9.6%)
   * - leakage at the slow corner, standard cells
     - 0.3895 mW (SRAMs 1.160 mW from typical views, estimate)
   * - clock power at full load (the report's clock group)
     - 3.651 mW
   * - clock tree cells
     - 1,084: 873 buffers and 211 clock gates
   * - standard-cell area, the utilization script's count without taps
     - 8,848.06 um2 (50,862 cells)
   * - standard-cell area, sign-off's ``cell_area_um2``
     - 8,848.1 um2
   * - hold-repair cells, clock-tree stage
     - 1,863 (scan input 1,250, port 343, ``cfg_clk`` register 16, ``clk``
       register 254)
   * - hold-repair cells, last stage
     - 1,156 (scan input 1,060, port 33, ``cfg_clk`` register 9, ``clk``
       register 54), and 638 cells resized
   * - hold-repair cells, all
     - 3,019, 207.9 um2
   * - worst hold slack, fast corner: clock-tree stage (estimate), routed
       before the last stage, final (timing step, equal to sign-off)
     - +9.99, -12.73, +8.96 ps

The hold slack of each endpoint at each stage against sign-off's is tabled in
the hold record, section Slack at each stage. At the clock-tree stage the
wires were estimated from the kit's layer values; for the endpoints under
20 ps there, routing moved the slack by -6.24 ps or less for 99% of them,
mostly through the clock nets' estimated parasitics. The last stage found one
endpoint below zero and 12 below its 5 ps margin, and padded every endpoint
that met its margin narrowly, which put in 1,156 of its buffers.
