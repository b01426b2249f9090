ECO 1: FREE_LOW and IRQ_STATUS bit 5 on release 1.0's final database
====================================================================

``make eco1`` applied the RTL and bench patches of ECO 1 to a copy of the
frozen sources, synthesized the copy with release 1.0's script, and ran the
ECO stage on release 1.0's final database (layout 6) and its extracted
parasitics. The frozen RTL, bench and flow scripts were not changed, and
``make eco`` still rebuilds layout 6.

Finding the difference
----------------------

Synthesis of the patched copy is not a small edit of release 1.0's netlist:
the whole netlist comes out different (42,100 cells against 42,724, most of
the change in ``u_flush``, which the patch does not touch). Gate and net names
do not match, but register names do. ``eco/logic_patch.py`` therefore compares
the two netlists by value at every register input, clock-gate enable, macro
input and output port, from the same random values of the registers, ports and
macros that both hold. A first version compared by simulation alone and missed
``exec_error``, which changes only when no select bit but the new twelfth one is
set; random values reached that case too rarely. A point that reads a new
register is now taken as changed whatever the simulation shows.

::

   compare points: 16793 in the new netlist, 16783 in the layout
   changed: 8, new: 10
     changed  flop u_regs.exec_error$_SDFF_PP0_
     changed  flop u_regs.irq$_SDFF_PP0_
     changed  flop u_regs.response_data[0..5]$_DFF_P_
     new      flop u_regs.exec_select[11], free_low[0..5], irq_enable[5], irq_status[5]
     new      gate u_regs.u_free_low_gate.u_icg
   cells to add: 93 (83 comb, 9 flop, 1 gate)

The 93 cells are the estimate that the ECO's ``cells_added`` goal doubles. The
cones read ``rst_n`` through buffer chains. These are taken from the nearest
net of ``rst_n``'s own buffer tree, and never from the held nets of the
``rst_n`` port paths, so the release's worst path gets no new load.

The stage
---------

::

   ECO: 93 cells from the logic difference (estimate 93), 8 inputs reconnected
   scan: 8 new flops reach their chain through a buffer pair
   [INFO RSZ-0033] No hold violations found.
   ECO: 0 start cells moved, 0 removed
   ECO: 109 cells added, 250 nets to route
   detailed route: 0 violations left

The ECO's first whole sign-off run passed, but with the new ``FREE_LOW``
registers 47.5 ps after the mean clock arrival of the port registers at the
slow corner (limit 50 ps; release 1.0 had 22.8 ps):

::

   port_skew/func/SS/clk  0.04754 ns (at most 0.05), u_regs.free_low[4]$_SDFF_PP0_/CLK at 0.3418, mean 0.2942

The new clock gate had taken the synthesis netlist's RVT cell and hung on the
nearest leaf net, while the tree builder had put release 1.0's gates one level
above the leaf buffers, on faster thresholds. The stage now gives a new gate the
clock net and the cell of the nearest existing gate on ``clk``:

::

   clock: u_regs.u_free_low_gate.u_icg beside u_regs.u_refused_gate.u_icg, ICGx4_ASAP7_75t_L on clknet_leaf_60_clk

The 16 cells beyond the 93 are the scan buffer pairs. The nine chains that held
870 flops each passed far from ``u_regs`` except one, so eight new flops have a
detour of 100 to 500 um. With the first trial's direct connection the long
wires hung on the functional outputs of start flops in ``u_window``, and the
layout tool reported slew up to 395 ps (limit 320) on the new flops' scan
enables, which had been taken from the far flop. Now each long wire is driven
by a buffer at each end, and the scan enable comes from the nearest scan flop.
Every chain holds 871 flops (the chain table ``chains.txt`` of the stage).

Two more trials were stopped for cause. Repairing hold with release 1.0's
margin of 5 ps inserted 1,593 buffers, padding narrowly met endpoints of the
start layout again. With a margin just under zero only real misses on new paths
would get buffers, and there were none. The first routed layout named the new
registers with bare brackets (``free_low[0]``) where the database escapes
them (``free_low\[0\]``); sign-off's extraction then read 34 nets with partial
parasitics, and its power and IR checks stopped on names that did not match.
The patch script now writes names as the database holds them.

The stage's count of moved start cells was seen to stop it once on a bad
input (``make eco1-check-bad``: the real patch, with the ``irq`` register moved
20 um before legalization):

::

   ECO: 1 start cells moved, 0 removed
   the ECO stage stopped on a moved start cell, as expected

Before and after
----------------

The stage took 44 s; the timing step then took about 2 minutes a scene.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (layout 6)
     - ECO 1
   * - setup, func, slow corner (timing step)
     - +15.09 ps, ``rst_n`` to ``attn_req_ready``
     - +15.09 ps, the same path
   * - hold, func, slow and fast corner
     - +25.35 and +8.96 ps
     - +24.49 and +8.96 ps
   * - setup, shift, slow corner
     - +4,745.53 ps
     - +4,745.57 ps
   * - setup on the registers of ``u_regs`` (slow corner)
     - 
     - at least +87.5 ps, on 259 register and gate inputs
   * - standard-cell area (layout tool)
     - 27,507 um2
     - 27,521 um2
   * - cells added, moved, removed, resized (sign-off ``frozen``)
     - 
     - 109, 0, 0, 0
   * - nets routed again
     - 
     - 250 (stage count), 283 (sign-off)
   * - detailed-route violations
     - 0
     - 0

Sign-off of the ECO
-------------------

``signoff run signoff/kvq-eco1.toml --record`` on this layout (the ECO's own
configuration: the same limits, release 1.0's final DEF as the ``[frozen]``
start, the patched RTL's synthesis as ``files.synth``):

::

   PASS  frozen       5 of 5 items passed
   PASS  equiv        6 of 6 items passed
   PASS  goals        10 of 10 items passed
   PASS  faults       1 of 1 items passed
   figures: cells_added=109 cells_moved=0 cells_removed=0 cells_resized=0 nets_rerouted=279 (first layout)
   SIGNOFF PASS kvq-eco1: 31 passed; not applicable: antenna, levels, record

Power in sign-off's full-load window rose from 89.019 to 89.039 mW (IR check
power, SRAMs at Liberty plus stated power, estimate), and the worst static drop
stayed at 0.66%. Coverage and mutants ran on the patched RTL: the same
survivors as release 1.0 (11, 16, 90, 92), 28 of 30 and 18 of 20 caught.

The own checks ran on the ECO's build folder with its chain table and the
patched sources (``make eco1-own-checks``), and passed 10 of 10 on the first
layout and again in sign-off run 5 on the final one (idle 2.509 mW there, the
rest as below). Power beside
release 1.0's (make release of release 1.0.1, same layout 6), at the typical
corner over each run's steady window:

.. list-table::
   :header-rows: 1

   * - own check
     - release 1.0
     - ECO 1
   * - full-load standard-cell power
     - 20.613 mW
     - 20.631 mW
   * - attention-only
     - 4.649 mW (22.6%)
     - 4.661 mW (22.6%)
   * - idle
     - 2.503 mW (12.1%)
     - 2.510 mW (12.2%)
   * - standard-cell leakage, SS (``scripts/leakage``)
     - 0.3893 mW
     - 0.3895 mW
   * - glitch power at full load (``scripts/glitch_power --build``, estimate)
     - 1.911 mW above 20.167 mW (9.5%)
     - 1.911 mW above 20.185 mW (9.5%)
   * - flops behind clock gates, SLVT share
     - 94.2%, 7.8%
     - 94.2%, 7.8%
   * - clk less cfg_clk mean insertion
     - 3.0 ps
     - 3.1 ps
   * - views under the port budgets, setup and hold
     - +25.3 and +8.9 ps
     - +25.3 and +9.0 ps
   * - scan shift, 16 chains; four-state after reset
     - pass
     - pass, with the ECO's chain table and the patched RTL

Not done: the new registers were not given a clock tree of their own (six
flops behind the new gate, and three on existing leaves), and the hold of the
new paths was checked by the timing step and sign-off, not by a margin in the
stage.
