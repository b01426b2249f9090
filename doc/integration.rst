Integration notes
=================

Chinquapin-KVQ is delivered as one hard macro, ``kvq``, for the NPU top, which
places eight copies, one per KV head. These notes give what the top needs to
place, connect, time and power it.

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

Clocks
------

``cfg_clk`` must be ``clk`` divided by two from the same root, so that every
rising edge of ``cfg_clk`` coincides with one of ``clk``. The block times the
paths between them as ordinary one-cycle ``clk`` paths and has no synchronizers.
Inside the block the ``cfg_clk`` root is delayed to match the mean insertion of
the ``clk`` tree within 20 ps. The top should deliver both clocks to the pins
with the same latency. In the ``shift`` mode both clocks run at 100 MHz from
the tester clock.

Resets
------

``rst_n`` is the ``ARESETn`` of every ``clk`` interface: the NoC port, the
projection engine's stream, the attention engine's port and the completion
consumer must be reset with it. ``cfg_rst_n`` is the AXI4-Lite interface's
reset. Both are synchronous, each to its own clock, and each may be applied
alone (the interface specification, section Reset).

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
     - budget inside the block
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

Power
-----

The block's supply pins are its M7 straps. The top's M8 and M9 land on them.
The requirement's 3% static drop per rail is shared between the levels, since
their drops add. The block's own grid is sized for about 1.5% from the M7
pins, so the top may use the rest.

Keep-out
--------

The top's process and thermal monitor sits in the 30 x 30 um keep-out at the
block's northeast corner. No cell is placed there, and M1 to M4 are blocked.
M5 to M7 wires of the block may cross it.
