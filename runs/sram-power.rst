SRAM power in sign-off, release 1.0
===================================

Sign-off's power check of release 1.0 reports 68.3 mW for the nine SRAMs over
the full-load window, while our power script gives 25.4 mW from their Liberty
views and the requirements state 42 mW. This record accounts for the 68.3 mW,
so that the figures we hand on count the SRAMs once.

What was read
-------------

Both figures come from the release 1.0 build (``make release`` on commit
4416e79, in a build folder of its own), over the same window of
the ``workload`` bench run, 1197 to 5292 ns (4,095 cycles at 1 GHz), at the
typical corner. The standard cells are read with their TT views, and the
fakerams with their only views, at 0.7 V and 25 C.

- Sign-off's power folder: its script, which writes each leaf instance's
  internal, switching and leakage power to ``instances.tsv``, the log, and the
  three fakeram Liberty files it reads. These equal the kit's files but for
  one line. The arc from ``clk`` to ``rd_out`` is ``combinational`` there
  instead of ``rising_edge``.
- Sign-off's activity file, which sets density and duty on every pin, the
  SRAMs' ``rd_out`` pins included, from its own simulation of the window.
- Sign-off's IR script for VDD, whose list of instance powers sums to
  89.019 mW. Each SRAM carries there its ``instances.tsv`` power plus its
  stated power (``power.macro_mw`` in the limits file: 6, 4 and 3 mW).
- Our power script's full-load run in the same build (``checks/power``). To
  get a figure for each SRAM, we repeated its timer step with the same inputs
  (typical views, hand-off netlist and SPEF, the window's trace) and wrote
  each instance's power and the capacitance and activity of every SRAM output
  net. The totals equal the script's to the last digit.

Per SRAM
--------

Power in mW. Internal and leakage power agree to 0.0001 mW on every macro.
Switching is the power of the nets that the SRAM drives, which the timer books
to the driver, so it is the ``rd_out`` nets'.

.. list-table::
   :header-rows: 1

   * - SRAM
     - master
     - internal
     - switching, script
     - switching, sign-off
     - leakage
     - stated
     - sign-off's figure
   * - ``u_window.u_k0``
     - 256x256
     - 2.6988
     - 0
     - 0.1106
     - 0.1289
     - 6
     - 8.9382
   * - ``u_window.u_k1``
     - 256x256
     - 2.6989
     - 0
     - 0.2006
     - 0.1289
     - 6
     - 9.0284
   * - ``u_window.u_v0``
     - 256x256
     - 2.6988
     - 0
     - 0.0530
     - 0.1289
     - 6
     - 8.8807
   * - ``u_window.u_v1``
     - 256x256
     - 2.6988
     - 0
     - 0.0452
     - 0.1289
     - 6
     - 8.8729
   * - ``u_page_writer`` staging 0
     - 256x128
     - 2.6965
     - 0
     - 0.0162
     - 0.1289
     - 4
     - 6.8416
   * - staging 1
     - 256x128
     - 2.6965
     - 0
     - 0.0039
     - 0.1289
     - 4
     - 6.8293
   * - staging 2
     - 256x128
     - 2.6921
     - 0
     - 0.0079
     - 0.1289
     - 4
     - 6.8288
   * - ``u_stats.u_s0``
     - 64x256
     - 2.6920
     - 0
     - 0.2477
     - 0.1289
     - 3
     - 6.0686
   * - ``u_stats.u_s1``
     - 64x256
     - 2.6920
     - 0
     - 0.2040
     - 0.1289
     - 3
     - 6.0249

Internal power is nearly all the clock pin's, 1.345 pJ on each edge in every
view, so 2.69 mW at 1 GHz whatever the size. Every view gives the same
leakage, 128.9 uW.

The sum
-------

.. list-table::
   :header-rows: 1

   * - mW
     - power script
     - sign-off
     - sign-off less script
   * - internal
     - 24.2645
     - 24.2642
     - -0.0003
   * - switching on the ``rd_out`` nets
     - 0
     - 0.8892
     - +0.8892
   * - leakage
     - 1.1601
     - 1.1601
     - 0
   * - Liberty power of the SRAMs
     - 25.4246
     - 26.3134
     - +0.8888
   * - stated power, added by sign-off
     -
     - 42.0000
     - +42.0000
   * - SRAMs
     - 25.4246
     - 68.3134
     - +42.8888

The 0.9 mW left over is the switching of the 1,920 read-data nets, 0.8892 mW,
less 0.0003 mW of internal power on the SRAMs' inputs, whose activity the two
simulations count slightly differently. As a check, half the capacitance of
each ``rd_out`` net in the hand-off SPEF (13.35 pF for the 1,920 nets) times
0.7 V squared times sign-off's density on its pin sums to 0.8892 mW.

Our script gives these nets nothing because the timer never applies the
trace's activity to ``rd_out``. The timer spreads activity from the inputs
along the timing graph and does not cross clock-to-output arcs. The only arc
into ``rd_out`` is such an arc (``rising_edge``), and the fakeram has no
register model for the timer to seed it from. The pins therefore stay
``unknown`` with zero density, and so do the 2,952 standard-cell inputs that
they drive, on 1,922 cells. Sign-off's copy of the views makes that arc
combinational, so its activity on ``rd_out`` is used.

Standard cells differ by 0.093 mW (20.706 mW in sign-off, 20.613 mW in the
script). The cells with an input on an ``rd_out`` net give +0.250 mW, since
those inputs carry activity only in sign-off, and the rest give -0.157 mW,
which we did not trace further. The two runs count activity from different
simulations of the same window.

Conclusion
----------

Sign-off's 68.3 mW is the SRAMs' Liberty power, read-data nets included, plus
their stated power, so its 89.0 mW total counts the SRAMs' own power twice.
Its IR check runs at exactly those instance powers, so the drops of 0.60% on
VDD and 0.66% on VSS are conservative, and we keep them as the block's IR
figure.

For a full-load figure that counts the SRAMs once, we take sign-off's total
and remove the SRAMs' Liberty internal and leakage power (24.26 + 1.16 mW).
The stated 42 mW stands for the SRAMs' own power, as in the specification's
section Power grid, and the read-data nets stay in.

.. list-table::
   :header-rows: 1

   * - part, full-load window, typical corner
     - mW
   * - standard cells (sign-off's ``instances.tsv``)
     - 20.71
   * - switching on the SRAMs' read-data nets
     - 0.89
   * - SRAMs at their stated power (estimate)
     - 42.00
   * - block, estimate
     - 63.6

Glitches are not in it (1.95 mW more on layout 4, run record "Glitch power at
full load, layout 4"). The script's standard cells and the stated SRAM power
alone give 62.6 mW, which leaves out the read-data nets and the inputs that
they drive.

Not done
--------

- The power script still gives ``rd_out`` no activity. A fix would need the
  clock-to-output arc crossed, as sign-off does, or the activity set on those
  pins after the timer's own propagation. The SRAM model drives ``rd_out``
  unknown after a cycle without access, and the timer counts each change to
  or from an unknown value in our trace as half a transition, so with our
  trace the same nets come to 1.25 mW instead of 0.89 mW.
- The remaining -0.157 mW in the standard cells was not traced to its cells.
- The stated figures are given at 1 GHz for no particular load or corner, and
  the SRAMs' views are typical-only, so every SRAM figure here is an estimate.
