Leakage at the typical and the slow corner, release 1.0
=======================================================

Standby power in a hot phone is mostly leakage, and our power script works at
the typical corner only. ``scripts/leakage`` reads a netlist into the timer
once a corner, with the kit's Liberty views of every Vt at that corner and the
fakerams' views, and keeps the leakage column of the power report, standard
cells and SRAMs apart. Leakage needs no activity, so no trace or parasitics
are read. An instance that links to no Liberty cell, a missing kit library or
a netlist that does not link fails the script, so none of them can lower a
figure.

The run
-------

On commit 98cae81, on release 1.0's hand-off netlist (``make release`` on
commit 4416e79, build folder ``R``), two corners side
by side, 66 s::

   scripts/leakage --netlist R/kvq/views/kvq.v --work build/checks/leakage

Lines from its report::

   corner part            instances  leakage mW  views at
   TT     standard cells      50753      0.0508  0.7 V, 25 C
   TT     SRAMs                   9      1.1601  0.7 V, 25 C (estimate)
   SS     standard cells      50753      0.3893  0.63 V, 100 C
   SS     SRAMs                   9      1.1601  0.7 V, 25 C (estimate, not this corner's view)
   LEAKAGE done TT:cells=0.0508mW,srams=1.1601mW SS:cells=0.3893mW,srams=1.1601mW

Results
-------

.. list-table::
   :header-rows: 1

   * - leakage, mW
     - typical (TT, 0.7 V, 25 C)
     - slow (SS, 0.63 V, 100 C)
   * - standard cells
     - 0.051
     - 0.389
   * - SRAMs, from their typical views (estimate)
     - 1.160
     - 1.160

The standard cells leak 7.7 times more at the slow corner. The SRAMs' figure
is the same at both corners because the fakerams have one view each, at
0.7 V and 25 C, and every view gives 128.9 uW whatever the macro's size. How
much more the SRAMs leak at 100 C is not known, so their slow-corner figure is
likely low.

Without activity the timer weights each cell's state-dependent leakage with
the ports at duty 0.5 and the states that follow through the logic. The
typical figure is therefore 0.051 mW here against 0.054 mW in the power
script's full-load window and in sign-off's power check, which weight the
states of the bench run.

Bad inputs
----------

``scripts/test_leakage.py`` runs the script on the small netlist of
``tests/cases/leakage`` (four cells of three Vts and one SRAM) and on three bad
inputs, each of which must end in ``LEAKAGE FAIL not done`` with exit status 2:

::

   error: TT: 1 instances without a Liberty view, select (NOR2x9_ASAP7_75t_SL); see build/checks/leakage_bad/TT/leakage.log
   error: SS: no SIMPLE RVT SS Liberty in /nonexistent/platforms/asap7/lib/NLDM
   error: TT: the timer ended with 1; see ...

The first is a netlist with a cell that no Liberty file holds, which the timer
links as a black box with a warning and would count as zero. The second has
no kit at ``FLOW_HOME``, and the third names a top module that the netlist
does not hold. With the check for unlinked instances taken out, the first test
failed, and with the corner's voltage and temperature forced to the typical
ones, the good case failed.

Not run
-------

- The fast corner was not run (``--corners FF`` would).
- Leakage was not split by Vt or by unit.
- The script is not one of the own checks, so ``make signoff`` does not run
  it. ``make leakage`` runs it on the built hand-off netlist.
