Power figures for the hand-off, on layout 4
===========================================

The hand-off wants the block's power at idle, at partial load (attention reads
only) and at full load, with the standard cells and the SRAMs apart. These
figures come from the routed layout 4, built by the flow of commit d89b816,
and will be made again on the final layout.

The views were made again from that layout's DEF with ``make views`` on commit
9e87892, which gave the routed netlist and its parasitics. Then

::

   scripts/power --netlist build/kvq/views/kvq.v --spef build/kvq/views/kvq.spef --simulate --work build/checks/power

ran on commit f4c5a90 with four threads. It ran the bench's ``workload``,
``attn_only`` and ``idle`` runs on the netlist, then the timer's power report
at the typical corner over the window that each run prints. It took 4 minutes
55 seconds and wrote the table below to ``build/checks/power/figures.txt``.

Results
-------

Power in mW at the typical corner (TT). The SRAM rows are estimates, since the
SRAMs' Liberty views are typical-only.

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
     - 11.773
     - 8.766
     - 0.035
     - 20.574
   * - full
     - SRAMs, Liberty (estimate)
     - 24.264
     - 0.000
     - 1.160
     - 25.425
   * - partial, 2576 to 6376 ns
     - standard cells
     - 2.505
     - 2.050
     - 0.044
     - 4.599
   * - partial
     - SRAMs, Liberty (estimate)
     - 24.223
     - 0.000
     - 1.160
     - 25.383
   * - idle, 19 to 3019 ns
     - standard cells
     - 1.507
     - 0.962
     - 0.033
     - 2.503
   * - idle
     - SRAMs, Liberty (estimate)
     - 24.210
     - 0.000
     - 1.160
     - 25.370

The stated power of the SRAMs at 1 GHz is 42 mW (four 256x256 macros at 6 mW,
three 256x128 at 4 mW and two 64x256 at 3 mW), also an estimate. It is one
figure for any load, against 25.4 mW from their Liberty views.

The full-load window of the power report reads::

   Group                    Internal    Switching      Leakage        Total
   Sequential           7.976492e-03 1.019480e-03 6.200395e-06 9.002173e-03  19.6%
   Combinational        2.542290e-03 5.292430e-03 2.214728e-05 7.856867e-03  17.1%
   Clock                1.254416e-03 2.454616e-03 6.424656e-06 3.715457e-03   8.1%
   Macro                2.426446e-02 0.000000e+00 1.160100e-03 2.542456e-02  55.3%
   Total                3.603762e-02 8.766385e-03 1.194915e-03 4.599892e-02 100.0%

The check's own verdict was ``CHECK power PASS idle=12.2%,partial=22.4%``, and
the standard cells' totals equal those of the own checks on layout 4.

.. list-table::
   :header-rows: 1

   * - standard cells, mW
     - own checks, layout 4
     - this run
   * - full
     - 20.57
     - 20.574
   * - partial
     - 4.60
     - 4.599
   * - idle
     - 2.50
     - 2.503

What the figures leave out
--------------------------

- The SRAMs' read-data pins carry no activity in the power report, which gives
  their activity as unknown. The SRAMs' read power on those pins, and the
  switching of the nets they drive, are therefore not counted. Most of the
  SRAMs' Liberty figure is the energy of their clock pins, which is why it
  hardly changes with the load. A separate report of one 256x256 macro
  (``u_window.u_k0``) over the full-load window gave 2.70 mW of internal
  power, what its clock pin's energy of 1.345 pJ a clock edge comes to at 1 GHz.
- Sign-off run 1 gave 68.6 mW for the macros over the same full-load window.
  The gap to the 25.4 mW here was not examined on layout 4. On release 1.0 it
  is the SRAMs' stated power, which sign-off adds to their Liberty power, and
  the switching of their read-data nets (run record "SRAM power in sign-off,
  release 1.0").
- The bench runs without cell delays, so glitch power is left out.
- Only the typical corner was run, so the leakage at the slow corner is not
  given here. Release 1.0's is in run record "Leakage at the typical and the
  slow corner, release 1.0".
