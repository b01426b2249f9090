Glitch power at full load, layout 6
===================================

We repeated the glitch estimate of layout 4 (run record "Glitch power at full
load, layout 4") on layout 6, the layout of release 1.0, with the same method.
The routed netlist was simulated twice over the same window of the full-load
bench run (``+test=workload``), once without delays and once with the routed
delays of the typical corner, and both activity files were given to the
timer's power report. The inputs were the build of the ``make release`` run of
commit 4416e79 (run record "Release 1.0"), with the script of commit e5dafbe,
whose RTL and bench are release 1.0's.

The script now takes the build folder and reads the netlist and SPEF in its
``views/`` and the DEF in its ``final/``. Before simulating it checks that the
DEF places exactly the cells that the netlist lists and that the SPEF gives
parasitics to every driver with a load, so a netlist, layout and parasitics of
different runs are refused. The whole run took 6 minutes 34 seconds with two
simulations of two threads side by side.

Command, with ``build/kvq`` standing for the build folder of that release
run, which ``make release`` leaves in its checkout::

  scripts/glitch_power --build build/kvq --threads 2

Lines from its report::

  layout .../kvq/final/kvq.def: its 50762 cells and macros match the netlist; every loaded driver has parasitics (52 drive no load)
  window 1197 to 5197 ns (4000 cycles of 1 ns), inputs delayed by the mean clock arrival clk 216.1 ps, cfg_clk 217.2 ps on 219 port wires, 2074 arcs with COND entries only averaged
  power zero: total 45.592 mW, macros 25.425 mW, 97.8% of pins annotated
  power timed: total 47.508 mW, macros 25.430 mW, 97.8% of pins annotated
  extra by kind: internal 1.004 mW, switching 0.907 mW, leakage -0.000 mW
  GLITCH PASS extra=1.911mW (9.5% of zero-delay cell power)

Both whole bench runs passed, and every register output toggled equally often
with and without delays. The 52 drivers without parasitics are unused carry
outputs of full adders and the four unused ``s_axil_wstrb`` inputs, whose nets
have no load.

Result
------

With delays the cells toggle 23.2% more and draw 1.91 mW more, 9.5% above the
20.17 mW of the run without delays. Of that, 1.00 mW is the cells' internal
power and 0.91 mW the switching of the nets. The zero-delay figure is 2.2%
below the 20.61 mW that the power check gives for layout 6. The lanes give
1.24 mW, with 39% more toggles against 11% in the rest of the block. The
subtract's first half gains most (0.58 mW), and the two multiply stages
together add 0.48 mW, 2.2% of full-load cell power with glitches. The figures
are within 0.04 mW of layout 4's, unit by unit.

.. list-table:: Glitch power by unit, typical corner, 4,000 cycles of the full-load window
   :header-rows: 1

   * - unit
     - cells, layout 6
     - more toggles, layout 4
     - more toggles, layout 6
     - mW more, layout 4
     - mW more, layout 6
   * - lanes, input register
     - 980
     - 9.2%
     - 6.8%
     - 0.043
     - 0.026
   * - lanes, subtract, first half
     - 3,386
     - 76.7%
     - 71.2%
     - 0.585
     - 0.580
   * - lanes, subtract, second half
     - 2,519
     - 17.6%
     - 15.9%
     - 0.073
     - 0.069
   * - lanes, multiply, first half
     - 4,372
     - 41.0%
     - 37.5%
     - 0.368
     - 0.373
   * - lanes, multiply, second half
     - 1,759
     - 22.9%
     - 24.9%
     - 0.095
     - 0.110
   * - lanes, round and clamp
     - 576
     - 52.6%
     - 48.9%
     - 0.070
     - 0.069
   * - lanes, valid chain and other
     - 356
     - 0.0%
     - 15.2%
     - 0.002
     - 0.009
   * - lanes, all
     - 13,948
     - 41.6%
     - 39.1%
     - 1.235
     - 1.236
   * - clock tree and gates
     - 1,074
     - 0.0%
     - 0.0%
     - 0.003
     - 0.004
   * - statistics (u_stats)
     - 10,774
     - 24.8%
     - 22.9%
     - 0.376
     - 0.350
   * - window (u_window)
     - 11,442
     - 11.4%
     - 10.6%
     - 0.235
     - 0.257
   * - flush outside the lanes, ingest, page writer, registers, port buffers
     - 13,515
     - 6.0%
     - 6.6%
     - 0.097
     - 0.065
   * - all cells
     - 50,753
     - 24.1%
     - 23.2%
     - 1.947
     - 1.911

Without delays the cells draw 20.330 mW on layout 4 and 20.167 mW on layout 6,
and with delays 22.278 and 22.078 mW. The nine SRAM macros are left out of the
table. Their power (25.43 mW in both runs) rests on the typical-only views and
is an estimate.

The lanes' valid chain is new. Its toggles rise from 108 to 4,100, where layout
4 had none more. One net does it: the NAND gate in ``u_flush`` that feeds the
input-valid flops of all eight lanes and the enables of their input clock
gates, through two inverters and an AND gate that the layout inserted
(``rebuffer5578``, ``rebuffer5579``, ``remap5840``), pulses once a cycle with
delays. It costs 0.006 mW, and no register took another value for it.

Bad inputs
----------

Layout 4's DEF and then its SPEF, each given with layout 6's netlist, were
refused before any simulation::

  error: netlist and layout .../l4-build/kvq/final/kvq.def differ: 6474 instances not placed, 8006 placed but not in the netlist, 22561 of another cell, first _2479_
  error: parasitics .../l4-build/kvq/final/final.spef do not match the netlist: 264394 names not in it, 3211 loaded drivers without parasitics, 47966 partly annotated, first instance _2227_:A

``scripts/test_glitch_power.py`` gives the same two faults on the small case in
``tests/cases/glitch_bad``. A run with a 60 s limit per tool run ended with
``GLITCH FAIL not done`` when the delayed bench run was cut off.

Not run
-------

Only the typical corner and the full-load run were simulated. The idle and
attention-only runs were not simulated with delays, so their glitch power and
the ratios with glitches are not known. The caveats of layout 4's record on
inertial delays, averaged state-dependent arcs and the late slews hold here
too. The checks that refuse a window run with an error message or with
activity shorter than the window were not seen to fail, since no bad input
for them was made. ECO 1's layout has no build yet and was not run.
