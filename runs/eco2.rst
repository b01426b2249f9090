ECO 2: STATUS bit 4 and ID on spare gates, metal only, on release 1.2
=====================================================================

``make eco2-sources eco2-synth eco2`` applied ECO 2's RTL and bench patches
to a copy of release 1.2's sources, synthesized the copy with release 1.2's
script (the netlist that ``equiv`` proves the layout against), and ran the ECO
stage on release 1.2's final database in the working tree at commit 00e3f34.
A whole sign-off run of ``signoff/kvq-eco2.toml`` with ``--record`` followed,
on the same build. Main's ``rtl/``, ``tb/`` and flow still build release 1.2.

The mapping
-----------

In release 1.2's netlist synthesis folded ``FREE_COUNT < FREE_LOW`` into the
next state of ``IRQ_STATUS`` bit 5: an AO331 computes ``hold & (X | Z) |
reset`` and an inverter feeds the flop, where ``X`` and ``Z`` are products of
the comparison's terms (``X`` from an AO221 and an OA22 over bits 3 to 5,
``Z = count[5] & !low[5]``). No net carries the comparison, but its complement
is ``X | Z``, so one AOI22 on the AO331's four inputs rebuilds it exactly. The
stage finds those four nets by query from the flop backwards and stops if the
structure differs. The flops have inverted outputs only, so the ORs into the
read-data registers are built on inverted values (``eco/eco2_logic.tcl``)::

   free_low = !(X | Z)                                  AOI22
   read4    = old4 | (sel1 & free_low)                  INV, INV, OAI22 (A2 on its low tie)
   read0    = old0 | sel10                              INV, NAND2

Six gates, all from the register unit's cluster 8, the nearest of each kind to
the pins it joins. Each gate's Liberty function, with its unused inputs at
their tie levels, was evaluated against the function in the table before any
routing::

   ECO: eco2_free_low    AOI22  on spare_8_13   cluster 8  at 303.3 117.6 um, !(A1*A2+B1*B2)
   ECO: eco2_free_low_n  INV    on spare_8_2    cluster 8  at 302.3 117.3 um, !A
   ECO: eco2_read4_n     INV    on spare_8_1    cluster 8  at 302.0 117.0 um, !A
   ECO: eco2_read4       OAI22  on spare_8_17   cluster 8  at 301.5 118.1 um, !(A1*(B1+B2))
   ECO: eco2_read0_n     INV    on spare_8_0    cluster 8  at 301.0 117.3 um, !A
   ECO: eco2_read0       NAND2  on spare_8_6    cluster 8  at 304.9 117.3 um, !(A*B)
   spare cells: 25 clusters, each with its mix, 6 in use, the rest tied and held

No unused input had to move to the other tie: the OAI22's A2 stays on its low
tie, which leaves A1 alone in its OR.

Route plan and routing
----------------------

The plan lists 18 nets: 6 new, 6 that gain a load (the four comparison nets
and both inverted selects), 2 cut (the old read-data inputs, which now feed
the inverters), and 4 tie nets of cluster 8 that lose loads. Two of them had
wires above M4 in release 1.2: ``u_regs._0049_`` (the inverted ``ID`` select,
M5 and V4) and ``spare_8_low_2`` (M5 and V4). Both are routed again on M2 to
M4, so M5 and V4 change; every layer from V5 up is kept::

   ECO: 18 touched nets; wires above M4 among them on: M5 V4
   ECO: layers kept as in release 1.2: M6 M7 M8 M9 V5 V6 V7 V8

The router ran in a scratch session read from the mapped DEF, where every
other net (52,028 of them, 1,109,309 shapes) had been made special with its
wires as fixed special wires. The router could therefore move nothing but the
planned nets::

   ECO route: 0 violations left
   splice: 18 planned nets routed, 0 vias added, cells as in release 1.2

The 18 nets went from 74.0 to 104.7 um of wire (``net_lengths.txt``); the
longest new net is ``eco2_read0_n`` at 3.9 um, and the four comparison nets
grew by 6 to 7 um each, since the AOI22 stands 6 um from the AO331.

Comparison with release 1.2
---------------------------

``scripts/wire_compare`` compared every net's wires with release 1.2's final
DEF::

   CHECK wire_compare PASS 52100 nets, 18 changed (0 not in the plan), none on kept layers M6 M7 M8 M9 V5 V6 V7 V8

``scripts/gds_compare`` XORed the two GDS files layer by layer. Eight masks
differ: M2, V1, V2, M3, V3, M4, V4 and M5. M1 gains five via pads, all inside
the cells' pin shapes, and its XOR is empty. Every base layer, M6, M7 and their
vias are unchanged::

   layers compared 43, differing 8: M2 V1 V2 M3 V3 M4 V4 M5
   CHECK gds_compare PASS 43 layers, 8 differ, none of the kept layers M6 M7 M8 M9 V5 V6 V7 V8

Sign-off's ``frozen`` check agreed: 0 cells added, removed, resized or moved,
18 nets rerouted, and the ports, pins, pin order, outline, clock tree, base
layers and the eight kept layers unchanged (14 of 14 items).

New paths
---------

Worst slack through each new gate (``paths_*.txt``, ps)::

   gate                   func SS setup  func SS hold  func FF setup  func FF hold
   eco2_free_low   AOI22      506.1         127.4          744.4          54.7
   eco2_free_low_n INV        506.1         127.4          744.4          54.7
   eco2_read4_n    INV        514.1         108.9          749.1          44.8
   eco2_read4      OAI22      506.1         108.9          744.4          44.8
   eco2_read0_n    INV        509.6         145.5          748.8          62.9
   eco2_read0      NAND2      509.6         145.5          748.8          62.9

The shift mode gives the same hold slacks and 9 ns more setup. The new gates
lengthen the read-data paths by two stages, which have half a period to spare,
and add delay to their hold paths.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (sign-off run 6)
     - release 1.3 (this run)
   * - setup, func SS
     - +12.43 ps
     - +12.96 ps
   * - hold, func FF
     - +2.88 ps
     - +3.83 ps
   * - hold, func SS
     - +9.89 ps
     - +10.42 ps
   * - IR drop, VDD
     - 0.69%
     - 0.69%
   * - power check (SRAMs estimated)
     - 88.05 mW
     - 88.05 mW
   * - full-load cell power (own check)
     - 19.691 mW
     - 19.691 mW
   * - idle, attention-only
     - 13.5%, 24.6%
     - 13.5%, 24.6%
   * - cell area
     - 8,780.8 um2
     - 8,780.8 um2
   * - nets rerouted
     - 
     - 18 (goal at most 24)
   * - coverage, lines and branches
     - 99.48%, 98.0%
     - 99.48%, 98.0%
   * - mutants, all and control
     - 29 of 30, 18 of 20
     - 29 of 30, 18 of 20

The worst setup and hold paths are release 1.2's own, port paths into the
ingest unit (``rst_n`` to ``group_seq[12]`` for setup, ``kv_tdata[80]`` to
``beat_data[80]`` for hold). They moved by 0.5 to 1 ps because the port budgets count from the registers' mean clock
arrival, and the new wires' coupling in the extraction moves the fast-corner
arrival of ``clk`` by 0.3 ps. The views of release 1.3 carry the same shift:
their arcs equal release 1.2's within 0.3 ps, but for the fall transition of
``s_axil_rdata[26]`` at the fast corner, 3.6 ps longer. The new gates saw no
activity in the workload, so power is unchanged.

Sign-off: "SIGNOFF PASS kvq-eco2: 31 passed; not applicable: antenna,
levels, record", with ``faults`` 2 of 2 (the ``<=`` fault in ``STATUS``,
caught by the ``free_low`` run in sign-off's bench and by the bench's own
message in the Verilator runs) and ``equiv`` 6 of 6 against the patched RTL's
netlist. The own checks on release 1.3 passed 10 of 10 (``make
eco2-own-checks``, the same figures as release 1.2's but the views' hold,
+1.7 ps against +1.4 ps).

What failed on the way
----------------------

- The first scratch-session runs stopped on the database's interface: via
  shapes give their origin through ``getViaXY``, not a via box, and a special
  box needs a wire shape type.
- The stage first looked for spare kinds by the master's first word
  (``AOI22x1``) and found none; kinds now match by prefix.
- The finish step first stopped on a bound it had not defined (the ``cfg_clk``
  root check of release 1.2's ECO stage); it now sets the same 20 ps.
- ``make eco2-bench`` first could not build the bench: the patched copy lacked
  ``sim/`` and ``tests/cases/``.
- A close-up picture of the change drew every layer in batch mode and showed
  nothing of the change; it was dropped, and only the whole-block picture is
  made.
- The scan reorder's check of bad inputs (deliverable of release 1.2's
  review) missed an open ``scan_out`` port, which stopped the reorder on a Tcl
  error; ``chain_head`` and ``chain_tail`` now have a guard for it, and ``make
  scan-reorder-check-bad`` catches 13 of 13.

Not checked: the close view of the change; the new gates' switching in any
workload (no bench run toggles ``STATUS`` reads at speed). Keeping M5 and V4
was not tried. The stage routes every touched net again on M2 to M4, so the
M5 and V4 shapes of ``u_regs._0049_`` and ``spare_8_low_2`` were replaced
(see the README's list of changed masks). A partial reroute that keeps a
touched net's old wires and adds only the new branches would be needed to
keep those two layers; the stage has no such step, and no run tried one.
