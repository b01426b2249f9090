Chinquapin-KVQ interface
========================

This is what the block shows at its ports and registers. A testbench can be
written from it alone. Times are in ``clk`` cycles unless a port belongs to
``cfg_clk``. A transfer on a valid/ready port takes place at a rising edge at
which both are high.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.0 GHz
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - synchronous reset of the data path and every ``clk`` interface, low
   * - ``cfg_clk``
     - in
     - 1
     -
     - register clock, 500 MHz, ``clk`` divided by two from the same root
   * - ``cfg_rst_n``
     - in
     - 1
     - ``cfg_clk``
     - synchronous reset of the AXI4-Lite side, low
   * - ``kv_tvalid``, ``kv_tready``
     - in, out
     - 1
     - ``clk``
     - AXI4-Stream handshake
   * - ``kv_tdata``
     - in
     - 128
     - ``clk``
     - eight BF16 channels, channel ``8b+i`` in bits ``[16i+15:16i]``
   * - ``kv_tlast``
     - in
     - 1
     - ``clk``
     - high on beat 31 of every token. Beats are placed by count from reset.
       A wrong ``kv_tlast`` is only flagged and does not realign the stream.
   * - ``attn_req_valid``, ``attn_req_ready``
     - in, out
     - 1
     - ``clk``
     - attention read request handshake
   * - ``attn_req_addr``
     - in
     - 10
     - ``clk``
     - ``{kv, slot, token[4:0], word[2:0]}``; ``kv`` is 0 for keys
   * - ``attn_rsp_valid``
     - out
     - 1
     - ``clk``
     - one cycle per answer, in request order; no back-pressure
   * - ``attn_rsp_data``
     - out
     - 256
     - ``clk``
     - the window word, 16 BF16 channels as stored
   * - ``attn_win_valid``
     - out
     - 2
     - ``clk``
     - bit ``s``: slot ``s`` holds a published group
   * - ``attn_win_closed``
     - out
     - 2
     - ``clk``
     - bit ``s``: all 32 tokens of slot ``s`` are published, set in the cycle
       in which ``attn_win_tokens[s]`` reaches 32
   * - ``attn_win_tokens``
     - out
     - 12
     - ``clk``
     - bits ``[6s+5:6s]``: tokens of slot ``s`` readable, 0 to 32
   * - ``attn_win_seq``
     - out
     - 32
     - ``clk``
     - bits ``[16s+15:16s]``: sequence number of the group in slot ``s``
   * - ``m_axi_awvalid``, ``m_axi_awready``
     - out, in
     - 1
     - ``clk``
     - AXI4 write address handshake
   * - ``m_axi_awaddr``
     - out
     - 40
     - ``clk``
     - burst address, 256-byte aligned
   * - ``m_axi_awlen``
     - out
     - 8
     - ``clk``
     - 15, or 7 for the last burst of a page
   * - ``m_axi_awsize``, ``m_axi_awburst``
     - out
     - 3, 2
     - ``clk``
     - always 4 (16 bytes) and 1 (INCR)
   * - ``m_axi_wvalid``, ``m_axi_wready``
     - out, in
     - 1
     - ``clk``
     - AXI4 write data handshake
   * - ``m_axi_wdata``, ``m_axi_wstrb``, ``m_axi_wlast``
     - out
     - 128, 16, 1
     - ``clk``
     - page beat, all strobes high, last beat of a burst
   * - ``m_axi_bvalid``, ``m_axi_bready``
     - in, out
     - 1
     - ``clk``
     - AXI4 write response handshake
   * - ``m_axi_bresp``
     - in
     - 2
     - ``clk``
     - anything but OKAY (0) marks the page's record
   * - ``s_axil_aw*``, ``s_axil_w*``, ``s_axil_b*``, ``s_axil_ar*``, ``s_axil_r*``
     - 
     - 
     - ``cfg_clk``
     - AXI4-Lite slave: ``awaddr`` and ``araddr`` 8 bits, ``wdata`` and ``rdata``
       32, ``wstrb`` 4, ``bresp`` and ``rresp`` 2
   * - ``cpl_valid``, ``cpl_ready``
     - out, in
     - 1
     - ``clk``
     - completion record handshake
   * - ``cpl_data``
     - out
     - 64
     - ``clk``
     - completion record
   * - ``irq``
     - out
     - 1
     - ``clk``
     - level interrupt, ``|(IRQ_STATUS & IRQ_ENABLE)``, registered
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 16, 16
     - both
     - scan shift; ``scan_en`` is 0 in functional use

Completion record
-----------------

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 31:0
     - page address bits 39:8
   * - 47:32
     - group sequence number
   * - 48
     - write error: some B response of the page was not OKAY
   * - 49
     - framing error: ``kv_tlast`` did not match beat 31 somewhere in the group
   * - 50
     - special inputs: a NaN, infinity or subnormal was cleaned in the group
   * - 63:51
     - zero

Records leave in group order. A page's record is posted two edges after the
page's last B handshake, whether or not ``cpl_ready`` is high, and then waits
in the queue until ``cpl_ready`` takes it. ``cpl_valid`` rises at that edge
when no older record is waiting.

Registers
---------

All registers are 32 bits at 4-byte offsets. ``wstrb`` is ignored: every write
writes the whole register. Bits outside the listed fields read 0, and writes
to them are ignored. ``FREE_LO`` keeps all 32 bits. An access to an offset not
listed here gets SLVERR, and a read of it returns 0. Release 1.1 (ECO 1) adds ``FREE_LOW`` and
``IRQ_STATUS`` bit 5 and changes ``ID``; in release 1.0 offset 0x2C is not
listed, bit 5 of ``IRQ_STATUS`` and ``IRQ_ENABLE`` reads 0 and ignores writes.
Release 1.3 (ECO 2) adds ``STATUS`` bit 4 and changes ``ID`` again; before it,
``STATUS`` bit 4 reads 0.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x00
     - ``CTRL``
     - RW
     - 1
     - [0] ``enable``: ingest accepts beats only while set
   * - 0x04
     - ``STATUS``
     - RO
     - 
     - [0] flush busy: 1 while the flush controller reads a closed group or
       packs its page. It is 0 while a finished page waits for an address or
       is written, and a closed group that waits to start does not set it, so
       the bit does not tell software that pages have reached memory.
       [1] free list empty. [2] completion queue full. [3] ingest stalled:
       1 while ``CTRL.enable`` is set and the window has no room for the next
       beat. [4] free list low, the level of ``FREE_COUNT < FREE_LOW`` (from
       release 1.3)
   * - 0x08
     - ``IRQ_STATUS``
     - RW1C
     - 0
     - [0] page done, [1] write error, [2] framing error, [3] posting refused,
       [4] writer waiting on an empty free list, [5] free list low (from
       release 1.1)
   * - 0x0C
     - ``IRQ_ENABLE``
     - RW
     - 0
     - same bits as ``IRQ_STATUS``
   * - 0x10
     - ``FREE_LO``
     - RW
     - 0
     - page address bits 31:0 of the next posting
   * - 0x14
     - ``FREE_HI``
     - WO
     - 
     - [7:0] page address bits 39:32; the write posts ``{FREE_HI, FREE_LO}``.
       Addresses are used first in, first out. The page at a posted address
       must end below 2^40.
   * - 0x18
     - ``FREE_COUNT``
     - RO
     - 0
     - [5:0] addresses in the free list, 0 to 32
   * - 0x1C
     - ``GROUP_SEQ``
     - RO
     - 0
     - [15:0] groups closed since ``rst_n``, counted as each group's last
       beat is accepted, wraps. This is the number of the group being filled,
       and between groups that of the next group.
   * - 0x20
     - ``PAGES``
     - RO
     - 0
     - records posted, wraps
   * - 0x24
     - ``ERRORS``
     - RO
     - 0
     - [15:0] refused postings, [31:16] pages with a write error; each saturates
   * - 0x28
     - ``ID``
     - RO
     - 
     - 0x4B565101 in release 1.0, 0x4B565102 in releases 1.1 and 1.2,
       0x4B565103 from release 1.3
   * - 0x2C
     - ``FREE_LOW``
     - RW
     - 0
     - [5:0] free-list threshold of ``IRQ_STATUS`` bit 5 (from release 1.1)

A write to ``FREE_HI`` is refused with SLVERR, and counted, when ``FREE_LO``
bits 7:0 are not zero or when the free list already holds 32 addresses. A
refused posting changes nothing else. The highest address allowed is
0xFF_FFFF_ED00, whose page ends at 0xFF_FFFF_FF7F. The block does not refuse
a posting above it, but would wrap that page's burst addresses to 0, which no
AXI4 INCR burst may do. ``FREE_HI`` reads as 0 with OKAY. A write
to a read-only register answers OKAY and changes nothing. An offset that is
not listed, or not a multiple of 4, answers SLVERR and reads 0.

The AXI4-Lite port serves one access at a time. AW and W may arrive in either
order. When both a read and a write wait, the write goes first. An access is
decoded, executed and answered on three ``clk`` edges, and a posting counts at
its execute edge.

``IRQ_STATUS`` bit 0 is set, and ``PAGES`` counts, at the edge at which a
completion record is posted (section Completion record), before ``cpl_ready``
takes it. Bit 2 is set two edges after the acceptance of a beat whose
``kv_tlast`` is wrong, not with the group's record. Bit 1 and
``ERRORS[31:16]`` count once per page that had any error response, at the
page's last B response. Bit 4 is set in every cycle in which a full page waits
on an empty free list. Bit 5 is set in every cycle in which the free list holds
fewer addresses than ``FREE_LOW`` (``FREE_COUNT < FREE_LOW``), so a threshold
of 0 never sets it and one above 32 sets it in every cycle. It gives software
an early warning, before the writer has to wait. Like every bit of
``IRQ_STATUS`` it stays set until software clears it, and a clear while the
list is still below the threshold leaves it set. A write to ``FREE_LOW`` takes
effect at its execute edge.

``STATUS`` bit 4 is the same comparison without the memory: it reads 1 while
``FREE_COUNT < FREE_LOW`` holds and 0 otherwise, with the same thresholds (0
never, above 32 always). After software clears ``IRQ_STATUS`` bit 5, bit 4
tells it whether the list is still below the threshold. A read returns the
comparison of the values that ``FREE_COUNT`` and ``FREE_LOW`` hold up to the
read's execute edge, as a read of ``FREE_COUNT`` does. After ``rst_n`` it reads
0, since ``FREE_LOW`` resets to 0. A completion-queue entry is reserved when the writer
starts a page, so ``STATUS[2]`` and the writer's stop count pages still waiting
for B responses as well as records waiting to leave.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - attention read of a word whose write is still queued
     - the read returns the macro's contents, the old word; a token is
       published only once all its words are written, so a read inside the
       published window never meets this
   * - attention read of a token outside the published window
     - returns whatever the macro holds; no error
   * - attention read accepted while ``attn_win_valid[s]`` is high, or up to 3
       cycles after it falls, for slot ``s``
     - returns the old group's word; the refill's first write comes at least
       4 cycles after the fall and after every such read
   * - attention requests in every cycle while a token's last beat is
       accepted
     - the token is counted in ``attn_win_tokens`` at most 8 cycles after its
       last beat is accepted, whatever attention asks
   * - posting and pop of the free list in the same cycle
     - both take place; a posting is refused if the list held 32 before the
       cycle, whatever the pop
   * - ``IRQ_STATUS`` bit set by an event in the cycle in which software
       clears it
     - the bit stays set
   * - ``STATUS`` read whose execute edge is the edge at which a pop changes
       ``FREE_COUNT``
     - bit 4 is the comparison with the count before the pop, as a
       ``FREE_COUNT`` read at that edge returns it; a posting is an access of
       its own and changes the count at its execute edge, so a read never
       shares that edge with it and sees the new count
   * - ``STATUS`` read after a ``FREE_LOW`` write
     - bit 4 compares with the new threshold, which took effect at the write's
       execute edge
   * - the comparison starts to hold
     - a ``STATUS`` read executed at the next edge returns bit 4 at 1;
       ``IRQ_STATUS`` bit 5 is set at that edge, so it reads 1 from an
       ``IRQ_STATUS`` read executed one edge later
   * - two events of one ``IRQ_STATUS`` bit before software clears it
     - one bit; ``PAGES`` and ``ERRORS`` count them
   * - ``CTRL.enable`` cleared during a token
     - ingest stops at the next beat boundary and resumes where it left off;
       the flush and the page writer go on
   * - register access while ``rst_n`` is low, accepted at the edge at which
       the ``clk`` side's reset flag rose or at the first ``cfg_clk`` edge that
       sees the flag; a write of which only the address or only the data has
       been taken by that edge
     - answered SLVERR, without effect, also when the write's other half is
       taken after the flag has cleared. ``s_axil_awready``, ``wready`` and
       ``arready`` are low from the first ``cfg_clk`` edge that sees the flag
       until it sees the flag clear; at that edge they still hold what was
       registered before it
   * - ``rst_n`` low for one cycle between two ``cfg_clk`` edges
     - as above; the flag lasts until the ``cfg_clk`` side has seen it, so no
       earlier request is executed again
   * - any access in the first cycle after ``rst_n`` rises
     - every ``clk`` port accepts from the first cycle on (``CTRL.enable`` resets
       to 1). After a pulse of one cycle, or of two that starts at a
       ``cfg_clk`` edge, the first ``cfg_clk`` edge that sees the flag comes
       after ``rst_n`` has risen, and a write offered in the first cycle is
       taken there and answered SLVERR without effect (row above), so software
       repeats it. Any other access is taken once the flag has cleared and the
       ``cfg_clk`` side has seen it, by the sixth ``clk`` edge (the flag's two
       cycles, up to two more until a ``cfg_clk`` edge samples its fall, and
       one ``cfg_clk`` cycle for the handshake)
   * - ``cfg_rst_n`` alone low
     - the AXI4-Lite side is reset and answers nothing. A write of which only
       the address or the data was taken is dropped. An access already handed
       to the ``clk`` side takes effect only if the ``clk`` side saw its
       request before ``cfg_rst_n`` went low, which it does unless
       ``cfg_rst_n`` is low in the ``cfg_clk`` cycle after the edge that took
       the access. Its answer is lost unless it was given before the reset.
       No access in flight is answered or executed twice. The data path and
       all ``clk`` registers keep running with their settings

Reset
-----

While ``rst_n`` is low, every ``clk`` port accepts nothing: ``kv_tready``,
``attn_req_ready``, ``m_axi_awvalid``, ``m_axi_wvalid``, ``m_axi_bready``,
``cpl_valid``, ``attn_rsp_valid`` and ``irq`` are low. An interrupted burst,
record or read is abandoned, and the partners are reset with ``rst_n`` (it is
the ``ARESETn`` of every ``clk`` interface). Reset empties the free list, the
window and the staging ring, and restarts the sequence number at 0.
``CTRL``, ``IRQ_ENABLE``, ``FREE_LOW`` and the counters are ``clk`` registers
and are reset by ``rst_n`` only, which also clears every ``IRQ_STATUS`` bit.
``cfg_rst_n`` alone leaves them, and bit 5's comparison, as they are, so
``STATUS`` bit 4 goes on following the comparison.

While ``cfg_rst_n`` is low, ``s_axil_awready``, ``wready``, ``arready``,
``bvalid`` and ``rvalid`` are low.
