Integration notes
=================

Chinquapin-KVQ is delivered as one hard macro, ``kvq``, for the NPU top, which
places eight copies, one per KV head. These notes give what the top needs to
place, connect, time and power it. Figures come from release 1.4's layout
(commit 061389c) and its whole sign-off run with the own checks (run record
"Sign-off run 8"), unless another run is named.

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

No pin lies within 30 um of the northeast corner on either edge.

Every release keeps this outline and these pins. Release 1.2 is a new layout,
but its floorplan places every pin from a table written from release 1.1's
final layout, and sign-off's ``[frozen]`` table compares ports, pins, pin order
and outline with release 1.0's placement stage, so a top that has placed
release 1.0 or 1.1 takes release 1.2 without moving anything. Its views and
timing are new. Release 1.4 is another new layout in the same way (section
Release 1.4).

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
release 1.4 the nine clusters beyond the units' are all cover clusters, and no
free point is more than 53.7 um from a cluster (release 1.2: 54.1 um). No
spare flop is included. All 625 cells are free. The table gives each
cluster's centre on the die in release 1.4, copied from the placement stage's
report ``place/spares.txt`` of sign-off run 8's build (the working tree's
build gave the same report).

.. list-table::
   :header-rows: 1

   * - cluster
     - unit
     - x (um)
     - y (um)
   * - 0
     - ``u_flush``
     - 144.2
     - 34.9
   * - 1
     - ``u_flush``
     - 144.3
     - 67.4
   * - 2
     - ``u_flush``
     - 175.9
     - 30.1
   * - 3
     - ``u_flush``
     - 184.0
     - 53.4
   * - 4
     - ``u_flush``
     - 184.9
     - 74.8
   * - 5
     - ``u_ingest``
     - 69.4
     - 76.9
   * - 6
     - ``u_page_writer``
     - 257.1
     - 37.8
   * - 7
     - ``u_page_writer``
     - 286.7
     - 92.0
   * - 8
     - ``u_regs``
     - 303.8
     - 117.3
   * - 9
     - ``u_stats``
     - 58.9
     - 35.9
   * - 10
     - ``u_stats``
     - 57.3
     - 65.9
   * - 11
     - ``u_stats``
     - 98.8
     - 51.3
   * - 12
     - ``u_stats``
     - 133.1
     - 13.6
   * - 13
     - ``u_window``
     - 60.0
     - 126.2
   * - 14
     - ``u_window``
     - 139.3
     - 121.6
   * - 15
     - ``u_window``
     - 157.0
     - 134.9
   * - 16
     - cover
     - 239.0
     - 151.0
   * - 17
     - cover
     - 7.0
     - 23.1
   * - 18
     - cover
     - 305.0
     - 17.1
   * - 19
     - cover
     - 219.0
     - 7.1
   * - 20
     - cover
     - 41.0
     - 169.1
   * - 21
     - cover
     - 217.0
     - 107.0
   * - 22
     - cover
     - 9.0
     - 83.0
   * - 23
     - cover
     - 197.5
     - 170.9
   * - 24
     - cover
     - 280.6
     - 171.0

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
because their drops add. The block's own drop, from sign-off's IR check with
the grid fed over all its M7 straps, is 0.40% on VDD and 0.40% on VSS at the
typical corner (2.80 and 2.81 mV of 0.7 V). The levels above may therefore use
about 2.6% per rail. The IR check draws the power of sign-off's power check,
87.8 mW over the full-load window, in which each SRAM carries its Liberty power
and its stated power together (section Power). The SRAMs are counted twice
there, so the drop is on the safe side. The SRAM power in it is an estimate.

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
back into the timer with a top that only instantiates the block, and checks
that every port meets its budget below at both corners. The views are those of
the ``func`` mode, so the ``shift`` mode's budgets are not checked on them.

Caveats of the views:

- The SRAMs (fakeram) have typical timing and power views only. Sign-off
  derates them by 10% at both corners, and every path through them, in the
  Liberty views too, is an estimate.
- ``LANES`` = 8 is the only configuration that has been synthesized, laid out
  and signed off. ``LANES`` = 4 passes the testbench only.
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
as sign-off's ``clocks`` check measured it on release 1.4's layout:

.. list-table::
   :header-rows: 1

   * - corner
     - ``clk``
     - ``cfg_clk``
   * - slow (SS, 0.63 V, 100 C)
     - 297.9 ps
     - 293.4 ps
   * - typical
     - 221.4 ps
     - 218.4 ps
   * - fast
     - 178.9 ps
     - 177.5 ps

The port budgets below count from these arrivals, and the Liberty views give
the early and late arrival of the reference register in their headers. Clock
skew at the registers of port paths is 17.2 ps at the slow corner.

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
register side has seen it; a register access in flight then is answered with
SLVERR, without effect, and an access offered in the first cycle after
``rst_n`` rises is taken by the sixth ``clk`` edge. ``cfg_rst_n`` alone resets
the AXI4-Lite side and leaves the data path running with its settings.

``rst_n`` holds ``kv_tready`` and ``attn_req_ready`` low in the cycle it is low,
through a gate with no register, so both are port-to-port paths. With
``rst_n``'s 400 ps input delay and the readies' output delays (400 ps and
450 ps) the block keeps 170 ps and 120 ps of the 1 ns cycle less 30 ps of
uncertainty for them, and met them with 21.5 ps to spare at the slow corner
(the block's worst setup path in release 1.4).
The top must register ``rst_n`` close to the block's north edge and take the
readies directly into their partners' registers.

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
     - delay outside the block
   * - KV ingest
     - west
     - 400 ps of 1 ns
   * - ``rst_n``
     - north, beside ``attn_req_ready``
     - 400 ps; it also gates ``kv_tready`` and ``attn_req_ready`` through a
       gate with no register, so the top should register it close to the
       block
   * - ``cfg_rst_n``
     - east
     - 400 ps of 2 ns
   * - attention read
     - north
     - 450 ps
   * - AXI4 master
     - south
     - 550 ps
   * - AXI4-Lite
     - east
     - 900 ps of 2 ns
   * - completion stream, interrupt
     - east
     - 500 ps
   * - scan
     - east
     - 2.5 ns of 10 ns, ``shift`` mode

Scan chains
-----------

The block has 16 scan chains, each from ``scan_in[i]`` to ``scan_out[i]``,
shifted with ``scan_en`` high in the ``shift`` mode (section Port budgets).
The chains are stitched after the clock trees, in the order of the trees'
leaves, and each begins and ends at a flop within 50 um of its ports. The 89
``cfg_clk`` flops form one segment on chain 2, behind a lockup latch, and
every chain holds 872 flops. The table below gives each chain's ends in
release 1.4; the whole order is in the hand-off netlist, and the tester's
patterns must be made again from it. It was written by ``scripts/chain_table``
from the clock-tree stage's chain table (``cts/chains.txt``) of sign-off run
8's build and is not edited by hand. The distances are x plus y, in um, from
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
     - ``u_page_writer.u_writer.m_axi_wdata[92]$_DFF_P_`` (19.2)
     - ``u_page_writer.u_writer.m_axi_wdata[9]$_DFF_P_`` (14.6)
   * - 1
     - 872
     - 0
     - 0
     - ``u_page_writer.u_writer.m_axi_wdata[93]$_DFF_P_`` (15.6)
     - ``u_page_writer.u_writer.burst_error$_SDFF_PP0_`` (16.4)
   * - 2
     - 872
     - 89
     - 1
     - ``u_regs.u_axil_port.answer_code[0]$_SDFFE_PP0P_`` (17.9)
     - ``u_page_writer.u_writer.m_axi_bready$_DFF_P_`` (16.9)
   * - 3
     - 872
     - 0
     - 0
     - ``u_page_writer.u_cpl_queue.record[46]$_DFF_P_`` (13.8)
     - ``u_page_writer.u_writer.m_axi_wdata[124]$_DFF_P_`` (28.8)
   * - 4
     - 872
     - 0
     - 0
     - ``u_page_writer.u_cpl_queue.record[41]$_DFF_P_`` (14.4)
     - ``u_page_writer.u_writer.burst_response$_SDFF_PP0_`` (17.7)
   * - 5
     - 872
     - 0
     - 0
     - ``u_page_writer.u_cpl_queue.record[37]$_DFF_P_`` (15.0)
     - ``u_page_writer.u_writer.m_axi_wdata[91]$_DFF_P_`` (29.8)
   * - 6
     - 872
     - 0
     - 0
     - ``u_page_writer.u_cpl_queue.g_entry[0].value[46]$_DFF_P_`` (15.4)
     - ``u_page_writer.u_writer.aw_page[13]$_DFFE_PP_`` (43.0)
   * - 7
     - 872
     - 0
     - 0
     - ``u_page_writer.u_cpl_queue.record[44]$_DFF_P_`` (15.6)
     - ``u_page_writer.u_writer.aw_page[20]$_DFFE_PP_`` (42.3)
   * - 8
     - 872
     - 0
     - 0
     - ``u_page_writer.u_cpl_queue.record[36]$_DFF_P_`` (15.7)
     - ``u_page_writer.u_writer.m_axi_wdata[90]$_DFF_P_`` (27.0)
   * - 9
     - 872
     - 0
     - 0
     - ``u_page_writer.u_cpl_queue.g_entry[3].value[46]$_DFF_P_`` (16.1)
     - ``u_page_writer.u_writer.m_axi_wdata[119]$_DFF_P_`` (27.4)
   * - 10
     - 872
     - 0
     - 0
     - ``u_page_writer.u_writer.m_axi_wdata[1]$_DFF_P_`` (18.8)
     - ``u_page_writer.u_writer.m_axi_wdata[98]$_DFF_P_`` (25.9)
   * - 11
     - 872
     - 0
     - 0
     - ``u_page_writer.u_writer.m_axi_wdata[94]$_DFF_P_`` (18.6)
     - ``u_page_writer.u_cpl_queue.g_entry[3].value[23]$_DFF_P_`` (43.5)
   * - 12
     - 872
     - 0
     - 0
     - ``u_page_writer.u_writer.m_axi_wdata[97]$_DFF_P_`` (17.9)
     - ``u_page_writer.u_writer.aw_page[18]$_DFFE_PP_`` (41.2)
   * - 13
     - 872
     - 0
     - 0
     - ``u_page_writer.u_writer.m_axi_wdata[95]$_DFF_P_`` (17.8)
     - ``u_page_writer.u_writer.m_axi_wdata[123]$_DFF_P_`` (28.0)
   * - 14
     - 872
     - 0
     - 0
     - ``u_page_writer.u_writer.m_axi_wdata[96]$_DFF_P_`` (17.4)
     - ``u_page_writer.u_writer.m_axi_wdata[78]$_DFF_P_`` (29.6)
   * - 15
     - 872
     - 0
     - 0
     - ``u_page_writer.u_writer.m_axi_wdata[99]$_DFF_P_`` (15.9)
     - ``u_page_writer.u_writer.m_axi_wdata[16]$_DFF_P_`` (30.7)

Power
-----

Power at the typical corner over the steady window of each bench run, on the
routed netlist of release 1.4 with its parasitics (``scripts/power``, run by
the own checks in the working tree's build, whose final layout equals sign-off
run 8's; run 8's own checks gave the same idle and partial shares). In these
runs the SRAM models hold their read data between
reads, as the macros do, and the switching of the SRAMs' read-data nets is in
the SRAM rows. The SRAM rows rest on the fakerams' typical-only Liberty views
and are estimates. The requirements state the SRAMs' power at 1 GHz as 42 mW
in all (6 mW per 256x256, 4 mW per 256x128 and 3 mW per 64x256 macro), also an
estimate.

These runs have no cell delays, so they leave out glitches. The glitch row is
the extra standard-cell power of the same netlist simulated with its routed
delays over 4,000 cycles of the full-load window (``scripts/glitch_power``,
run by ``make trial-figures`` on the working tree's build, whose final layout
equals sign-off run 8's). It is an estimate and comes on top of the full-load
standard-cell row.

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
     - 11.198
     - 8.318
     - 0.040
     - 19.557
   * - full
     - glitches in standard cells (estimate)
     - 1.061
     - 0.984
     - 0.000
     - 2.045
   * - full
     - SRAMs, read-data nets included (estimate)
     - 24.264
     - 0.595
     - 1.160
     - 26.019
   * - partial (attention reads only)
     - standard cells
     - 2.558
     - 2.180
     - 0.054
     - 4.792
   * - partial
     - SRAMs (estimate)
     - 24.223
     - 0.080
     - 1.160
     - 25.463
   * - idle (enabled, no traffic)
     - standard cells
     - 1.534
     - 1.016
     - 0.038
     - 2.588
   * - idle
     - SRAMs (estimate)
     - 24.210
     - 0.000
     - 1.160
     - 25.370

Idle and partial load are 13.2% and 24.5% of full-load standard-cell power,
without glitches. The idle and partial runs were not simulated with delays, so
their glitches are not known. The SRAMs' Liberty figure is nearly all clock-pin
power, 2.69 mW per macro at 1 GHz whatever its size.

For the top's budget we give 62.2 mW at full load and the typical corner, an
estimate that counts the SRAMs once: 19.56 mW of standard cells, 0.60 mW on
the SRAMs' read-data nets and the SRAMs at their stated 42 mW, without the
2.05 mW of glitches. Sign-off's power check reports 87.8 mW for the same
window, because it adds the stated power to each SRAM's Liberty power (run
record "SRAM power in sign-off, release 1.0"). Its IR check runs at those
87.8 mW.

Leakage
-------

Standby power in a hot phone is mostly leakage, so we give it at the slow
corner beside the typical one. ``make leakage`` runs ``scripts/leakage`` on
the hand-off netlist, and the figures below come from release 1.4's netlist
in the working tree's build, whose final layout equals sign-off run 8's.
The
standard cells are read with the kit's TT and SS views. The SRAMs have typical
views only, so their figure is that view's at both corners and is an estimate.

.. list-table::
   :header-rows: 1

   * - part
     - typical (TT, 0.7 V, 25 C), mW
     - slow (SS, 0.63 V, 100 C), mW
   * - standard cells
     - 0.038
     - 0.312
   * - of them, the spare cells
     - 0.00006 (release 1.2's figure, the same cells at the same tie levels)
     - 0.0006
   * - SRAMs (estimate, typical view at both corners)
     - 1.160
     - 1.160

The report has no activity, so each cell's state-dependent leakage is weighted
with the block's inputs at duty 0.5 and the states that follow from them
through the logic. This is why the typical figure differs from the 0.040 mW of
the full-load row above, which weights the states of the bench run. The
standard cells leak 8.1 times more at the slow corner than at the typical one.
Release 1.1's cells leaked 0.3895 mW and release 1.2's 0.4132 mW at the slow
corner, with 7.8% and 9.5% SLVT cells, which their setup repair chose; release
1.4 has 5.4%.
The SRAMs' views give 128.9 uW for every macro, whatever its size, and nothing
at 100 C, so their leakage at the slow corner is likely higher than 1.16 mW.
The kit gives no figure for how much higher.
