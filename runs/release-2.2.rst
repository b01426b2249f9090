Release 2.2
===========

Release 2.2 mends two reset faults of release 2.1 in the RTL shared by both
parts, and takes the four-lane part's full-load power over a window in which
it runs at its sustained rate. Both parts were laid out again at release
2.1's outlines and pins.

Two reset faults
----------------

A one-cycle ``rst_n`` at power-up could leave stale stage valids behind the
unit clock gates of the lanes, the flush's parameter side and the divider.
Their enables are registers that reset to 1, but an ICG latches the enable
of the cycle before the reset edge. Where that was 0, the gate was closed at
the one reset edge, the valid flops behind it kept their start state, and
the chain shifted once when the enable opened. The packer then counted code
beats that never came, and every page was misframed with no error flag. The
register unit's gates already had ``!rst_n ||`` in their enables. Commit
f40ca10 adds ``| !rst_n`` to the three unit gates' enables.

A register write whose AW or W was taken at the ``cfg_clk`` edge at which the
``clk`` side's reset flag rose, or earlier, stayed in ``have_address`` or
``have_data`` through the reset, and was executed with OKAY when its other
half came after the flag had cleared. The AXI4-Lite port now dooms a write
whose half is held when the flag is seen (same commit), so it is answered
SLVERR without effect.

Tests
-----

``make reset-start`` runs a one-cycle ``rst_n`` at the first edge from 256
random power-up states, at 8 and 4 lanes, and compares three pages and
records with the model. ``make reset-split`` cuts ``FREE_LOW`` and
``FREE_HI`` writes across pulses of one and two cycles at both ``cfg_clk``
phases. Both are in CI. On commit 17693e8:

.. list-table::
   :header-rows: 1

   * - input
     - result at 8 and at 4 lanes
   * - RTL of release 2.2
     - 256 of 256 seeds pass; 84 of 84 cases pass
   * - the three unit gates without ``| !rst_n`` (release 2.1)
     - 128 of 256 seeds fail, most on the lanes' ``held_reciprocal`` or
       ``held_align_reciprocal`` in the cycle after the reset
   * - the divider's gate alone without it
     - 8 of 256 seeds stop with 0 or 1 of the 3 records out
   * - a held write half not doomed (release 2.1)
     - 38 of 84 cases fail, with OKAY and ``FREE_LOW`` at 9, or
       ``FREE_COUNT`` at 1 after a ``FREE_HI`` case

The flush parameter gate alone without ``| !rst_n`` failed no seed: it
clocks only data registers, whose valids are on the ungated clock. No test
tells that part of the mend from its absence.

The first version of ``reset-split`` also failed three cases on the mended
RTL. A write offered in the first cycle after a one-cycle ``rst_n``, or a
two-cycle one from a ``cfg_clk`` edge, is taken at the first ``cfg_clk`` edge
that sees the reset flag, because the readies at that edge were registered
before it, and is refused. The interface said that such an access is taken
once the flag has cleared, and that the readies are low while the flag is
set. Both sentences were wrong: an early half taken at that edge must be
refused, and the port cannot tell it from a write offered after the rise. The
interface, the integration notes and the specification now state the rule,
and the bench checks it (refused, then repeated with OKAY).

Layouts
-------

``make layouts`` on the working tree (RTL and flow of commit f40ca10, which
later commits of the release leave unchanged) built both parts in 17
minutes. Whole sign-off runs with ``--record`` on those layouts then gave
SIGNOFF PASS at ``kvq4`` (29 passed), ``kvq-1100`` (31, with ``frozen`` 4 of
4 and ``faults`` 12 of 12) and ``kvq`` (30; setup +33.01 ps at 1.0 GHz), and
wrote ``runs/signoff.csv``. ``make release`` on a clean clone of commit
437047b rebuilt both layouts byte for byte (run record "Sign-off run 11").
Each part's own checks ran: 10 of 10 for the
eight-lane part, 9 of 10 for the four-lane part (its power check, below).

.. list-table::
   :header-rows: 1

   * - figure
     - eight-lane, release 2.1
     - eight-lane, release 2.2
     - four-lane, release 2.1
     - four-lane, release 2.2
   * - setup, SS (1.1 GHz / 1.0 GHz for the four-lane part)
     - +9.05 ps
     - +17.99 ps
     - +25.46 ps
     - +7.85 ps (``cpl_ready`` into the completion queue's output gate)
   * - hold, FF
     - +7.89 ps
     - +6.27 ps
     - +7.55 ps
     - +4.32 ps
   * - ``rst_n`` into the unit gates' enables, SS
     - (no path)
     - +55.6 to +65.2 ps
     - (no path)
     - +88.0 to +134.9 ps
   * - standard-cell area without spares
     - 8,652.6 um2
     - 8,688.3 um2
     - 7,705.0 um2
     - 7,703.6 um2
   * - hold-repair cells (tree stage, last stage, ``scan_in`` delays)
     - 729 (544, 122, 63)
     - 566 (415, 89, 62)
     - 471 (400, 8, 63)
     - 705 (473, 169, 63)
   * - leakage, slow corner (last stage's report); SLVT
     - 0.3747 mW; 7.0%
     - 0.3683 mW; 6.4%
     - 0.2529 mW; 4.1%
     - 0.2195 mW; 3.1%
   * - full load; idle; attention-only
     - 21.443 mW; 9.5%; 20.6%
     - 21.535 mW; 9.6%; 20.8%
     - 12.179 mW; 15.0%; 33.0%
     - 11.638 mW; 15.1%; 33.5% (sustained window, below)
   * - views read back, setup / hold
     - +8.9 / +10.5 ps
     - +17.9 / +7.3 ps
     - +25.3 / +8.2 ps
     - +10.8 / +9.5 ps

The ``rst_n`` slacks come from a timer session on each final layout and SPEF
at the slow corner with the part's functional constraints, without the flow's
own timer settings, reporting the paths from ``rst_n`` through each unit
gate's enable pin; sign-off's ``slack`` check times the same paths. Power is at the
typical corner with zero-delay activity. Area and hold cells come from
``scripts/area_by_cause`` and ``make build/DESIGN/hold/cells.txt`` on the
same builds.

The four-lane part's full-load window
-------------------------------------

The workload run's window starts with group 1, which at four lanes still
fills at one beat a cycle while group 0 is flushed, so it ingests 572 per
mille against the sustained 500. The own power check now counts accepted
beats in the four-lane full-load trace and takes the window from the close
of group 2 to the close of group 4. In the workload run on release 2.2's
four-lane netlist, groups close at 1,195.5, 2,219.5, 4,249.5, 6,297.5 and
8,345.5 ns, 1,024, 2,030, 2,048 and 2,048 cycles apart, so groups 3 and 4
fill at the flush's pace: 2,048 beats in 4,096 cycles, 500 per mille.

On the same three traces of release 2.2's four-lane layout:

.. list-table::
   :header-rows: 1

   * - full-load window
     - per mille
     - full load
     - idle share
     - attention-only share
   * - bench's, 1,197 to 8,346 ns
     - 572
     - 12.028 mW
     - 14.6%
     - 32.4%
   * - sustained, 4,250 to 8,346 ns
     - 500
     - 11.638 mW
     - 15.1%
     - 33.5%

The bench's window over-stated full load by 0.39 mW (3.4%), about nine times
what the ingest unit's 0.6 pJ a beat gives for the extra 72 beats in a
thousand cycles; where the rest goes was not measured. Over the sustained
window the idle share, 1.756 of 11.638 mW, is above the requirements' 15%,
so the four-lane part misses it; ``signoff/pending`` lists it. Idle power
itself fell from 1.826 to 1.756 mW with the new layout. The registers whose
load starts at an input port and the write queues' entries, which stay on
the ungated tree, are where the rest of the idle power is (run record
"Release 2.1 trials"); no idle cut was tried in this release. Sign-off's own
power figure still uses the bench's window, because the bench is locked and
the configuration names its figures.

Not run
-------

- Glitch power on either part.
- The reset tests in the four-state simulator or in sign-off; they run in
  Verilator only, with two-state random start values and one data case.
- A reset of the reset flag's age register: after a one-cycle power-up
  reset with ``cfg_rst_n`` also low, the flag can last one cycle, which is
  harmless while the register side is reset; no test drives it.
