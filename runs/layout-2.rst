Layout 2: LVT clock tree, the whole back end from make
======================================================

The whole flow from the RTL of commit 4d65da5 to the GDS, views and picture
ran from one ``make`` call, with the ECO stage balancing the ``cfg_clk`` root
on extracted parasitics (layout 1). The one change against layout 1 is the
clock tree's cells. Paths through the SRAMs rest on their typical-only views,
so every slack here is an estimate.

Cause and change
----------------

In layout 1 the RVT tree had about 460 ps of insertion. Port budgets count
from the mean clock arrival, and the 5% late and early derates on the two
latencies of a port path cost about 60 ps there. We built the tree of LVT
buffers instead (BUFx4f to BUFx16f). Insertion fell to 292 to 314 ps by the
tree's estimate, the tree took 881 cells in place of 1,331, hold repair at the
tree stage 2,152 buffers in place of 2,780, and setup repair took 259 cells out
where it had added 64. The SLVT share stayed at about 7%.

Results
-------

Timing from the layout tool's report on its extracted parasitics, both corners
in one session, and from sign-off's ``slack``, ``electrical`` and ``clocks``
checks on the final DEF (one corner a session, its own extraction).

.. list-table::
   :header-rows: 1

   * - figure
     - layout 1 after the ECO
     - layout 2 after the ECO
   * - setup WNS / TNS, slow corner
     - -73.4 ps / -163.4 ps, 5 ends
     - -56.5 ps / -109.0 ps, 2 ends
   * - setup WNS, fast corner
     - 3.5 ps
     - 11.8 ps
   * - hold WNS, slow and fast corner
     - 22.9 ps, 10.4 ps
     - 29.1 ps, 10.5 ps
   * - clk mean less cfg_clk mean, slow and fast (scripts/skew, OpenROAD SPEF)
     - not measured
     - -5.1 ps, -5.2 ps
   * - global route overflow
     - 0
     - 0
   * - detailed route violations
     - 1
     - 1
   * - cell area
     - 27,638 um2
     - 27,510 um2
   * - cells without taps and fillers
     - 52,136
     - 51,292

Sign-off's ``electrical`` and ``clocks`` checks passed. Its ``slack`` check
failed on one item, setup of the outputs at the slow corner, by 12.6 ps from
``rst_n`` to ``attn_req_ready`` and 11.6 ps to ``kv_tready``. Its worst hold
slack was 10.1 ps. The two failing paths are combinational from ``rst_n`` on
the east edge to the ready outputs on the west and north edges, with 120 ps
left between the two port budgets. No layout closes them; the RTL or the reset
budget has to change.

.. list-table::
   :header-rows: 1

   * - stage
     - seconds
   * - clock trees and repair
     - 313
   * - routing
     - 58
   * - ECO
     - 61
   * - GDS
     - 25
   * - views (extraction, two corners)
     - about 110
   * - picture
     - 17

The one router violation is still the P1 to P2 gap of the floorplan.
