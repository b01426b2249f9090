Power baseline of release 1.1
=============================

Release 1.2 is a new layout of the same function, and it should recover power
and area mostly from hold repair. This record gives the power figures of release
1.1 that it will be compared with, on release 1.1's final layout (layout 6 with
ECO 1, built from commit b791fce in a build folder of its own, ``B`` below). Before taking
them we corrected the power script, which gave the SRAMs' read-data pins and
the cell inputs on their nets no activity. The figures of the script before
the correction are given beside the new ones.

The inputs were the hand-off netlist and parasitics of that build
(``eco1/views/kvq.v`` and ``eco1/views/kvq.spef``) and, for the glitch
estimate, its final DEF (``eco1/final/kvq.def``). The bench and package are
release 1.1's, which equal those in ``rtl/`` and ``tb/``.

The read-data pins in the power report
--------------------------------------

The trace of a bench run holds the read data. The simulator writes each input
of a cell as a one-bit variable with the code of the net on it, and each SRAM's
``rd_out`` as one 128- or 256-bit vector in the SRAM's scope. The timer's
annotation report counts all 220,955 pins as annotated, the 1,920 read-data
pins and the 2,952 cell inputs on their nets among them.

The power report uses a pin's trace activity only where its activity
propagation reaches that pin, and the propagation starts at the roots of the
timing graph and does not cross clock-to-output arcs. A flop gets past this
through its register model, since its outputs are seeded once one of its inputs
has been reached. The SRAM views have a clock-to-output arc into ``rd_out`` and
no register model, so neither the read-data pins nor the inputs that they drive
are ever reached, and the report gives them unknown activity of zero density.
In a timer session on the old script's full-load window we counted where each
pin's activity came from:

.. list-table::
   :header-rows: 1

   * - pins of the routed netlist, full-load window
     - old script, own-check trace
     - corrected script, baseline run
   * - activity from the trace
     - 213,942
     - 218,814
   * - activity of the clock (clock network pins)
     - 1,285
     - 1,285
   * - unknown, SRAM read-data pins
     - 1,920
     - 0
   * - unknown, cell inputs on the read-data nets
     - 2,952
     - 0

The run record "SRAM power in sign-off, release 1.0" names the arc rightly, but
the pins are annotated from the trace. The report never reads that activity.
Disabling the arc with ``set_disable_timing`` changed nothing in a trial,
because the roots of the graph do not depend on the constraints.

Four changes make the power runs count these pins:

- The power runs read copies of the SRAM views without the clock-to-output
  timing group of ``rd_out``, written in the run's work folder
  (``design_data.power_liberty_files``). The read-data pins are then roots and
  take the trace's activity, and the inputs on their nets are reached. The
  pins' slew is zero without the arc. Setting 9 ps on all 1,920 of them
  (``set_assigned_transition``) changed the report's total by 0.0006 mW in a
  300 ns cut of the full-load trace, so we leave it at zero.
- The trace that the timer reads declares each read-data bit as a one-bit
  variable with the code of its net, and drops the vector
  (``scripts/sram_trace.py``). On the vector the timer counts a change to or
  from an unknown as a whole transition, against half on a one-bit variable.
  In the same 300 ns cut ``rd_out[0]`` of ``u_window.u_k0.u_macro`` came to
  8.0e7 transitions a second from the vector and 4.0e7 from its net.
- The SRAM models hold their read data between reads, as the macros do, when
  the simulator is given ``+sram_hold_read``. Only the power script and the
  glitch estimate give it, so the bench and sign-off still see unknown read
  data after a cycle without access. The unknowns add false toggles (design
  review finding PR4).
- Each power run counts the origin of every pin's activity. A run fails when
  an SRAM output or a cell input on its net takes no activity from the trace,
  when the two differ, or when fewer than 95% of the pins outside the clock
  network take the trace's activity. The annotation report, which the old
  script read for this share, counts every pin that the trace names.

The timer books the switching of the read-data nets to the SRAMs, so the script
now gives it in a row of its own, and the standard-cell figure (total less the
SRAMs) gains only the internal power of the inputs on those nets. The verdict
still rests on the standard cells, and the shares with the read-data nets are
printed for information. The glitch estimate reads the same view copies, gives
the read-data pins the activity of their nets, and runs the SRAM models with
held data.

The runs
--------

All runs were made on commit f837d91 (the scripts of commit cc5f196), one after
another, each with four threads at most, writing to ``build/baseline``. The old
script is that of commit 2bfe81b, the same as at b791fce, run from an export of
that commit. ``N`` stands for ``B/eco1/views``::

   scripts/power --netlist N/kvq.v --spef N/kvq.spef --simulate --work build/baseline/power
   scripts/leakage --netlist N/kvq.v --corners TT SS --work build/baseline/leakage
   scripts/glitch_power --build B/eco1 --threads 2 --work build/baseline/glitch

The power run took 5 minutes 50 seconds, the leakage run 86 seconds and the
glitch run 9 minutes. For the table of the correction the corrected script
also ran on the traces of release 1.1's own checks (``eco1/checks/power``, with
unknown read data), and the old script on the new traces, both given with
``--full``, ``--partial``, ``--idle`` and the bench's windows (``--windows``).
Lines from the corrected full-load run::

   full         20.697 mW cells,  0.599 mW SRAM read nets,   25.425 mW macros, 100.0% of pins annotated, 1197 to 5292 ns of .../power/full/activity.vcd
            clock group 3.651 mW over 1084 cells: 211 clock gates, 873 buffers, 0 inverters, 0 other
            SRAM outputs: 1920 given their nets' changes, 0 found none in the trace
            activity by origin: pins clock 1285, vcd 218814; outputs vcd 1920; loads vcd 2952
   CHECK power PASS idle=12.1%,partial=22.7% idle<=15%,partial<=45%

The correction, before and after
--------------------------------

Standard-cell power and read-data net switching in mW at the typical corner,
over each bench run's window. The first row is the old script on the old
traces, which reproduced release 1.1's own-check figures to the last digit.

.. list-table::
   :header-rows: 1

   * - script, trace of the read data
     - full, cells
     - full, read-data nets
     - attention-only, cells
     - attention-only, read-data nets
     - idle, cells
     - idle share
     - attention-only share
   * - old, unknown between reads
     - 20.631
     - not counted
     - 4.661
     - not counted
     - 2.509
     - 12.2%
     - 22.6%
   * - old, held between reads
     - 20.531
     - not counted
     - 4.662
     - not counted
     - 2.509
     - 12.2%
     - 22.7%
   * - corrected, unknown between reads
     - 20.867
     - 0.848
     - 4.728
     - 0.169
     - 2.509
     - 12.0%
     - 22.7%
   * - corrected, held between reads (the baseline)
     - 20.697
     - 0.599
     - 4.701
     - 0.078
     - 2.509
     - 12.1%
     - 22.7%

On the same traces the correction adds 0.166 mW of cells at full load with
held read data and 0.236 mW with unknown read data, nearly all of it internal
power, and 0.599 or 0.848 mW of read-data nets. Sign-off's power check gave the
read-data nets 0.889 mW on release 1.0 from its own simulation. In a timer
session with the corrected views but the vectors left in, the old full-load
trace gave 1.255 mW, the 1.25 mW of PR4. Holding the read data takes 0.10 mW
off the cells at full load under the old script. We take it to be unknowns that
spread from the read data into the logic, which was not traced. At idle the
SRAMs are not read, and nothing changes.

With held read data the vectors still give 0.621 mW in the same kind of
session, against the nets' 0.599 mW, so some unknown read data remains in the
full-load window. The models still return unknown data for a word that was
never written. Which reads do so was not traced.

Baseline figures
----------------

Standard cells
~~~~~~~~~~~~~~

Power in mW at the typical corner (TT, 0.7 V, 25 C), from ``figures.txt`` of
the corrected power run. The SRAM rows rest on the typical-only SRAM views and
are estimates.

.. list-table::
   :header-rows: 1

   * - load, window
     - part
     - internal
     - switching
     - leakage
     - total
   * - full, 1197 to 5292 ns
     - standard cells
     - 11.886
     - 8.757
     - 0.054
     - 20.697
   * - full
     - SRAM read-data nets
     -
     - 0.599
     -
     - 0.599
   * - full
     - SRAMs, Liberty (estimate)
     - 24.264
     -
     - 1.160
     - 25.425
   * - attention-only, 2780 to 6580 ns
     - standard cells
     - 2.515
     - 2.110
     - 0.075
     - 4.701
   * - attention-only
     - SRAM read-data nets
     -
     - 0.078
     -
     - 0.078
   * - attention-only
     - SRAMs, Liberty (estimate)
     - 24.223
     -
     - 1.160
     - 25.383
   * - idle, 19 to 3019 ns
     - standard cells
     - 1.490
     - 0.970
     - 0.050
     - 2.509
   * - idle
     - SRAM read-data nets
     -
     - 0.000
     -
     - 0.000
   * - idle
     - SRAMs, Liberty (estimate)
     - 24.210
     -
     - 1.160
     - 25.370

Idle draws 12.1% and attention-only 22.7% of full load in standard cells,
against limits of 15% and 45%. With the read-data nets the shares are 11.8%
and 22.4% of 21.296 mW. Over each whole bench run, reset and drain included,
the cells draw 16.262, 6.391 and 2.516 mW. The SRAMs' stated power is 42 mW
at 1 GHz for any load (estimate).

Glitch power
~~~~~~~~~~~~

The glitch estimate ran as in the run record "Glitch power at full load, layout
6", over 4,000 cycles of the full-load window, with the corrected scripts and
with the old ones. In mW at the typical corner:

.. list-table::
   :header-rows: 1

   * - script
     - cells without delays
     - cells with delays
     - glitch power
     - share of the cells without delays
   * - old
     - 20.185
     - 22.096
     - 1.911
     - 9.5%
   * - corrected (the baseline)
     - 20.464
     - 22.420
     - 1.956
     - 9.6%

The correction adds 0.279 mW to the cells without delays (u_stats 0.131,
u_window 0.070, u_flush 0.068, u_page_writer 0.009) and 0.045 mW to the glitch
power. Nearly all of the latter is in u_stats (0.350 to 0.394 mW), whose logic
after the statistics SRAMs now takes their read data. The lanes' figures did
not change. The SRAMs, which stay out of the cells' figures, now carry their
read-data nets, 26.003 mW without delays against 25.425 mW before. Both whole
bench runs passed, and every register output toggled equally often with and
without delays. In the corrected runs 1,991 pins, whose nets the simulator's
activity file does not list, take propagated activity, and 99.1% of the pins
outside the clock network take the file's.

Leakage at the slow corner
~~~~~~~~~~~~~~~~~~~~~~~~~~

Without activity, as in the run record "Leakage at the typical and the slow
corner, release 1.0", in mW:

.. list-table::
   :header-rows: 1

   * - leakage, mW
     - typical (TT, 0.7 V, 25 C)
     - slow (SS, 0.63 V, 100 C)
   * - standard cells (50,862)
     - 0.0508
     - 0.3895
   * - SRAMs, from their typical views (estimate)
     - 1.1601
     - 1.1601

Release 1.0 gave 0.3893 mW at the slow corner. The SRAMs' slow-corner figure is
that of their only views, at 0.7 V and 25 C, and is likely low.

Clock power and the clock tree
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The report's clock group holds the cells whose every output is on a clock
network: the clock tree's buffers and the clock gates. Their internal power,
the switching of the nets that they drive (the clock pins of the flops and
SRAMs included, as load) and their leakage make the group's figure. The
internal power of the flops' own clock pins is booked to the flops, in the
sequential group. The group is the same in the old and the corrected script.

.. list-table::
   :header-rows: 1

   * - clock group, mW, typical corner
     - internal
     - switching
     - leakage
     - total
   * - full load
     - 1.206
     - 2.437
     - 0.007
     - 3.651
   * - attention-only
     - 0.602
     - 1.136
     - 0.008
     - 1.745
   * - idle
     - 0.537
     - 0.970
     - 0.008
     - 1.515

In a separate timer session the instance powers of these 1,084 cells summed to
the group's full-load figure within 0.0001 mW. Sign-off's ``clock_power_mw``
of release 1.1 is 3.669 mW, from its own simulation.

.. list-table::
   :header-rows: 1

   * - cells of the clock group, final layout
     - count
   * - buffers (BUFx4f 524, BUFx6f 256, BUFx12f 71, BUFx16f 14, BUFx8 8)
     - 873
   * - clock gates (ICGx4)
     - 211
   * - inverters
     - 0
   * - all
     - 1,084

Of the buffers, 855 are LVT, 9 SLVT and 9 RVT. The clock gates are 96 LVT, 103
SLVT and 12 RVT.

Standard-cell area
~~~~~~~~~~~~~~~~~~

``scripts/utilization`` on the final DEF gives 9,023.5 um2 for 56,877
standard cells, well taps included, and 18,497.6 um2 for the nine SRAMs, at
53.0% utilization. Without the 6,015 well taps (175.4 um2, summed from the DEF
and the kit's LEF) the 50,862 cells take 8,848.06 um2, which is sign-off's
``cell_area_um2`` of release 1.1 (8,848.1 um2, in
``B/signoff/kvq-eco1/report.json``).
``scripts/count_cells.py`` counts 50,871 cells and macros in the netlist, of
them 6,539 buffers, 10,373 inverters, 13,936 scan flops and 211 clock gates.

Bad inputs
----------

``scripts/test_power.py`` runs the script on one SRAM with four flops on its
read data (``tests/cases/power_sram``, netlist written by its
``make_netlist.py``). The good run must give all 256 read-data pins and the
four flop inputs the trace's activity, and the idle run no read-data
switching. Two bad inputs must fail with exit status 1: the same traces without
the read data, and the traces read under another scope::

   error: full: 256 of 256 SRAM output pins take no activity from the trace
   error: full: 0.0% of pins annotated, fewer than 95%

Each of three faults put into the script failed a test of the good run. With the kit's
SRAM views the 256 read-data pins and the four inputs took no activity, without
``+sram_hold_read`` the attention-only trace held 167 unknown read values
instead of at most one, and with the vectors left in the trace the four loaded
read-data pins toggled otherwise than the flop inputs on their nets. The 17
existing tests of ``python3 -m pytest -q scripts`` and the 9 new ones passed.
Sign-off's lock and bench checks passed with the changed SRAM models
(``signoff run signoff/kvq.toml --only lock,bench``, 15 of 15 bench items).

Not run
-------

- Only the typical corner's dynamic power was run. Every SRAM figure rests on
  the typical-only views and is an estimate.
- Sign-off's power check was not run. It keeps its own copy of the SRAM views
  and its own activity, which gave the read-data nets 0.889 mW on release 1.0.
- The zero slew at the read-data pins was checked only against 9 ps, in one
  300 ns cut.
- The glitch estimate covers the full-load run only, as before.
- The timer sessions that counted the origins of the old run, tried
  ``set_disable_timing``, set the 9 ps slew, compared vectors and nets and
  summed the clock group's instances were one-off sessions outside the scripts.
- The power run now writes a copy of each trace for the timer, 0.7 GB more for
  the three loads of the block.
