Scan chain ends by the ports
============================

The clock-tree stage stitches the 16 scan chains again once the trees stand
(run record "Scan order after the clock tree"). Until now it cut one tree
order, ``cfg_clk`` first, into 16 pieces, so all 89 ``cfg_clk`` flops and the
lockup latch sat at the head of chain 0, whose ``scan_in[0]`` is at the
southeast corner, and each chain's first and last flops could lie anywhere on
the die. Every scan port is on the east edge, and the func mode gives them the
default 400 ps budget, so the stage's setup repair started from -255 ps on
``scan_out[1]``.

Change
------

Each chain now begins and ends with flops already placed by its ports. The
reorder pairs every ``scan_in`` and ``scan_out`` port with the nearest free
flop within 50 um (x plus y), nearest pair first. The head of the ``cfg_clk``
chain must be a ``cfg_clk`` flop, and every other end flop a ``clk`` flop. No
flop is moved, because a leaf net stretched to a port would break the clock
slew limit and the port registers' skew. The southeast corner, between the
staging SRAM and the east edge, holds 20 flops within 28 um of its 8
``scan_in`` and 16 ``scan_out`` ports, and the other 4 end flops there come
from 40 to 42 um up the edge, so 50 um leaves a few um for a changed placement.
Where a port has no flop left in reach, the stage stops with a message naming
the chain and the port.

The flops between the ends keep the tree order, leaf net by leaf net. That
order starts at the ``cfg_clk`` head and is cut into 16 segments of 870 flops.
The first segment, with the other 88 ``cfg_clk`` flops, goes to the chain of
``scan_in[2]`` to ``scan_in[9]`` (by the register unit) nearest the
``cfg_clk`` flops' centroid, which is chain 2. The other segments go to the
other chains in the pairing with the least wire to the chain's end flops,
either way round. Each chain keeps its port buffers, and the repeaters that
the placement stage had put between a port buffer and the old end flop are
taken out (63 of them).

With the heads by the ports, the 16 ``scan_in`` paths missed hold by 22 to
47 ps (worst of both modes and corners), and a first build showed that the stage's
hold repair put 2 to 4 buffers at each first flop's SI. The stage now adds
``BUFx2`` delay cells on the port buffer's output, beside it, until the SI has
10 ps (the last stage's 6 ps margin and 4 ps for the routed wire). It took 3
cells on ``scan_in[2]`` and 4 on each of the others, 63 in all. In the final
layout every ``scan_in`` path holds its port buffer and these delay cells
only, so the last stage added nothing on them.

The chain table ``cts/chains.txt`` now gives each chain's first and last flop
and their distances from the ports, and the chain holding the ``cfg_clk``
flops. The scan shift check compares the end flops with the final netlist as
well as the counts.

Results
-------

Before is the start commit cfc3179, built whole (in a build folder of
its own). After is commit 4f20696, built by ``make eco gds
views`` with the default threads in a second build folder, over a copy
of the before build. The floorplan and placement were redone there and gave
the same placement metrics. The clock trees came out the same (clk latency 283
to 305 ps, skew 22.0 ps, largest register slew 50.5 ps). The timing figures
are the flow's timing step on the final layout.

The tree stage's setup repair, first rows::

   before
        0 | 0 |    0 |   0 | 0 |  0 | +0.0% | -255.531 | -2919.0 | 108 | scan_out[1]
       1s | 0 | 4781 |   0 | 0 |  4 | -0.0% |  -14.483 |   -56.4 |   5 | scan_out[1]
   after
        0 | 0 |    0 |   0 | 0 |  0 | +0.0% |  -45.433 | -1910.6 | 101 | u_window.u_value_queue.g_entry[1].high_data[62]$_DFF_P_/D
       1s | 0 | 4890 |   0 | 0 | 36 | +0.0% |  -35.217 | -3238.9 | 127 | u_stats.u_write_word.q[14]$_DFF_P_/D
       2b | 887 | 8682 | 581 | 0 | 36 | -0.1% | -18.695 |  -234.0 |  21 | kv_tready

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - setup repair start, tree stage
     - -255.5 ps, ``scan_out[1]``
     - -45.4 ps, a ``u_window`` register
   * - setup repair, cells resized (up, down, threshold)
     - 7,146 (916, 1,197, 5,033)
     - 11,436 (1,439, 1,625, 8,372)
   * - setup repair, buffers removed and inserted
     - 0 and 0
     - 887 and 581
   * - setup repair, cones of logic rebuilt
     - none reported
     - 355
   * - setup repair, pins swapped
     - 7
     - 37
   * - setup repair end, tree stage
     - -10.4 ps, ``kv_tready``
     - -13.8 ps, ``kv_tready``
   * - setup, func, slow and fast
     - +14.35 ps, +77.18 ps
     - +16.84 ps, +77.24 ps
   * - setup, shift, slow and fast
     - +4,763.93 ps, +4,876.01 ps
     - +4,743.06 ps, +4,869.32 ps
   * - hold, func and shift, slow and fast
     - +13.10 ps, +6.09 ps
     - +16.53 ps, +6.30 ps
   * - hold cells, tree stage
     - 386
     - 380, and 63 ``scan_in`` delay cells
   * - hold cells, last stage
     - 35
     - 21
   * - area after the tree stage and the last stage
     - 27,477 um2, 27,481 um2
     - 27,473 um2, 27,475 um2
   * - scan hops after the reorder (tree stage log)
     - 13,937, 13,370 on one leaf net, 32,326 um
     - 13,937, 13,340 on one leaf net, 38,408 um
   * - buffers on scan hops, final layout
     - 9 on 7 hops
     - 220 on 130 hops
   * - farthest first and last flop from its port, final layout
     - 414.4 um, 401.8 um
     - 18.4 um, 41.8 um

The repair no longer starts from a scan port, but it did not get smaller. It
sizes every cell together before routing, whichever ends fail, and here it
resized 4,290 more cells, took out and put back buffers and rebuilt 355 cones
of logic. Its slack at each row depends on the whole placement, as earlier
trials found (run record "Release 1.2 trials"), so one build cannot tell
whether this growth comes from the new order. The hops grew by 6,082 um with the
30 hops from an end flop to its segment of the tree order, and the
stage's design repair added 106 buffers against 95 before. Which of the 220
buffers on scan hops are repeaters and which hold cells was not counted. The stage's "SRAM and root cells" count in its log is -40, because it is
taken after the reorder and the 63 removed repeaters fall into it.

End flops of the final layout, in um (x plus y) from their ports:

.. list-table::
   :header-rows: 1

   * - chain
     - first flop
     - from ``scan_in``
     - last flop
     - from ``scan_out``
   * - 0
     - ``u_page_writer.u_writer.m_axi_wdata[99]``
     - 18.4
     - ``u_page_writer.u_writer.m_axi_wdata[9]``
     - 14.0
   * - 1
     - ``u_page_writer.u_writer.m_axi_wdata[94]``
     - 14.9
     - ``u_page_writer.u_writer.aw_page[2]``
     - 40.5
   * - 2 (``cfg_clk``)
     - ``u_regs.u_axil_port.s_axil_awready``
     - 17.6
     - ``u_page_writer.u_writer.aw_page[1]``
     - 40.6
   * - 3
     - ``u_page_writer.u_cpl_queue.record[46]``
     - 12.9
     - ``u_page_writer.u_writer.m_axi_wdata[95]``
     - 29.4
   * - 4
     - ``u_page_writer.u_cpl_queue.record[35]``
     - 13.9
     - ``u_page_writer.u_writer.aw_page[3]``
     - 41.5
   * - 5
     - ``u_page_writer.u_cpl_queue.record[41]``
     - 14.3
     - ``u_page_writer.u_writer.m_axi_wdata[119]``
     - 29.2
   * - 6
     - ``u_page_writer.u_cpl_queue.g_entry[1].value[46]``
     - 14.4
     - ``u_page_writer.u_writer.m_axi_wdata[1]``
     - 31.0
   * - 7
     - ``u_page_writer.u_cpl_queue.record[44]``
     - 14.6
     - ``u_page_writer.u_writer.m_axi_wdata[16]``
     - 31.4
   * - 8
     - ``u_page_writer.u_cpl_queue.g_entry[2].value[46]``
     - 15.2
     - ``u_page_writer.u_writer.burst_response``
     - 15.8
   * - 9
     - ``u_page_writer.u_cpl_queue.g_entry[3].value[46]``
     - 15.3
     - ``u_page_writer.u_writer.m_axi_bready``
     - 17.5
   * - 10
     - ``u_page_writer.u_writer.m_axi_wdata[96]``
     - 18.3
     - ``u_page_writer.u_writer.burst_error``
     - 15.4
   * - 11
     - ``u_page_writer.u_writer.m_axi_wdata[92]``
     - 18.2
     - ``u_page_writer.u_writer.m_axi_wdata[124]``
     - 30.7
   * - 12
     - ``u_page_writer.u_writer.m_axi_wdata[90]``
     - 17.8
     - ``u_page_writer.u_writer.aw_page[16]``
     - 41.8
   * - 13
     - ``u_page_writer.u_writer.m_axi_wdata[93]``
     - 17.4
     - ``u_page_writer.u_writer.m_axi_wdata[78]``
     - 27.8
   * - 14
     - ``u_page_writer.u_writer.m_axi_wdata[97]``
     - 16.6
     - ``u_page_writer.u_writer.m_axi_wdata[91]``
     - 28.5
   * - 15
     - ``u_page_writer.u_writer.m_axi_wdata[98]``
     - 15.9
     - ``u_page_writer.u_writer.m_axi_wdata[123]``
     - 29.1

Sign-off's clocks check alone (``signoff run signoff/kvq.toml --only clocks``)
passed on the after layout, with a clock slew of 40.1 ps and a port register
skew of 13.5 ps on ``clk`` and 1.3 ps on ``cfg_clk`` (func, slow corner). It was
not run on the before layout.

Checks
------

The scan shift check passed on the after layout's views netlist with 16 chains
of 872 against ``cts/chains.txt``, its counts and its end flops.
``make scan-reorder-check-bad`` passed. Its clean run gave the stage's counts
again, and the two new faults, the ``cfg_clk`` flops or the southeast corner's
flops moved away from the ports, stopped the reorder at its reach guard
(``chain 2: no cfg_clk flop left within 50 um of scan_in[2]`` and ``chain 0:
no clk flop left within 50 um of scan_in[0]``). The clean run's end flops are
left out of that comparison: the stage's detailed placement moves flops by
fractions of a um after the reorder, and the clean run then picked other last
flops for chains 1, 2, 3, 14 and 15, each within 0.6 um as near its port. ``make scan-ends-check-bad`` swaps two last
flops in a copy of the table, and the scan shift check failed on it as it
should.

Since commit 061389c the scan shift check also measures each end flop's
distance from its port on the final layout (flop centre to pin centre, x plus
y) and fails above the stage's 50 um reach. On release 1.4's layout the worst
is 43.9 um (chain 11's last flop from ``scan_out[11]``; the stage's table
gives 43.5 um, and the flop stands at the same place in the clock-tree and the
final DEF, so the 0.4 um lies in how the two measure and was not traced). ``make
scan-ends-check-bad`` also moves chain 0's first flop 60 um west in a copy of
the final DEF, and the check failed on it at 79.4 um.

``make build/kvq/hold/cells.txt`` failed on the after layout: the hold table
script stops at ``hold7173``, a tree-stage hold buffer whose only load is an
AND2 gate, which it cannot give a cause. The hold cell counts above were taken
from the hold-cell names in each stage's DEF. The ``scan_in`` delay cells are
named ``scan_in_delay_*`` and are not counted as hold cells. Neither the whole
set of own checks nor sign-off beyond its clocks check was run, and the change
was tried with one placement only.
