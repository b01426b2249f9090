Chinquapin-KVQ specification
============================

Chinquapin-KVQ is the KV-cache quantize-and-page unit of one KV head. It takes
each new token's key and value (128 BF16 channels each) from the projection
engine, keeps the two most recent 32-token groups at full precision for the
attention engine, and turns every closed group into a 4,736-byte INT4 page that
it writes to DRAM. It is one flat ASAP7 macro clocked at 1.1 GHz at the slow
corner (SS, 0.63 V, 100 C), and the same layout also serves the 1.0 GHz grade.
The NPU places eight copies.

The ports, the registers and every case where two requests meet on one
resource are specified in the interface specification (doc/interface.rst).
This document covers how the block works inside: units, memories, arithmetic,
clocking and floorplan. The reference model in ``model/`` follows this text and
is the arbiter of every bit of a page.

Data flow
---------

A token arrives as 32 AXI4-Stream beats of 128 bits: 16 key beats and then 16
value beats. Beat ``b`` of the key half carries channels ``8b`` to ``8b+7``,
channel ``8b+i`` in bits ``[16i+15:16i]``. The value half is laid out the same
way. ``kv_tlast`` marks beat 31 of every token.

Two beats form one 256-bit window word of 16 channels, the even beat in the low
half. A token is 8 key words and 8 value words. A 32-token group fills exactly
one 256x256 macro for its keys and one for its values.

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - job
   * - ingest
     - ``kvq_ingest``
     - AXI4-Stream slave, beat and token counters, framing check, word pairing,
       forwards every beat to the statistics unit
   * - window
     - ``kvq_window``
     - four 256x256 macros, write queues, per-macro arbiters, attention read
       path, slot states and the published window
   * - channel statistics
     - ``kvq_stats``
     - two 64x256 macros: running key min/max, value token min/max, key and
       value parameters; drives the divider
   * - divider
     - ``kvq_divider``
     - one pipelined divider for ``r = 15/d`` and ``scale = d/15``
   * - flush controller
     - ``kvq_flush``
     - reads the closed group and its parameters in flush order and feeds the
       lanes and the packer
   * - quantizer lanes
     - ``kvq_lane``
     - ``LANES`` lanes: subtract, multiply, round, clamp
   * - page writer
     - ``kvq_page_writer``
     - packs codes and parameters into pages in three 256x128 staging macros,
       AXI4 master, free list, completion queue
   * - registers
     - ``kvq_regs``
     - AXI4-Lite slave on ``cfg_clk``, control, status, interrupt

Groups and slots
----------------

Groups are numbered from 0 after reset by a 16-bit sequence number that wraps.
Group ``g`` uses slot ``g mod 2``: macros ``K[s]`` and ``V[s]`` and parameter set
``s``. A window macro is in one of three states.

.. list-table::
   :header-rows: 1

   * - state
     - entered when
     - left when
   * - filling
     - the first word of its group is written
     - its group closes (the last beat of token 31 is accepted)
   * - closed
     - its group closes
     - the flush has read its last word of that macro (released)
   * - released
     - the flush releases it
     - the first word of the group two later is written

A macro is never filling and closed at once. A refill write to a macro that is
still closed waits in the write queue, so ingest stalls while the flush is
behind. With eight lanes the flush of a group takes 1,024 cycles, exactly as
long as the next group takes to fill.

Flush order
-----------

The flush of group ``g`` reads, in this order:

1. the values of tokens 0 to 17, token by token, words 0 to 7 (144 words);
2. all keys channel-group-major: for channel group ``c`` from 0 to 7 (channels
   ``16c`` to ``16c+15``, window word ``c``), tokens 0 to 31 (256 words);
3. the values of tokens 18 to 31 (112 words).

``K[s]`` is released when the data of its last key word has returned, ``V[s]``
likewise after step 3. A word is read once
per ``16/LANES`` cycles. The flush of a group starts when the group has closed,
no word of it is still queued for ``V[s]`` or ``K[s]``, the value parameters of
tokens 0 to 15 are written, and the page writer has a free staging page. With
the flush running back to back, the first read comes 2 cycles after the close
is seen, and the next page may start in the cycle that ends the previous one. Key flushing of a
channel group waits until its key parameters are written.

Window and arbitration
----------------------

Each window macro has one port and serves one access a cycle. Requests are
registered; the arbiter decides in the next cycle from the registered requests
and drives the macro pins; the read data is registered in the cycle after.

The K and V sides each have a write queue of five words. On a macro that is
filling, attention wins over ingest, except that ingest wins while its queue
holds three or more words, holds a token's last word, or holds a word older
than 8 cycles. Words still queued for a macro whose group has just closed win
over attention. On a closed macro the flush read wins and attention takes the
other cycles. A released macro serves attention alone until its refill starts.

On a closed macro the order is: queued words of its own group, then the flush,
then attention. On a released macro it is a pending flush read, then the
refill's first write once the removal wait is over, then attention. The "three
or more words" rule counts complete words, and a word becomes urgent in its
ninth cycle in the queue. Up to two closed groups can wait for the flush.

The published window (``attn_win_*``) counts a token only once both its key
word 7 and its value word 7 are in the macros, one cycle after the later of the
two writes. ``attn_win_valid[s]`` falls at the edge after the one that accepts
the first beat of the group two later, because the window's registers load
from the registered beat. A slot therefore stays readable through a pause
between groups. At that same edge ``attn_win_seq[s]`` takes the new group's
number, the token count and ``attn_win_closed[s]`` clear, and the removal wait
starts. Valid rises again with the first published token, and closed means 32
tokens. After ``rst_n`` both halves of ``attn_win_seq`` read 0, and a slot's
first group shows its number the same way, at the edge after its first beat is
accepted. With no attention read or flush on the filling macros, a token is
counted at most 4 cycles after its last beat is accepted: the words are written
as they arrive, and the token's last word waits for nothing. The refill's first
write waits at least 4 cycles after the fall and until every read that was
accepted while the slot was valid, or less than 4 cycles after the fall, has
been served. Those reads return the old group's word. Later reads do not hold
the refill back, so a steady stream of them cannot starve it.

The attention rates of the requirements, reads in three of every four cycles
from the filling group and in every other cycle from the group under flush,
are the most that attention asks of each group, not of both at once. They hold
when the reads are spread over the group's ``K[s]`` and ``V[s]``. In a
simulation of the RTL at eight lanes that is not among the project's tests,
with ingest at one beat a cycle over groups 1 to 4 and reads of random
published words of both macros, the block answered 99% of the reads asked of
the filling group within 8 cycles of the request, and took every read asked of
the group under flush. When every read targets the one macro being written,
that single-port macro would be busy in every cycle (writes in one of four,
reads in three of four). Attention then gets about 7 of every 8 reads that it
asks for, 0.66 words a cycle in the same simulation, whose attention engine
holds a refused request and asks nothing new meanwhile.

Attention reads
---------------

The attention address is ``{kv, slot, token[4:0], word[2:0]}``. An accepted
request is answered after 4 cycles when it meets no contention: request
register, arbitration, macro read, output register at the north edge. Under
contention the answer is later; answers always return in request order.

Channel statistics memories
---------------------------

The macros ``S0`` and ``S1`` are 64 words of 256 bits and have no write mask.

Running key statistics
~~~~~~~~~~~~~~~~~~~~~~

A word holds the running minimum and maximum of eight channels: channel
``8b+i`` has its minimum in bits ``[32i+15:32i]`` and its maximum in bits
``[32i+31:32i+16]``. Token ``t`` reads the word of key beat ``b`` from
``S[t mod 2]`` and writes the updated word to ``S[(t+1) mod 2]``, at address
``16p + b``, where ``p`` is the group's parity. Token 0 writes without reading.
The final statistics of a group are therefore in ``S0``, words ``16p`` to
``16p+15``, after token 31.

Value token statistics
~~~~~~~~~~~~~~~~~~~~~~

The minimum and maximum over a token's 128 value channels are kept in
registers while its value beats arrive.

Parameters
~~~~~~~~~~

Set ``p`` lives in ``S[p]`` from word 32 on.

.. list-table::
   :header-rows: 1

   * - words
     - content
   * - 32 to 47
     - key ``r`` and zero point, eight channels a word: channel ``8w+i`` of word
       ``32+w`` has ``r`` in ``[32i+15:32i]`` and the zero point in
       ``[32i+31:32i+16]``
   * - 48 to 55
     - key scale, sixteen channels a word: channel ``16w+i`` in bits
       ``[16i+15:16i]`` of word ``48+w``
   * - 56 to 59
     - value ``r`` and zero point, eight tokens a word, laid out like keys
   * - 60 to 61
     - value scale, sixteen tokens a word
   * - 62 to 63
     - not used

Value parameters are collected in a register and written as a whole word once
eight tokens (or sixteen, for scales) are complete. All parameter writes and
flush reads use the cycles that key beats leave free. Key parameter work starts
at the close, and value work takes the divider first. A set's progress is
cleared when the flush releases that slot's macro.

The flush loads parameters in eleven units a group, into two banks of 16
entries that alternate.

.. list-table::
   :header-rows: 1

   * - unit
     - words read
     - parameter beats written
   * - values, tokens 0 to 7
     - 56
     - value beats 0 and 1
   * - values, tokens 8 to 17
     - 58, 57
     - value beats 2 to 5
   * - key channel group ``c`` (8 units)
     - ``32+2c``, ``33+2c``
     - key beats ``4c`` to ``4c+3``
   * - values, tokens 18 to 31
     - 58, 59
     - value beats 6 and 7

A parameter beat is built from a scale word and the zero points in the bank.

Arithmetic
----------

All arithmetic is defined by the reference model, bit for bit. Rounding is
round-to-nearest-even (RNE) everywhere.

Input cleaning
~~~~~~~~~~~~~~

The window stores the input words as received. Before statistics and codes,
every BF16 input is cleaned:

.. list-table::
   :header-rows: 1

   * - input
     - read as
   * - NaN
     - +0
   * - +infinity, -infinity
     - +max, -max (``0x7F7F``, ``0xFF7F``)
   * - subnormal
     - +0
   * - -0
     - +0
   * - normal
     - itself

NaN, infinity and subnormal inputs set the group's ``special`` status bit.
Minimum and maximum are taken over the cleaned values, which are all finite.

Range, reciprocal and scale
~~~~~~~~~~~~~~~~~~~~~~~~~~~

For each key channel over the group, and for each value token over its 128
channels, ``min`` and ``max`` give:

1. ``d = fp32(max - min)``, rounded RNE to FP32; on overflow ``d`` is the largest
   finite FP32 value (``0x7F7FFFFF``).
2. When ``d < 2^-122`` the range is flat. This covers ``max = min``, every
   subnormal ``d``, and every ``d`` for which ``15/d`` would overflow BF16 or
   ``d/15`` would fall below the normal BF16 range.
3. Otherwise ``r = bf16(15/d)`` and ``scale = bf16(d/15)``, each rounded once
   RNE from the exact quotient. Both are normal BF16 values.
4. A flat range gets ``r = 0`` and ``scale = 0``.

The zero point is ``min``, stored as BF16, for flat ranges too. It is never
``-0``. Over the non-flat ranges ``r`` lies between ``0x0170`` and ``0x7E70``
and the scale between ``0x0089`` and ``0x7D89``. The quotient ``15/d`` never
falls exactly half-way between two BF16 values, while ``d/15`` can (``d = 3855``
gives 256).

Codes
~~~~~

For an input ``x`` (cleaned) with zero point ``zp`` and reciprocal ``r``:

1. ``y = fp32(x - zp)``, RNE; a subnormal ``y`` is flushed to +0, and an overflow
   gives +infinity. Differences of BF16 values below ``2^-126`` are exact, so
   flushing before or after rounding is the same.
2. ``q = fp32(y * r)``, RNE.
3. ``code = clamp(rne_int(q), 0, 15)``; +infinity gives 15.

A flat range (``r = 0``) gives code 0 for every input. ``y`` is never negative,
because ``zp`` is the minimum of the values that it codes.

Divider
~~~~~~~

One divider computes one BF16 result a cycle, either ``15/d`` or ``d/15``, with
``d`` formed from the BF16 ``max`` and ``min`` in its first stages. A closed key
group takes 256 operations and each value token 2, about 320 in 1,024 cycles.

Quantizer lanes
---------------

Each lane is a pipeline of five stages: FP32 subtract in two, multiply in two,
round and clamp in one. Lane ``i`` takes value ``i`` of each ``LANES``-value
slice of a window word, so a word is coded in ``16/LANES`` cycles. ``LANES`` is
4 or 8; other counts would split a word unevenly across cycles.

Page layout
-----------

A page is 296 beats of 16 bytes, bytes little-endian within a beat. Code
``n`` of a byte is in its low nibble when ``n`` is even.

.. list-table::
   :header-rows: 1

   * - beats
     - bytes
     - content
   * - 0 to 127
     - 0 to 2,047
     - key codes: channel group ``c``, token ``t`` at byte ``(32c + t) * 8``,
       channel ``16c+i`` as code ``i``
   * - 128 to 255
     - 2,048 to 4,095
     - value codes: token ``t``, channel ``j`` at byte ``2048 + 64t + j/2``
   * - 256 to 287
     - 4,096 to 4,607
     - key parameters: channel ``j`` at byte ``4096 + 4j``, scale then zero
       point, each BF16
   * - 288 to 295
     - 4,608 to 4,735
     - value parameters: token ``t`` at byte ``4608 + 4t``, scale then zero
       point

The page is written to DRAM at an address from the free list, which is 256-byte
aligned, in 18 bursts of 16 beats and one of 8, in address order.

Page writer
-----------

The three 256x128 staging macros hold two page slots, one being packed and one
being written. Slot ``s`` keeps its code beats in macro ``s`` and its parameter
beats in macro 2 at rows ``128s`` to ``128s+39``, so code and parameter writes
never collide and the writer waits only on macro 2. A packer write always wins
over a writer read. The packer collects codes from
the lanes into beats (two window words a beat) and writes whole beats. The
writer takes an address from the free list when it starts a page, and frees the
staging page after the last W beat. B responses are counted per page; any
response other than OKAY marks the page's completion record. The record waits
in a four-entry queue while ``cpl_ready`` is low, and the writer stops taking
new pages while the queue is full.

Clocks and resets
-----------------

The block comes in two speed grades from one layout. The 1.1 GHz grade
(``kvq-1100``) runs ``clk`` at 909 ps and ``cfg_clk`` at 1,818 ps, and the
1.0 GHz grade (``kvq``) at 1,000 and 2,000 ps. Function, register map and
``ID`` are the same in both. Each port budget is the same share of its
clock's period in both grades, rounded up at 1.1 GHz (section Timing budget),
and the layout is closed against the 1.1 GHz constraints.

``clk`` and ``cfg_clk`` (half its rate) come from one root, and every rising
edge of ``cfg_clk`` coincides with one of ``clk``. Paths between them are timed
as ordinary synchronous paths in one ``clk`` period. All architectural state is
in the ``clk`` domain. The ``cfg_clk`` domain holds the AXI4-Lite channel logic
and one request and one response register.

A register access crosses by a request toggle on the ``cfg_clk`` side that the
``clk`` side compares with its own copy, and returns by a response toggle the
same way. Both resets are synchronous. ``rst_n`` resets every ``clk`` interface
and the data path. The ``clk`` side stretches ``rst_n`` into a flag that stays
set for at least two ``clk`` cycles and until the ``cfg_clk`` side has seen it
and cleared its toggles; while the flag is set the ``clk`` side holds its
toggles and copies at zero and executes nothing. A register write of which
only the address or only the data has been taken when the ``cfg_clk`` side
first sees the flag, or is taken at that edge, is refused whole, with SLVERR
and without effect, even when its other half comes after the flag has
cleared. Every access taken at that edge is refused, because the port's
readies at it were registered before the flag was seen. After a pulse of one
cycle, or of two from a ``cfg_clk`` edge, that edge comes after ``rst_n`` has
risen. ``cfg_rst_n`` alone resets the AXI4-Lite side; the data path keeps
running with its settings.

Clock gating
------------

Registers that load wide data sit behind clock gates, instantiated through
``kvq_clock_gate`` around the kit's strong ICG cell with ``scan_en`` on its test
pin. Each pipeline stage is gated by its own valid, registered one stage ahead.
The lanes' input registers hold their value when no valid arrives, which also
isolates the lane arithmetic. A lane's zero point and r have gates of their
own, which open only when the flush marks the parameters new: on every key
feed and on the first feed of a value token. Values of one token share their
parameters, so these registers stay closed on 15 of every 16 value feeds
with eight lanes.

Units that are idle most of the time have one more gate ahead of their own
gates, so that an idle unit's subtree stops at that one gate and its leaf
gates no longer see the clock. Each unit gate's enable is a register loaded in
the cycle before the unit needs the clock. It is never the unit's leaf enables
combined in the same cycle, because gate enables already compete with the
window arbitration for the period. Flops that take a port or a request in the
cycle it arrives stay ahead of the unit gates.

.. list-table::
   :header-rows: 1

   * - unit gate
     - clocks
     - enable register loads
   * - lanes (``u_flush.u_gate_lanes``)
     - every lane, the rest of the window word, the release tag
     - the flush port's select stage (read data in the next cycle), the feed
       of this cycle and a five-cycle trail of the feed, which spans the
       lanes' stages
   * - flush parameters (``u_flush.u_gate_param``)
     - the two banks, the parameter beat and the read stage behind the
       statistics macros
     - the parameter request valid and the wish to load or emit a unit
   * - divider (``u_stats.u_gate_divider``)
     - the divider and its four result buffers
     - a finished value token, a pending value operand, a fetched or held key
       word and any divider stage that holds an operation
   * - free list (``u_page_writer.u_free_list.u_post_gate``)
     - the 32 entry gates
     - ``free_post_valid`` itself, which is a register of the register unit

The lane, parameter and divider gates are also open while ``rst_n`` is low,
because a gate's latch holds the enable of the cycle before the reset edge,
and their enables reset to on. A reset of one cycle therefore clears the valid
flops behind the lane and divider gates from any start state. Outside reset
those valid flops are all at zero whenever their gate is closed.

Registers that load only on a flush event have gates of their own too: the
taken group's sequence number and flags (loaded at a take) and the page's
(loaded at a page start), whose enables come from registered state. Registers
whose load starts at an input port, such as the published window's sequence
numbers, stay on the ungated tree, since their enables would lengthen the
input paths.

The write queues' entry gates stay on the ungated tree. With a gate ahead of
each queue, the window channels kept no ungated tree net near the window
macros' clock pins, and the clock-tree stage could not hang those pins on the
register tree (section Clock tree).

Wide operands that reach many flops are held at zero while no register reads
them. The parameter bus from the statistics macros to the flush's banks is zero
outside ``param_data_valid``, and each write queue of the window gets zero data
through the other side's run of 16 beats.

Glitch power
------------

The power figures of sign-off and of our power script come from runs without
cell delays, so they leave out glitches in the combinational logic. A
simulation of layout 6 with its routed delays at the typical corner puts glitch
power at full load at 1.91 mW, 9.5% above the 20.2 mW of standard-cell power
without delays (run record "Glitch power at full load, layout 6"). Layout 4
gave 1.95 mW. The lanes give 1.24 mW of it, the two multiply stages 0.48 mW and
the first subtract stage 0.58 mW. We do not balance arrival times at the lane
multipliers. Removing all of their glitches would save less than 0.5 mW, 2.2%
of full-load cell power, while the delay cells that balancing adds would cost
area, leakage and slack on paths that close at 1 GHz at the slow corner.
Glitches at full load only lower the idle and attention-only ratios, but the
glitches of those two runs were not simulated. Any later effort on glitch power
should start at the alignment in the first subtract stage, which has the larger
share.

Scan
----

Scan has 16 chains (``scan_in[15:0]``, ``scan_out[15:0]``, ``scan_en``) stitched by
location after global placement, with lengths within one flop. In
the ``shift`` mode both clocks run at 100 MHz. A lockup latch sits where a chain
passes from ``cfg_clk`` flops to ``clk`` flops. Until stitching, ``scan_out`` is
tied low.

Once the clock trees are built, the chains are stitched again in the order of
the trees. Each chain begins with a flop within 50 um of its ``scan_in`` port
and ends with a flop within 50 um of its ``scan_out`` port, taken from the
flops already placed there, because moving a flop after the tree would stretch
its leaf net. Between the two, the flops of one clock leaf net (the output of
one tree buffer or clock gate) follow each other, in a short path by place, and
the leaf nets follow the tree, so that most hops that leave a leaf net go to a
leaf net of the same parent. The ``cfg_clk`` flops come first, and the order is
cut into the 16 chains. A hop inside a leaf net sees almost no skew and needs
no hold buffer. The ``cfg_clk`` segment and its lockup latch go to the one of
chains 2 to 9, whose ``scan_in`` ports lie by the register unit, that is
nearest the ``cfg_clk`` flops. The short path from each ``scan_in`` port to its
first flop gets its hold delay cells beside the port buffer. Each chain keeps
its ports and port buffers, and the clock-tree stage writes the chain table
(counts, end flops and their distances from the ports) that the scan shift
check compares with the final netlist. The scan shift check also measures
each end flop's distance from its port on the final layout and fails above
50 um.

Floorplan
---------

The outline is a rectangle of 1.8 to 1 with the long edges north and south.
The core is sized from the first estimate of 7,500 um2 of cells and 18,500 um2
of macros (four 33.25 x 84 um, three 16.72 x 84 um, two 33.25 x 46.8 um).
Utilization is (cells + macros) / (core - keep-out), so 53% needs about
49,000 um2 plus the 900 um2 keep-out, or about 300 x 167 um. The keep-out
subtracted is the part of its placement blockage that lies inside the core. The
blockage fills the core's northeast corner, so all 900 um2 count, and the
2.16 um margin that its routing blockage also covers is not part of the core.
The outline was measured again on the first layouts and fixed at RTL freeze
from the 27,594 um2 of cells and macros that layout 4 measured: die 314.44 x
174.69 um (1.8:1), core 5,743 sites x 631 rows (310.12 x 170.37 um) inside a
2.16 um margin, for 53.1%.

::

   north: attention pins, none in the last 30 um                       +------+
   +-------------------------------------------------------------------| keep |
   | [K0 MY]|K ch|[K1 R0] [V0 MY]|V ch|[V1 R0]  attention output regs   | out  |
   |                                                                    +------+
  W| ingest      divider                                      registers |E
   | [S0][S1]    lanes (flush side, between window and staging)         |
   | stats                page packer           [P0][P1][P2] staging    |
   +--------------------------------------------------------------------+
     south: AXI4 master pins under the page writer

The window macros form a row along the north edge, west of the keep-out, in
two mirrored pairs whose pin edges (the fakeram's left edge, on M4) face a
shared channel. Each channel holds its pair's arbiters, write-queue outputs and
read registers, and the attention output registers sit at the north end of the
channels. The statistics macros sit in the west near ingest, the staging macros
in the south-east near the AXI4 master pins, and the lanes in the band between
the window row and the staging macros. Macros are unrotated or mirrored only,
on the placement grid, with halos that leave room for hold buffers on their
inputs.

The keep-out (30 x 30 um at the northeast corner) is a placement blockage and
an M1 to M4 routing blockage, and appears as an obstruction in the LEF. No pin
lies within 30 um of that corner on either edge.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
   * - west
     - ``kv_*``
   * - north
     - ``attn_*``, ``rst_n``
   * - south
     - ``m_axi_*``
   * - east
     - ``clk``, ``cfg_clk``, ``cfg_rst_n``, ``s_axil_*``, ``cpl_*``, ``irq``,
       ``scan_*``

Since release 1.2 the floorplan places every pin from a pin table
(``flow/designs/kvq_pins.tsv``), written once from release 1.1's final layout, and the pin
placer no longer runs. A new synthesis then leaves the pins, their order and
the abstract where chip integration has them. The floorplan check still holds
each pin to the side above.

``rst_n`` is the one port off its clock's edge. It holds ``kv_tready`` and
``attn_req_ready`` low in the cycle it is low, through a gate with no register
(the interface's reset rule), so both are port-to-port paths from ``rst_n``.
On the east edge these crossed the die twice and missed setup by 70 ps at the
first placement. ``rst_n`` therefore stands on the north edge in the K channel,
next to ``attn_req_ready``, and ``kv_tready`` stands on the west edge at the
north end of the ``kv_*`` pins, the nearest point to it; the AND gates sit
between them. The layout keeps ``rst_n``'s port buffer, the two gates and their
output buffers as synthesis left them. At the frozen outline, timing repair had
otherwise fed the ``attn_req_ready`` gate from the reset tree's inverter 70 um
into the die, and the path missed setup by 23 ps at placement.

At the frozen outline the floorplan keeps the plan's order and puts the extra
10.1 um of width and 3.5 um of height where layout 4 ran short. Its global route
was tightest at the south end of the K channel, at K1's lower-left corner, where
the channel's arbiters, queue outputs and read registers meet the lanes' feed
(122% of what detailed routing can fill there, 2.2% of the die above 100%). Its
worst setup paths lay inside the lanes and on the ``rst_n`` paths, neither of
which the outline changes. So each window channel is 4.32 um wider, the window
row keeps the north edge and the band below it, where the channels open,
gains 2.16 um. The staging macros move east by 8.64 um and every macro moves
by whole M5 strap pitches (4.32 um), so that each one keeps its place in the
power grid. The 2.13 um strip between the window row and the core's north edge
is too thin for a tap row, so it is blocked for placement.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - die
     - 314.44 x 174.69 um, 54,930 um2, 1.80:1
   * - core
     - 5,743 sites x 631 rows, 310.12 x 170.37 um, 2.16 um from the die edge
   * - window row
     - K0 at x 0, K1 at 61.56, V0 at 96.82, V1 at 158.44 um (core), all at
       y 84.24 um, 2.13 um below the core's north edge
   * - channels between the window pairs
     - 28.3 um
   * - band between the window row and the south macros
     - 37.4 um
   * - south row
     - S0 at x 16.2, S1 at 69.5, P0 at 223.56, P1 at 258.34, P2 at 275.18 um,
       all at y 0
   * - power grid
     - M5 straps 0.12 um at 4.32 um, M6 0.288 um at 8.64 um, M7 0.544 um at
       10.8 um; M5 at 2.16 um over the macros; M6 to M7 vias at a cut pitch of
       0.078 um

Power grid
----------

Signals use M1 to M7, and the block's own grid ends on M7: M1 and M2 rails, M5
and M6 straps, and M7 straps that are the block's supply pins, for the top's M8
and M9 to land on. Over the macros, M5 straps join their M4 supply pins. The
requirement allows 3% static drop per rail at the typical corner. The top's M8
and M9 drop adds to the block's own, so we size the grid for about 1.5% from
the M7 pins. The SRAMs draw 42 mW at 1 GHz (6 mW per 256x256, 4 mW per
256x128, 3 mW per 64x256, all estimates) and 46.2 mW at 1.1 GHz (6.6, 4.4 and
3.3 mW), a large share of the total, so the strap pitch over the macro row is
sized from them.

Timing budget
-------------

At the slow corner a 1.0 GHz cycle holds roughly 35 FO4 after
clock-to-output, setup, 30 ps of uncertainty and 5% OCV, and a 1.1 GHz cycle
about 31. Every path that crosses the die is registered at both ends. The
external budgets are shares of the period:

.. list-table::
   :header-rows: 1

   * - ports
     - share
     - 1.0 GHz
     - 1.1 GHz
   * - ingest, resets, scan ports in func mode
     - 40%
     - 400 ps
     - 364 ps
   * - ``attn_*``
     - 45%
     - 450 ps
     - 410 ps
   * - ``m_axi_*``
     - 55%
     - 550 ps
     - 500 ps
   * - ``s_axil_*`` (of ``cfg_clk``)
     - 45%
     - 900 ps
     - 819 ps
   * - ``cpl_*``, ``irq``
     - 50%
     - 500 ps
     - 455 ps

The plan per path:

.. list-table::
   :header-rows: 1

   * - path
     - plan
   * - window macro to the north pins (256 bits)
     - macro read (218 ps typical, derated 10% as a typical-only view) into a
       read register in the channel, 4:1 select into the output register at
       the north edge, 450 ps output budget (410 ps at 1.1 GHz)
   * - ingest beat to the K and V channels
     - input register at the west edge, then a full cycle of wire (up to about
       170 um) into the write queue
   * - arbitration
     - registered requests, a three-way priority and the macro's address and
       enable; the path that must stay short, and may use SLVT
   * - gate enables and isolation
     - registered a stage ahead and duplicated per 32 flops, never derived from
       the arbitration result in the same cycle
   * - lanes
     - FP32 subtract in two stages, multiply in two, round and clamp in one
   * - divider
     - radix 2, about 12 stages, one result a cycle
   * - ``clk`` to ``cfg_clk``
     - ordinary one-cycle ``clk`` paths; the ``cfg_clk`` root is delayed to the
       ``clk`` tree's mean insertion within 20 ps at each corner

SLVT cells are kept for the paths that need them. The requirements bound
their share at 32% of cells, but the leakage target binds first: at 0.025 to
0.028 mW of slow-corner leakage a point of SLVT, the 1.1 GHz grade's 0.623 mW
leaves about 11 points above release 1.4's 5.4%. Each stage that repairs
setup therefore has a leakage cap, the target less what the later stages
add, and takes back the SLVT cells of its own repair, most slack first, until
the cap holds.

Hold repair
-----------

Hold is repaired twice, at the clock-tree stage on estimated wires and at the
last stage on extracted ones. The constraints' 8 ps hold uncertainty already
covers variation, so each stage's margin only allows for what its timer
cannot know yet. The estimates before routing are made from the kit's
extraction rules, as sign-off's parasitics are. With the kit's layer values
alone the clk tree was estimated 28 ps late at the slow corner (16 ps at the
fast corner) against the routed tree, and the cfg_clk tree 7 ps, so the root
delay and every hold repair were set on a tree that routing moved. With the
rules both trees come within 4 ps.

The margins follow from the measured drift of each endpoint's hold slack at
the fast corner (run record "Release 1.2 trials").

.. list-table::
   :header-rows: 1

   * - stage
     - drift measured
     - margin
   * - clock-tree stage, estimated wires
     - of the endpoints under 15 ps, 99% lost at most 4.0 ps by routing, the
       worst 6.4 ps
     - 4 ps
   * - last stage, extracted wires
     - the flow's timer and a one-corner session as sign-off's agree within
       0.1 ps on the endpoints between registers, but the flow's two-corner
       session read a path from an input port 5.3 ps better at the slow
       corner than sign-off
     - 6 ps

Both repairs mend only the endpoints below their margin. By default the
layout tool's repair on routed wires also pads every endpoint that meets hold
narrowly, for coupling and variation; on release 1.1 that put in 1,156 of the
last stage's buffers, where one endpoint missed. The few endpoints that the
drift takes below the tree stage's margin are mended in the last stage.

Hops of a scan chain are the largest group of hold paths, since a flop's
output drives the next flop's scan input directly. The chains are therefore
stitched again in the order of the clock trees (section Scan), so that most
hops stay on one leaf net.

Clock tree
----------

Each clock gets its own tree of LVT buffers, about 300 ps of insertion at the
slow corner against 450 ps in RVT, which the 5% derates on every port path
and on each side of a crossing pay for. Leaf buffers drive up to 32 clock
pins, the slew limit is 50 ps and the skew bound 30 ps. The SRAM clock pins
are hung on the register tree after the tree is built, each through its own
buffer a little ahead of the registers that drive it. The ``cfg_clk`` root is
held back by a chain of buffers until its mean register arrival meets the
``clk`` tree's at both corners, and corrected once more on the extracted
layout. Moving each clock gate to the centre of its registers was tried and
gave more tree buffers and more hold repair (run record "Release 1.2 trials"),
so the gates stay where the placer puts them.

Spare cells
-----------

Every layout carries 500 spare gates in exactly 25 clusters for later
metal-only changes: inverters, buffers, NAND2, NOR2, AOI22, OAI22 and XOR2
(the library has no multiplexer), each cluster with its own tie cells. Sixteen
clusters are placed among the units' cells, one in every unit and the rest by
cell count. Cover clusters follow until every free point of the core has a
cluster within 60 um (x plus y), and any clusters left over to make up the 25
then go, one at a time, to the free point of the core farthest from the
others. If 25 cannot cover the core, the placement stage stops. Every input is
tied to the level of least leakage, outputs are open, and repair never touches
them. The integration notes list the clusters. No spare flops are included:
behind a clock gate held off they are unclocked for the timer, which the
placement stage's own constraint check refuses.

The four-lane part
------------------

``kvq4`` is the same RTL, register map, memories and ports with four lanes,
for NPUs that need less ingest bandwidth. The package takes ``LANES`` from the
define ``KVQ_LANES`` (8 when it is not set), and the part's design file sets it
to 4 for the RTL and the testbench. ``ID`` stays 0x4B565103, since the function
and the registers do not change; the NPU tells the parts apart by part number.
The clocks, modes, constraints and port budgets are those of ``kvq`` at
1.0 GHz.

At four lanes a word is coded in four cycles, so a group's flush takes
512 x 4 = 2,048 cycles against a fill of 1,024. The flush sets the rate. A
group fills at one beat a cycle, then ``kv_tready`` holds the next group back
until the slot's group has been read, and each flush starts in the cycle that
ends the previous one. From the fourth group on, groups close exactly 2,048
cycles apart and ingest runs at 500 per mille. The workload run reads 572 per
mille over its window, because the window's first group still fills at full
rate, so the part's full-load power is taken from the close of group 2 to the
close of group 4 of that run, where groups 3 and 4 fill at the flush's pace
(500 per mille). The flush remainder register that holds the word's upper lanes widens
from 128 to 192 bits.

The part has an outline of its own, set from its first routed layout's
26,481 um2 of cells and macros at 53% of the core less the keep-out: a die of
308.61 x 171.45 um (1.8:1) around a core of 5,635 sites by 619 rows
(304.29 x 167.13 um). The arrangement is the eight-lane part's. The window
macros sit 2.16 um lower with the north edge, at y = 82.08 um in the core, and
the staging macros keep their distance from the east edge, 5.83 um further
west. The pin table keeps every pin's side and its order along the side, with
each centre moved in proportion to its edge's length and set on the nearest
pin track at least 0.096 um past the pin before it
(``scripts/pin_table.py scale``). The keep-out's M1 to M4 blockage reaches the
die edge, 32.16 um from the northeast corner, so on both parts every pin ends
at least 0.1 um short of it. On the four-lane die the pins that scaling put
past that point are packed back from it at the same pitch. The layout settings of each part stand in a
file of their own, and every stage script serves both.

Releases
--------

Release 1.0 is the design at the frozen outline. Release 1.1 added the
``FREE_LOW`` register, ``IRQ_STATUS`` bit 5 and the new ``ID`` as an ECO on
release 1.0's final database, so that chip integration kept the placed
block; its method is in the run record "ECO 1". Since release 1.2 the change
is part of ``rtl/``, and release 1.2 is a new layout of that function at
release 1.1's outline and pins, which recovers the area and power of release
1.1's hold repair.

Release 1.3 adds ``STATUS`` bit 4 and the ``ID`` 0x4B565103 after release
1.2's masks are made, so it changes metal only. Its commit (00e3f34) keeps
release 1.2's ``rtl/``, ``tb/`` and flow, and carries the RTL and bench
changes as patches in ``eco/`` that ``make`` applies to a copy. Its ECO stage
works on release 1.2's final database:

- The new logic is a hand mapping onto six spare gates of the register
  unit's cluster (the run record "ECO 2" derives it). Each used gate's
  Liberty function, with its unused inputs at their tie levels, is checked
  before routing, and tie nets are let go only around the change.
- A route plan lists every net that the change touches, with the layers of
  its release 1.2 wires. Those nets are routed again on M2 to M4 in a scratch
  session where every other net is held as fixed special wires, and their
  routes are copied back into the layout. Every layer that no touched net
  used is then kept under sign-off's ``[frozen]`` table.
- After routing, every net's wires and every GDS layer are compared with
  release 1.2's. A change on a kept layer, a moved or added cell, a spare kind
  missing within reach or a gate that does not give its function stops the
  stage; each stop has a bad input in ``make eco2-check-bad``.

The stage and its targets stay with release 1.3's commit, because its taps and
spare names are those of release 1.2's netlist, and a new synthesis of the
same function restructures ``IRQ_STATUS`` bit 5's next state, so the stage
would stop at once. On main the change is part of ``rtl/`` and ``tb/``, for a
new layout of release 1.3's function at its outline and pins. The wire and
mask comparisons (``scripts/wire_compare``, ``scripts/gds_compare``) work on
any two layouts and the spare check on any layout, so they stay on main. We
would expect a later metal-only change to follow the same method on its own
base layout, with a stage written for that layout's names and the spares left
in its other clusters.

Release 1.4 is that new layout. Its flow differs from release 1.2's in five
ways, each measured on whole layouts in the run record "Release 1.4 trials":
the repair sessions give each corner a mode of its own and read the port
budgets from each corner's reference register as sign-off does; every chain
begins and ends at a flop within 50 um of its ports, with the ``cfg_clk``
segment and its latch on chain 2 (section Scan); the ``scan_in`` paths get
their hold delay cells beside the port buffers; only the value queue's beat
data is held at zero while unread, since holding the key queue's as well
cost 11.6 um2 without a power gain and holding neither cost 0.37 mW at full
load; and the last stage keeps a
hold margin of 7.7 ps, because the hand-off views read some input paths
about 6 to 8.5 ps worse for hold than the flow's timing step. Every layout has
exactly 25 spare clusters.

Release 2.0 is the 1.1 GHz grade: release 1.4's function, register map,
outline and pins, a new layout closed at 909 ps, and signed at both grades.
No RTL changed. Its flow adds the threshold budget above, takes the gates of
``kv_tready`` and ``attn_req_ready`` back onto the ``rst_n`` port buffer
where timing-driven placement had put them behind inverter pairs, and gives
the ``scan_en`` trunk 12 leaf buffers a buffer. The hand-off views are
written with the timer's own settings and read back with the constraints'
derates and driving cells, which removed the input hold gap that release 1.4
left unexplained (the run record "Release 2.0 trials").

Release 2.1 adds the four-lane part (section The four-lane part) and cuts
idle power in the shared RTL with the unit gates of section Clock gating and
two gated sequence registers of the flush, so the eight-lane part is a new
layout at release 2.0's outline and pins, closed at 1.1 GHz as before. The
flow reads one settings file per part, and the pins of both parts end short
of the keep-out's routing blockage (run record "Release 2.1 trials").

Release 2.2 opens the lane, parameter and divider gates while ``rst_n`` is
low and refuses a register write whose half is held when the reset flag is
seen (sections Clocks and resets and Clock gating), so both parts are new
layouts at release 2.1's outlines and pins (run record "Release 2.2").
