Integration notes
=================

Chinquapin-KVQ is delivered as a hard macro, ``kvq``, for the NPU top, which
places eight copies, one per KV head. These notes give what the top needs to
place, connect, time and power it. Release 2.2 comes in two parts. The
eight-lane part is one layout in two speed grades, ``kvq-1100`` with ``clk``
at 1.1 GHz and ``kvq`` at 1.0 GHz, at the outline and pins of every earlier
release. The four-lane part, ``kvq4``, has half the ingest bandwidth, runs at
1.0 GHz and has an outline of its own (section Release 2.2). The sections
after Release 2.2 describe the eight-lane part; figures there come from
release 2.0's layout and its whole sign-off run at both grades with the own
checks (run record "Sign-off run 9"), unless another run is named.

Outline and pins
----------------

The macro is 314.44 x 174.69 um (1.8:1), with the long edges north and south,
and may be placed unrotated or mirrored about the vertical axis like any hard
macro. The core lies 2.16 um inside the die edge. Pins are on M4 (east and
west edges) and M5 (north and south edges).

.. list-table::
   :header-rows: 1

   * - edge
     - ports
   * - west
     - ``kv_*`` (``kv_tready`` at y = 78.2 um, the north end of the group)
   * - north
     - ``attn_*``, and ``rst_n`` at x = 46.0 um next to ``attn_req_ready`` at
       x = 47.5 um
   * - south
     - ``m_axi_*``
   * - east
     - ``clk``, ``cfg_clk``, ``cfg_rst_n``, ``s_axil_*``, ``cpl_*``, ``irq``,
       ``scan_*``

No pin lies within 32.26 um of the northeast corner on either edge, so every
pin stays clear of the keep-out's M1 to M4 blockage, which reaches the die
edge.

Every release keeps this outline and these pins. Release 1.2 is a new layout,
but its floorplan places every pin from a table written from release 1.1's
final layout, and sign-off's ``[frozen]`` table compares ports, pins, pin order
and outline with release 1.0's placement stage, so a top that has placed
release 1.0 or 1.1 takes release 1.2 without moving anything. Its views and
timing are new. Releases 1.4 and 2.0 are other new layouts in the same way
(sections Release 2.0 and Release 1.4).

Spare cells
-----------

The layout carries 500 spare gates and 125 tie cells in 25 clusters for later
metal-only changes, 59.8 um2 in all. Every cluster holds the same cells, all
RVT: 3 ``INVx2``, 1 ``BUFx2``, 2 ``BUFx4f``, 4 ``NAND2x1``, 3 ``NOR2x1``, 3
``AOI22x1``, 2 ``OAI22x1`` and 2 ``XOR2x1``, with 4 ``TIELOx1`` and 1
``TIEHIx1``. Each gate input is tied to the level of least leakage (low for
INV, NAND, AOI, OAI and XOR, high for BUF and NOR), and each output is open.
The cells are named ``spare_<cluster>_<n>``. Every layout has exactly 25
clusters. Sixteen sit among the cells of a unit, and cover clusters fill the
parts of the core farthest from them until no free point of the core is more
than 60 um (x plus y) from a cluster. Clusters left over to make up the 25 go,
one at a time, to the free point of the core farthest from the others. In
release 2.0 the nine clusters beyond the units' are all cover clusters, and no
free point is more than 52.4 um from a cluster (release 1.4: 53.7 um). No
spare flop is included. All 625 cells are free. The table gives each
cluster's centre on the die in release 2.0, copied from the placement stage's
report ``place/spares.txt`` of the working tree's build, whose final layout
equals sign-off run 9's.

.. list-table::
   :header-rows: 1

   * - cluster
     - unit
     - x (um)
     - y (um)
   * - 0
     - ``u_flush``
     - 145.1
     - 32.9
   * - 1
     - ``u_flush``
     - 140.3
     - 65.3
   * - 2
     - ``u_flush``
     - 175.9
     - 30.9
   * - 3
     - ``u_flush``
     - 183.1
     - 53.1
   * - 4
     - ``u_flush``
     - 184.8
     - 75.1
   * - 5
     - ``u_ingest``
     - 84.0
     - 75.7
   * - 6
     - ``u_page_writer``
     - 245.8
     - 45.2
   * - 7
     - ``u_page_writer``
     - 302.6
     - 81.1
   * - 8
     - ``u_regs``
     - 302.9
     - 115.4
   * - 9
     - ``u_stats``
     - 58.7
     - 35.6
   * - 10
     - ``u_stats``
     - 58.6
     - 67.4
   * - 11
     - ``u_stats``
     - 96.5
     - 51.7
   * - 12
     - ``u_stats``
     - 138.8
     - 10.1
   * - 13
     - ``u_window``
     - 60.1
     - 125.5
   * - 14
     - ``u_window``
     - 139.7
     - 123.3
   * - 15
     - ``u_window``
     - 157.0
     - 133.7
   * - 16
     - cover
     - 239.0
     - 151.0
   * - 17
     - cover
     - 7.0
     - 25.2
   * - 18
     - cover
     - 305.0
     - 13.1
   * - 19
     - cover
     - 217.0
     - 5.2
   * - 20
     - cover
     - 41.0
     - 169.2
   * - 21
     - cover
     - 225.0
     - 103.3
   * - 22
     - cover
     - 11.0
     - 83.0
   * - 23
     - cover
     - 197.5
     - 170.9
   * - 24
     - cover
     - 280.6
     - 171.1

Release 2.2
-----------

Release 2.1 added unit-level clock gates ahead of the existing gates of the
lanes, the flush's parameter side, the divider and the free list, and gated
two sequence registers of the flush, to cut idle power, and added the
four-lane part. Release 2.2 opens three of those unit gates while ``rst_n``
is low, so that a reset of one cycle clears the valids behind them, and
refuses a register write of which one half is held when the reset flag is
seen. ``rst_n`` into the three gates' enables is a new path from the port.
The register map, ``ID`` (0x4B565103), ports and pins do not change. Both
parts are new layouts at release 2.1's outlines, pins and pin order, so a top
takes their new GDS, views, netlists, parasitics and chain tables without
moving anything. Figures are from the layouts that ``make signoff`` builds,
run through sign-off in the run record "Sign-off run 11" (setup and hold from
the sign-off runs with ``--record``, power from the own checks).

.. list-table::
   :header-rows: 1

   * - item
     - ``kvq-1100`` and ``kvq`` (eight lanes)
     - ``kvq4`` (four lanes)
   * - lanes, sustained ingest
     - 8, one beat a cycle
     - 4, half a beat a cycle (the flush sets the pace)
   * - ``clk`` / ``cfg_clk``
     - 909 / 1,818 ps and 1,000 / 2,000 ps
     - 1,000 / 2,000 ps
   * - constraints, configuration
     - ``constraints/kvq-1100_func.sdc``, ``signoff/kvq-1100.toml``;
       ``constraints/kvq_func.sdc``, ``signoff/kvq.toml``
     - ``constraints/kvq_func.sdc``, ``signoff/kvq4.toml``
   * - die
     - 314.44 x 174.69 um
     - 308.61 x 171.45 um (1.8:1), core 304.29 x 167.13 um
   * - views
     - ``views/kvq.lef``, ``views/kvq_slow.lib``, ``views/kvq_fast.lib``
     - ``views/kvq4/``: the same three files
   * - setup (func, slow) / hold (fast)
     - +18.00 / +6.64 ps at 1.1 GHz
     - +7.85 / +4.32 ps
   * - clock arrival at the registers, ``clk`` early / late, slow view
     - 269.3 / 314.1 ps (release 2.1: 288.2 / 335.0)
     - 255.2 / 297.3 ps (release 2.1: 257.0 / 300.4)
   * - the same, fast view
     - 163.8 / 190.5 ps (release 2.1: 171.7 / 197.4)
     - 156.9 / 181.9 ps (release 2.1: 159.1 / 185.3)
   * - views read back under the port budgets, worst setup / hold
     - +17.9 / +7.3 ps at 1.1 GHz
     - +10.8 / +9.5 ps at 1.0 GHz
   * - standard-cell power, full load / attention only / idle (typical
       corner)
     - 21.535 / 4.472 / 2.072 mW at 1.1 GHz over the workload window (idle
       9.6%, attention only 20.8%)
     - 11.638 / 3.901 / 1.756 mW at 1.0 GHz, full load over the groups
       that fill at the flush's pace (idle 15.1%, above the requirements'
       15%; attention only 33.5%)
   * - standard-cell leakage, slow corner; SLVT
     - 0.3683 mW; 6.4%
     - 0.2195 mW; 3.1%
   * - static IR drop, worse rail; port clock skew
     - 0.87% at 1.1 GHz; 15.3 ps
     - 0.45%; 27.0 ps
   * - spare cells
     - 25 clusters, 500 gates and 125 ties
     - 23 clusters, 460 gates and 115 ties
   * - scan
     - 16 chains, ``cfg_clk`` segment on chain 2
     - 16 chains of 811 or 812 flops, ``cfg_clk`` segment on chain 2

The unit gates put the registers behind them one gate later, so in release
2.1 the eight-lane part's clock arrived about 35 ps later at the registers
than in release 2.0. Release 2.2's layout has it about 20 ps earlier again
(slow view), and every port budget counts from that arrival, so a top that
balanced its clock to release 2.1's arrival must move it by that much.

Four-lane outline and pins
~~~~~~~~~~~~~~~~~~~~~~~~~~

The four-lane part keeps the eight-lane part's arrangement: ingest on the west
edge, attention on the north edge, the AXI4 master on the south edge, and the
register port, completions, interrupt, clocks and scan on the east edge, with
the 30 x 30 um keep-out at the northeast corner (no cells, M1 to M4
blocked). Every pin keeps its side and its order along the side. Pin
positions stand in ``flow/designs/kvq4_pins.tsv``, which
``scripts/pin_table.py scale`` writes from the eight-lane table, and in
``views/kvq4/kvq.lef``. Macros, in core coordinates of the lower left corner:

.. list-table::
   :header-rows: 1

   * - macro
     - place (um)
   * - window K0, K1, V0, V1 (256x256)
     - y = 82.08, x = 0, 61.56, 96.822, 158.436
   * - statistics S0, S1 (64x256)
     - y = 0, x = 16.2, 69.498
   * - staging P0, P1, P2 (256x128)
     - y = 0, x = 217.728, 252.504, 269.352

Its 23 spare clusters (in ``build/kvq4/place/spares.txt``) hold the same
cells as the eight-lane part's, 16 among the units' cells and 7 that cover the
rest, with no free point of the core more than 58.2 um from a cluster.
Chain ends, from the four-lane part's chain table (``scripts/chain_table
build/kvq4/cts/chains.txt``), lie within 50 um of their ports.

Release 2.0
-----------

Release 2.0 is release 1.4's function in a new layout closed at 1.1 GHz. The
register map, ``ID`` (0x4B565103), outline, ports, pins and pin order are
release 1.4's, which are release 1.0's, and the LEF abstract is release
1.4's byte for byte. A top that has placed release 1.4 takes release 2.0
without moving anything, but takes its new GDS, Liberty views, netlist,
parasitics and chain table. One layout serves both grades:

.. list-table::
   :header-rows: 1

   * - item
     - ``kvq-1100``
     - ``kvq``
   * - ``clk`` / ``cfg_clk`` period
     - 909 / 1,818 ps
     - 1,000 / 2,000 ps
   * - constraints (``func`` mode)
     - ``constraints/kvq-1100_func.sdc``
     - ``constraints/kvq_func.sdc``
   * - sign-off configuration
     - ``signoff/kvq-1100.toml``
     - ``signoff/kvq.toml``
   * - port budgets
     - section Port budgets, 1.1 GHz column
     - section Port budgets, 1.0 GHz column
   * - setup (func, slow corner) / hold (fast corner), sign-off run 9
     - +21.41 / +7.79 ps
     - +36.41 / +7.79 ps
   * - SRAM power stated for the IR check
     - 6.6, 4.4 and 3.3 mW each
     - 6.0, 4.0 and 3.0 mW each

The ``shift`` mode is the same in both (``constraints/kvq_shift.sdc``,
100 MHz). Against release 1.4:

.. list-table::
   :header-rows: 1

   * - item
     - release 1.4 (sign-off run 8)
     - release 2.0 (sign-off run 9)
   * - LEF abstract, pins, register map
     - release 1.2's
     - unchanged
   * - clock arrival at the registers in the Liberty headers, ``clk`` early /
       late, slow view
     - 267.0 / 307.8 ps
     - 253.4 / 295.1 ps
   * - the same, fast view
     - 161.2 / 187.3 ps
     - 155.0 / 181.1 ps
   * - the views read back under the port budgets, worst setup / hold
     - +34.1 / +0.05 ps at 1.0 GHz, read without derates or drivers
     - +21.3 / +7.9 ps at 1.1 GHz, with the budgets' derates and drivers
   * - port clock skew of ``clk``, slow corner
     - 17.2 ps
     - 20.9 ps
   * - static IR drop, VDD
     - 0.40% (SRAMs at 1 GHz)
     - 0.55% (SRAMs at 1.1 GHz)
   * - standard-cell power at full load, typical corner
     - 19.557 mW at 1.0 GHz
     - 21.580 mW at 1.1 GHz
   * - standard-cell leakage, slow corner
     - 0.3117 mW
     - 0.3311 mW
   * - SLVT cells
     - 5.4%
     - 5.6%
   * - spare cells
     - 25 clusters, all free
     - 25 new clusters, all 500 gates free (section Spare cells)
   * - scan chains
     - 16 chains, ends within 50 um of their ports, ``cfg_clk`` segment on
       chain 2
     - the same rules, a new order (section Scan chains)

The Liberty views are now written with the layout tool's timer settings and
checked as a top would read them, with the constraints' derates on the
model's arcs and the budgets' BUFx2 on each data input. Read that way, the
views give the inputs 0 to 4.8 ps more slack than the block's own timing step
and the outputs 0 to 2.7 ps less (run record "Release 2.0 trials"). A top
that times the block by its views should therefore keep about 2 ps of hold
margin on the block's inputs. Release 1.4's views check read the model
without derates, and read that way release 2.0's views give the outputs 12
to 30 ps more than the timing step.

Release 1.4
-----------

Release 1.4 is a new layout of release 1.3's function. ECO 2 is part of the
RTL, so the register map is release 1.3's (``STATUS`` bit 4, ``ID``
0x4B565103), and the outline, ports, pins and pin order are release 1.0's,
which sign-off's ``[frozen]`` table compares. The LEF abstract is release
1.2's byte for byte (release 1.3's lists the same shapes in another order).
Every cell is placed and routed anew, so the GDS, the Liberty views, the
netlist and the parasitics are new, and a top takes them all in place of
release 1.3's. The port budgets (section Port budgets) are unchanged.

.. list-table::
   :header-rows: 1

   * - item
     - release 1.3 (sign-off run 7)
     - release 1.4 (sign-off run 8)
   * - LEF abstract, pins, register map
     - release 1.2's
     - unchanged
   * - clock arrival at the registers in the Liberty headers, ``clk`` early /
       late, slow view
     - 254.7 / 296.7 ps
     - 267.0 / 307.8 ps
   * - the same, fast view
     - 155.6 / 179.7 ps
     - 161.2 / 187.3 ps
   * - the views read back under the port budgets, worst setup / hold
     - +20.6 / +1.7 ps
     - +34.1 / +0.05 ps (hold at ``attn_req_addr[5]``, fast view)
   * - setup (func, slow corner) / hold (fast corner) inside the block
     - +12.96 / +3.83 ps
     - +21.49 / +7.97 ps
   * - port clock skew of ``clk``, slow corner
     - 14.9 ps
     - 17.2 ps
   * - static IR drop, VDD
     - 0.69%
     - 0.40%
   * - standard-cell power at full load, typical corner
     - 19.691 mW
     - 19.557 mW
   * - standard-cell leakage, slow corner
     - 0.4132 mW (release 1.2's cells)
     - 0.3117 mW
   * - spare cells
     - release 1.2's 25 clusters, 6 gates of cluster 8 in use
     - 25 new clusters, all 500 gates free (section Spare cells)
   * - scan chains
     - release 1.2's order, the ``cfg_clk`` segment at the head of chain 0
     - new order; each chain begins and ends at a flop within 50 um of its
       ports, the ``cfg_clk`` segment and its latch on chain 2 (section Scan
       chains)

The power and leakage rows of release 1.4 come from the working tree's build
of the same layout (sections Power and Leakage), and release 1.3's from
release 1.2's layout (the README, section Release 1.2 against release 1.1),
since ECO 2 added no cell and its six spare gates had no activity in any bench
run.

The top therefore times the block again with the new Liberty views, merges
the new GDS, and runs its scan patterns again from the new netlist and chain
table. Nothing on the top's floorplan, pins or register software changes.

Release 1.3
-----------

Release 1.3 (ECO 2) changes two registers in the metal layers only, on
release 1.2's layout: every cell, its master and place, fill included, is
release 1.2's, and so are the pins, the clock tree and the outline. A top that
has placed release 1.2 takes release 1.3's GDS, LEF and Liberty in its place.
These views are committed in ``views/release-1.3/`` of release 1.3's commit
(00e3f34), and ``make release`` there builds them again.

The register map is release 1.2's (see the interface document, section
Registers) with two changes:

.. list-table::
   :header-rows: 1

   * - offset
     - register
     - release 1.2
     - release 1.3
   * - 0x04
     - ``STATUS``
     - bits 3:0; bit 4 reads 0
     - bit 4 added: the live level of ``FREE_COUNT < FREE_LOW``, read-only;
       0 after ``rst_n``
   * - 0x28
     - ``ID``
     - 0x4B565102
     - 0x4B565103

The change took six spare gates of cluster 8, the register unit's; every
other cluster is untouched (``build/eco2/final/spares.txt``, built from
release 1.3's commit, in the run record "ECO 2"):

.. list-table::
   :header-rows: 1

   * - cluster
     - gates in use
     - gates left
     - in use
   * - 8
     - 6
     - 14
     - ``spare_8_0``, ``spare_8_1``, ``spare_8_2`` (INVx2), ``spare_8_13``
       (AOI22x1), ``spare_8_17`` (OAI22x1), ``spare_8_6`` (NAND2x1)
   * - every other cluster
     - 0
     - 20 each
     - 
   * - total
     - 6
     - 494
     - 

Cluster 8 still holds 1 BUFx2, 2 BUFx4f, 3 NAND2x1, 3 NOR2x1, 2 AOI22x1,
1 OAI22x1 and 2 XOR2x1 for a later change. Its three INVx2 are all in use, so a
further inverter there must be a NAND2 or NOR2 with its other input tied at
the non-controlling level, or come from cluster 7 or 21.

The masks that change from release 1.2 are M2, M3, M4, M5 and the vias V1 to
V4. The base layers, M1, M6, M7 and the vias from V5 up are release 1.2's,
shape for shape, which a layer-by-layer comparison of the two GDS files and
sign-off's ``[frozen]`` check both show.

Keep-out
--------

The top's process and thermal monitor sits in the 30 x 30 um keep-out at the
block's northeast corner. No cell is placed there, and M1 to M4 are blocked; the
blockage reaches from the core's corner to the die's, 32.2 x 32.2 um, and stands
in the LEF as an obstruction on M1 to M4. M5 to M7 wires and the block's M7
supply straps may cross it, so the monitor must use M4 and below inside it, or
the top must route its wires there above M7.

Supply
------

The block's supply pins are its M7 straps: vertical, 0.544 um wide, VDD and VSS
in pairs 0.16 um apart, one pair every 10.8 um across the core, from 2.15 um to
172.54 um in y. The top's M8 straps (horizontal) land on them with M7 to M8 vias
and its M9 straps on the M8 straps. The block draws nothing on M8 and M9. Vias
from M7 up should be spaced as the kit's V7 rules ask; the block's own M6 to M7
vias use a cut pitch of 0.078 um, below which the deck's spacing rule fails.

The requirement allows 3% static drop per rail, shared between the levels
because their drops add. The block's own drop, from sign-off's IR check at
``kvq-1100`` with the grid fed over all its M7 straps, is 0.51% on VDD and
0.55% on VSS at the typical corner (3.59 and 3.85 mV of 0.7 V). The levels
above may therefore use about 2.4% per rail. The IR check draws the power of
sign-off's power check at 1.1 GHz, 96.5 mW over the full-load window, in
which each SRAM carries its Liberty power and its stated power together
(section Power). The SRAMs are counted twice there, so the drop is on the
safe side. The SRAM power in it is an estimate.

Views
-----

.. list-table::
   :header-rows: 1

   * - view
     - made by
   * - GDS
     - ``make gds``
   * - LEF abstract, with the keep-out as an obstruction on M1 to M4
     - ``make views``, committed in ``views/`` by ``make views-commit``
   * - Liberty timing views, SS and FF, one corner per session
     - ``make views``, committed in ``views/`` by ``make views-commit``
   * - gate-level netlist, SPEF of the slow and the fast corner, SDC of both
       modes
     - ``make views``
   * - reference model
     - ``model/kvq_model.py``

ASAP7 has one set of extraction rules, so the slow and the fast corner's SPEF
are the same extraction under two names. Sign-off's parasitics check reads the
same single set for both corners.

The committed LEF and Liberty files equal the ones built from the layout, which
sign-off's ``rebuilt`` check compares. ``scripts/views_check`` reads the three
back into the timer with a top that only instantiates the block, with the
constraints' derates and the budgets' driving cell on each data input, and
checks that every port meets its budget at both corners. The budgets are those
of the grade whose sign-off configuration the check is given (``--config``),
read from that configuration's ``func`` constraints, and any other constraint
file stops the check. The views are those of the ``func`` mode, written from
the 1.1 GHz constraints, and the same views serve the 1.0 GHz grade, whose
budgets are looser in time. The ``shift`` mode's budgets are not checked on
them.

The model's arcs hold the SRAMs' delay too. Read back as they stand, that delay
would get the cells' 5% derate instead of the 10% that sign-off gives a macro
with a typical view only. The check therefore follows the routed netlist from
every SRAM output through logic to the first register, and each output port it
reaches has its clock-to-output arcs read at the SRAMs' derate, which it takes
from the constraints. The whole arc gets that derate, clock tree and logic
included, because the views hold one delay for each arc and do not say how much
of it is the SRAM. Such a port is judged up to 5% of its arc more harshly than
flat timing would judge it. Splitting the arc would mean timing the block again
when the views are written and carrying the SRAM's share in them, which would
change the views that chip integration holds. Inputs need nothing of the kind,
since an SRAM's setup and hold are timing checks, which a cell delay derate
does not touch.

In release 2.0 every SRAM output passes a register before it reaches a port,
so the check finds no such port and reads every arc at 5%. Its worst figures
in the views check of release 2.0's build are unchanged by the SRAM derate:

.. list-table::
   :header-rows: 1

   * - configuration
     - worst setup
     - worst hold
   * - ``kvq-1100`` (1.1 GHz)
     - +21.28 ps at ``attn_req_ready``, slow view
     - +7.90 ps at ``kv_tdata[71]``, fast view
   * - ``kvq`` (1.0 GHz)
     - +36.28 ps at ``attn_req_ready``, slow view
     - +7.90 ps at ``kv_tdata[71]``, fast view

A port that an SRAM drives would be listed in the check's output, and its
figures would rest on the SRAMs' typical views, so they would be estimates.

Caveats of the views:

- The SRAMs (fakeram) have typical timing and power views only. Sign-off
  derates them by 10% at both corners, and every path through them, in the
  Liberty views too, is an estimate.
- Each lane count has views of its own: ``views/`` holds those of the
  eight-lane part (``kvq-1100`` and ``kvq``) and ``views/kvq4/`` those of the
  four-lane part. Both parts are synthesized, laid out and run through
  whole sign-off in each release from release 2.1 on (release 2.2: run
  record "Sign-off run 11"). Release 2.2's four-lane part misses its idle
  power share (15.1% of full load against at most 15%) and is not signed
  off (the README, section Open).
- The views describe the layout of the commit they were made from. They are
  made again, and sign-off compares them, whenever the layout changes.

Clocks
------

``cfg_clk`` must be ``clk`` divided by two from the same root, so that every
rising edge of ``cfg_clk`` coincides with one of ``clk``. The block times the
paths between them as ordinary one-cycle ``clk`` paths and has no synchronizers.
Inside the block the ``cfg_clk`` root is delayed to match the mean insertion of
the ``clk`` tree within 20 ps. The top should deliver both clocks to the pins
with the same latency. In the ``shift`` mode both clocks run at 100 MHz from
the tester clock.

The mean insertion delay from each clock pin to the block's port registers,
as sign-off's ``clocks`` check measured it on release 2.0's layout at
``kvq-1100``:

.. list-table::
   :header-rows: 1

   * - corner
     - ``clk``
     - ``cfg_clk``
   * - slow (SS, 0.63 V, 100 C)
     - 283.2 ps
     - 282.0 ps
   * - typical
     - 211.8 ps
     - 209.7 ps
   * - fast
     - 172.1 ps
     - 170.0 ps

The port budgets below count from these arrivals, and the Liberty views give
the early and late arrival of the reference register in their headers. Clock
skew at the registers of port paths is 20.9 ps at the slow corner.

Resets
------

``rst_n`` is the ``ARESETn`` of every ``clk`` interface: the NoC port, the
projection engine's stream, the attention engine's port and the completion
consumer must be reset with it. ``cfg_rst_n`` is the AXI4-Lite interface's
reset. Both are synchronous, each to its own clock, and each may be applied
alone (the interface specification, section Reset).

Either reset may be as short as one cycle of its clock. While ``rst_n`` is low
every ``clk`` port accepts nothing and drives no valid, and from the first
cycle after it rises every ``clk`` port accepts again. The block stretches
``rst_n`` into a flag that lasts at least two ``clk`` cycles and until the
register side has seen it. A register access in flight then, a write of which
only the address or the data has been taken among them, is answered with
SLVERR, without effect. So is a write taken at the first register-side edge
that sees the flag, which after a pulse of one or two cycles can be offered
in the first cycle after ``rst_n`` rises, so software repeats a write that
it issues right after such a pulse. Any other access offered in the first
cycle after ``rst_n`` rises is taken by the sixth ``clk`` edge. ``cfg_rst_n`` alone resets
the AXI4-Lite side and leaves the data path running with its settings.

``rst_n`` holds ``kv_tready`` and ``attn_req_ready`` low in the cycle it is low,
through a gate with no register, so both are port-to-port paths. At 1.1 GHz
``rst_n``'s 364 ps input delay and the readies' output delays (364 ps and
410 ps) leave the block 151 ps and 105 ps of the 909 ps cycle less 30 ps of
uncertainty, and it meets them with 34.9 and 21.4 ps to spare at the slow
corner (``attn_req_ready`` is the block's worst setup path in release 2.0).
At 1.0 GHz the block keeps 170 and 120 ps.
The top must register ``rst_n`` close to the block's north edge and take the
readies directly into their partners' registers. From release 2.2 ``rst_n``
also opens the unit clock gates of the lanes, the flush's parameter side and
the divider while it is low. These paths from the port to the gates' enables
keep 55.6 to 65.2 ps at 1.1 GHz and 88.0 to 134.9 ps in the four-lane part at
1.0 GHz (slow corner, run record "Release 2.2").

Port budgets
------------

Budgets count from the mean clock arrival at the block's registers. Each
Liberty view gives that arrival in its header, early and late, in ps after the
edge at the block's clock pin. The block's constraints set each port's delay
outside the block, the figure in the table below, from the late arrival for
setup and from the early one for hold. The top may therefore deliver an input
as late as the late arrival plus that figure, and may change it from the early
arrival on. An output settles one period after the late arrival less that
figure, and holds until the early arrival.

.. list-table::
   :header-rows: 1

   * - interface
     - edge
     - delay outside the block, 1.1 GHz
     - delay outside the block, 1.0 GHz
   * - KV ingest
     - west
     - 364 ps of 909 ps
     - 400 ps of 1 ns
   * - ``rst_n``
     - north, beside ``attn_req_ready``
     - 364 ps; it also gates ``kv_tready`` and ``attn_req_ready`` through a
       gate with no register, so the top should register it close to the
       block
     - 400 ps
   * - ``cfg_rst_n``
     - east
     - 364 ps of 1,818 ps
     - 400 ps of 2 ns
   * - attention read
     - north
     - 410 ps
     - 450 ps
   * - AXI4 master
     - south
     - 500 ps
     - 550 ps
   * - AXI4-Lite
     - east
     - 819 ps of 1,818 ps
     - 900 ps of 2 ns
   * - completion stream, interrupt
     - east
     - 455 ps
     - 500 ps
   * - scan
     - east
     - 2.5 ns of 10 ns, ``shift`` mode
     - the same

Each 1.1 GHz figure is the 1.0 GHz share of the period, rounded up, which
leaves the block the smaller share. The scan ports keep the default budget in
the ``func`` mode too.

Scan chains
-----------

The block has 16 scan chains, each from ``scan_in[i]`` to ``scan_out[i]``,
shifted with ``scan_en`` high in the ``shift`` mode (section Port budgets).
The chains are stitched after the clock trees, in the order of the trees'
leaves, and each begins and ends at a flop within 50 um of its ports. The 89
``cfg_clk`` flops form one segment on chain 2, behind a lockup latch, and
every chain holds 872 flops. The table below gives each chain's ends in
release 2.0; the whole order is in the hand-off netlist, and the tester's
patterns must be made again from it. It was written by ``scripts/chain_table``
from the clock-tree stage's chain table (``cts/chains.txt``) of the working
tree's build, whose final layout equals sign-off run 9's, and is not edited
by hand. The distances are x plus y, in um, from
the flop's centre to the centre of its port's pin, as placed.

.. list-table::
   :header-rows: 1

   * - chain
     - flops
     - ``cfg_clk`` flops
     - lockup latches
     - first flop (um from ``scan_in``)
     - last flop (um from ``scan_out``)
   * - 0
     - 872
     - 0
     - 0
     - ``u_page_writer.u_writer.m_axi_wdata[95]$_DFF_P_`` (17.3)
     - ``u_page_writer.u_writer.aw_page[2]$_DFF_P_`` (8.4)
   * - 1
     - 872
     - 0
     - 0
     - ``u_page_writer.u_writer.aw_page[1]$_DFF_P_`` (9.1)
     - ``u_page_writer.u_writer.aw_page[4]$_DFF_P_`` (26.1)
   * - 2
     - 872
     - 89
     - 1
     - ``u_regs.u_axil_port.answer_code[0]$_SDFFE_PP0P_`` (17.1)
     - ``u_page_writer.u_writer.aw_page[5]$_DFF_P_`` (39.1)
   * - 3
     - 872
     - 0
     - 0
     - ``u_page_writer.u_cpl_queue.record[41]$_DFF_P_`` (15.5)
     - ``u_page_writer.u_writer.m_axi_wdata[97]$_DFF_P_`` (28.1)
   * - 4
     - 872
     - 0
     - 0
     - ``u_page_writer.u_cpl_queue.record[36]$_DFF_P_`` (15.9)
     - ``u_page_writer.u_writer.m_axi_wdata[1]$_DFF_P_`` (32.0)
   * - 5
     - 872
     - 0
     - 0
     - ``u_page_writer.u_cpl_queue.record[40]$_DFF_P_`` (16.6)
     - ``u_page_writer.u_writer.m_axi_wdata[124]$_DFF_P_`` (29.2)
   * - 6
     - 872
     - 0
     - 0
     - ``u_page_writer.u_cpl_queue.record[46]$_DFF_P_`` (16.8)
     - ``u_page_writer.u_writer.m_axi_wdata[119]$_DFF_P_`` (30.5)
   * - 7
     - 872
     - 0
     - 0
     - ``u_page_writer.u_cpl_queue.g_entry[3].value[40]$_DFF_P_`` (16.9)
     - ``u_page_writer.u_writer.m_axi_wdata[90]$_DFF_P_`` (31.1)
   * - 8
     - 872
     - 0
     - 0
     - ``u_page_writer.u_cpl_queue.record[38]$_DFF_P_`` (17.3)
     - ``u_page_writer.u_writer.m_axi_wdata[99]$_DFF_P_`` (26.5)
   * - 9
     - 872
     - 0
     - 0
     - ``u_page_writer.u_cpl_queue.g_entry[1].value[40]$_DFF_P_`` (17.5)
     - ``u_page_writer.u_writer.m_axi_wdata[96]$_DFF_P_`` (27.1)
   * - 10
     - 872
     - 0
     - 0
     - ``u_page_writer.u_writer.m_axi_wdata[98]$_DFF_P_`` (16.9)
     - ``u_page_writer.u_writer.aw_page[3]$_DFF_P_`` (8.0)
   * - 11
     - 872
     - 0
     - 0
     - ``u_page_writer.u_writer.burst_error$_SDFF_PP0_`` (16.2)
     - ``u_page_writer.u_writer.m_axi_wdata[16]$_DFF_P_`` (29.9)
   * - 12
     - 872
     - 0
     - 0
     - ``u_page_writer.u_writer.m_axi_wdata[93]$_DFF_P_`` (15.7)
     - ``u_page_writer.u_writer.m_axi_wdata[123]$_DFF_P_`` (31.6)
   * - 13
     - 872
     - 0
     - 0
     - ``u_page_writer.u_writer.burst_response$_SDFF_PP0_`` (15.2)
     - ``u_page_writer.u_writer.m_axi_wdata[92]$_DFF_P_`` (27.8)
   * - 14
     - 872
     - 0
     - 0
     - ``u_page_writer.u_writer.m_axi_wdata[9]$_DFF_P_`` (14.6)
     - ``u_page_writer.u_writer.m_axi_wdata[78]$_DFF_P_`` (28.8)
   * - 15
     - 872
     - 0
     - 0
     - ``u_page_writer.u_writer.m_axi_wdata[94]$_DFF_P_`` (13.8)
     - ``u_page_writer.u_writer.m_axi_wdata[91]$_DFF_P_`` (29.6)

Power
-----

Power at the typical corner over the steady window of each bench run, on the
routed netlist of release 2.0 with its parasitics, with the bench clocked at
the 1.1 GHz grade's 909 ps (``scripts/power``, run by the own checks in the
working tree's build, whose final layout equals sign-off run 9's). In these
runs the SRAM models hold their read data between reads, as the macros do,
and the switching of the SRAMs' read-data nets is in the SRAM rows. The SRAM
rows rest on the fakerams' typical-only Liberty views and are estimates. The
requirements state the SRAMs' power at 1 GHz as 42 mW in all (6 mW per
256x256, 4 mW per 256x128 and 3 mW per 64x256 macro), and the 1.1 GHz grade's
limits scale it to 46.2 mW (6.6, 4.4 and 3.3 mW), also estimates.

.. list-table::
   :header-rows: 1

   * - load
     - part
     - internal (mW)
     - switching (mW)
     - leakage (mW)
     - total (mW)
   * - full (ingest, flush, attention reads)
     - standard cells
     - 12.364
     - 9.172
     - 0.044
     - 21.580
   * - full
     - SRAMs, read-data nets included (estimate)
     - 26.694
     - 0.706
     - 1.160
     - 28.560
   * - partial (attention reads only)
     - standard cells
     - 2.888
     - 2.380
     - 0.057
     - 5.326
   * - partial
     - SRAMs (estimate)
     - 26.648
     - 0.089
     - 1.160
     - 27.897
   * - idle (enabled, no traffic)
     - standard cells
     - 1.756
     - 1.114
     - 0.042
     - 2.911
   * - idle
     - SRAMs (estimate)
     - 26.634
     - 0.000
     - 1.160
     - 27.794

Idle and partial load are 13.5% and 24.7% of full-load standard-cell power.
Full load is 21.580 mW against the grade's limit of 22.6 mW (release 1.4's
19.557 mW at 1.0 GHz, scaled by the clock, plus 5%). These runs have no cell
delays, so they leave out glitches. The glitch script still runs its bench at
1.0 GHz: on release 2.0's netlist it gives 1.833 mW of glitches over 19.422 mW
of zero-delay cell power at that clock (``make trial-figures``), an estimate
on top of the standard-cell figures, and not a 1.1 GHz figure. The SRAMs'
Liberty figure is nearly all clock-pin power, about 2.97 mW per macro at
1.1 GHz whatever its size.

For the top's budget at 1.1 GHz we give 68.5 mW at full load and the typical
corner, an estimate that counts the SRAMs once: 21.58 mW of standard cells,
0.71 mW on the SRAMs' read-data nets and the SRAMs at their stated 46.2 mW,
without glitches. Sign-off's power check at ``kvq-1100`` reports 96.5 mW for
the same window, because it adds the stated power to each SRAM's Liberty
power (run record "SRAM power in sign-off, release 1.0"). Its IR check runs
at those 96.5 mW.

Leakage
-------

Standby power in a hot phone is mostly leakage, so we give it at the slow
corner beside the typical one. ``make leakage`` runs ``scripts/leakage`` on
the hand-off netlist, and the figures below come from release 2.0's netlist
in the working tree's build, whose final layout equals sign-off run 9's.
The standard cells are read with the kit's TT and SS views. The SRAMs have
typical views only, so their figure is that view's at both corners and is an
estimate.

.. list-table::
   :header-rows: 1

   * - part
     - typical (TT, 0.7 V, 25 C), mW
     - slow (SS, 0.63 V, 100 C), mW
   * - standard cells
     - 0.041
     - 0.331
   * - of them, the spare cells
     - 0.00006
     - 0.0006
   * - SRAMs (estimate, typical view at both corners)
     - 1.160
     - 1.160

The report has no activity, so each cell's state-dependent leakage is weighted
with the block's inputs at duty 0.5 and the states that follow from them
through the logic. This is why the typical figure differs from the 0.044 mW of
the full-load row above, which weights the states of the bench run. The
standard cells leak 8.1 times more at the slow corner than at the typical one.
The 1.1 GHz grade's limit is 0.623 mW at the slow corner, twice release 1.4's.
Release 1.1's cells leaked 0.3895 mW and release 1.2's 0.4132 mW at the slow
corner, with 7.8% and 9.5% SLVT cells, which their setup repair chose; release
1.4 has 5.4% and 0.3117 mW, release 2.0 5.6% and 0.3311 mW.
The SRAMs' views give 128.9 uW for every macro, whatever its size, and nothing
at 100 C, so their leakage at the slow corner is likely higher than 1.16 mW.
The kit gives no figure for how much higher.
