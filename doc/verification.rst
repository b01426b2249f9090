Verification
============

What is run on the design, what it found and what it leaves out. Figures name
the run that made them. The layout figures come from layout 6 at the frozen
outline and the own checks on it (commit 6197a00); the whole sign-off runs
have run records of their own (runs/).

Testbench
---------

The self-checking top-level testbench (``tb/``) was written from the
specification and the interface, and checks the block against the reference
model's vectors (``tests/cases/``, written by ``model/gen_vectors.py``). It has
ten runs, each with a watchdog:

.. list-table::
   :header-rows: 1

   * - run
     - what it drives
   * - ``workload``
     - sustained full load: five groups at one beat a cycle, attention reads
       in alternating phases, every page compared bit for bit; prints the
       locked figures ``lanes``, ``ingest_permille`` and
       ``attn_latency_cycles``, and the power window
   * - ``attn_only``
     - one group in, then 3,800 cycles of attention reads alone; the power
       window is the reads alone. While the group streams with no read, every
       token must be published within 4 cycles of its last beat. The stream
       stops after each of seven key words of token 1, and reads of K0 on
       every cycle must then be answered in 4 cycles.
   * - ``idle``
     - 3,000 cycles with no traffic; nothing may move, both readies high
   * - ``rst_core``, ``rst_cfg``
     - each reset alone in mid-traffic, with an access in the first cycle
       after it ends (design review RR3)
   * - ``freelist``, ``noc``, ``framing``, ``special``, ``attn_every``
     - the free list and completion queue, NoC errors and back-pressure,
       stream framing errors, special values and degenerate ranges (DR8,
       RR4), reads of the refill's first word in every cycle around each
       removal (RR1), and value reads in every cycle across a group close
       (DR1)

In every run each token must be published within 8 cycles of its last beat.
The runs' time-outs and watchdogs are given for 8 lanes and scale with
8/``LANES``: fewer lanes flush more slowly, and the stream and the records
wait for the flush.
``tb/run.sh`` runs all ten in Verilator in about 1.3 s (8 lanes, commit
c3d2b2d); the four-state simulator runs them on the RTL too
(``tools/bench_four_state.sh``, in CI), and sign-off runs them on the synthesis
and final netlists (``gatesim``, 20 of 20 items in sign-off run 1).

The free_low run
~~~~~~~~~~~~~~~~

Release 1.1 added ``FREE_LOW``, ``IRQ_STATUS`` bit 5 and the new ``ID`` with an
eleventh run, ``free_low``, and moved the ``idle`` run's read of an unlisted
offset from 0x2C, which is ``FREE_LOW`` since then, to 0x30. Release 1.1 was
an ECO and carried both changes as patches on copies of ``rtl/`` and ``tb/``;
since release 1.2 they are part of ``rtl/`` and ``tb/``, and the bench of
release 1.1 is held unchanged for the whole of release 1.2's work. No other
check of the ten runs changes its answer: ``FREE_LOW`` resets to 0 and no
other run writes it, so bit 5 of ``IRQ_STATUS`` never sets there, and they
read ``IRQ_STATUS`` and ``IRQ_ENABLE`` under the mask 0x1F or expect 0.

The ``free_low`` run enables only bit 5 and reads all 32 bits of
``IRQ_STATUS`` after each step, and ``irq`` 6 cycles later. The list is
drained by pages of the workload case and filled by postings. The drain starts
after a clear of bit 5, so a bit left set by an earlier step cannot answer for
it.

.. list-table::
   :header-rows: 1

   * - step
     - listed
     - ``FREE_LOW``
     - bit 5
   * - after reset: ``ID`` reads 0x4B565102 (compared with the literal),
       ``FREE_LOW`` reads 0, writes of 0xFFFFFFE1 and all ones read back 0x21
       and 0x3F, ``IRQ_ENABLE`` written with all ones reads 0x3F
     - 0
     - 63
     - set
   * - cleared, and 50 cycles on
     - 0
     - 0
     - clear
   * - four postings, then a clear
     - 4
     - 3
     - clear
   * - one page drained, exactly at the threshold
     - 3
     - 3
     - clear
   * - a second page drained; ``irq`` low with ``IRQ_ENABLE`` 0x1E, high
       again with 0x20
     - 2
     - 3
     - set
   * - two clears while the list is low; ``irq`` never falls
     - 2
     - 3
     - set
   * - one posting (set until cleared, then clear), one more and 50 cycles on
     - 3, then 4
     - 3
     - clear
   * - full list
     - 32
     - 32
     - clear
   * - full list, also after a clear
     - 32
     - 33
     - set
   * - ``cfg_rst_n`` low alone for 8 cycles: ``FREE_LOW``, ``IRQ_ENABLE`` and
       the bit are kept and ``irq`` never falls; clears at 33 and 63 leave the
       bit set
     - 32
     - 33, 63
     - set
   * - ``rst_n`` pulse of 4 cycles: ``FREE_LOW``, ``IRQ_STATUS``,
       ``IRQ_ENABLE`` and ``FREE_COUNT`` read 0
     - 0
     - 0
     - clear
   * - a group streams until the writer waits on the empty list (bit 4), then
       one posting and its page
     - 0
     - 0
     - clear

The run takes about 9,000 cycles. It does not place a posting, a pop or a
``FREE_LOW`` write in the cycle of a clear, as the ``freelist`` run's sweeps do
for bit 0 and for a posting next to a pop, so the execute edge of a
``FREE_LOW`` write and the bit's cycle-by-cycle timing are seen only through
reads after the write's response and through ``irq``. Thresholds other than
0, 3, 32, 33 and 63 are not tried, ``wstrb`` is not varied on ``FREE_LOW``,
and no ``FREE_LOW`` write meets ``rst_n`` or the reset flag. The other ten
runs still compare ``ID`` with the package's ``BLOCK_ID``, which the RTL patch
changes with it, so only ``free_low`` checks the release's value.

The runs below were made for release 1.1 on copies of ``rtl/``, ``tb/``,
``sim/``, ``tests/`` and ``tools/`` with both patches applied (commit 61bbb19), in
Verilator and in the four-state simulator (``tools/bench_four_state.sh``,
which takes its run list from ``tb/run.sh``). The bad inputs are the release
1.0 RTL under the patched bench, the planted fault
``free_low_off_by_one`` (``FREE_COUNT <= FREE_LOW``, then a patch of the
ECO's patch), and two copies with the comparison off by one the
other way.

.. list-table::
   :header-rows: 1

   * - RTL
     - Verilator, 8 lanes
     - four-state
     - first failure of ``free_low``
   * - release 1.1
     - 11 of 11 pass (runs 1.9 s); also with 4 lanes (ingest 572 per mille)
     - 11 of 11 pass
     - 
   * - release 1.0
     - ``free_low`` fails, 10 pass
     - the same
     - ``ID`` reads 4B565101
   * - ``FREE_COUNT <= FREE_LOW`` (planted fault)
     - ``free_low`` and ``idle`` fail
     - the same
     - bit 5 set with an empty list and threshold 0; the drain fails at 3
       listed
   * - ``FREE_COUNT < FREE_LOW - 1`` (32-bit, so threshold 0 wraps)
     - ``free_low`` and ``idle`` fail
     - the same
     - as above; the drain fails at 2 listed
   * - ``FREE_COUNT + 1 < FREE_LOW``
     - ``free_low`` fails, 10 pass
     - the same
     - bit 5 clear at 2 listed

The planted fault and the ``- 1`` copy also fail ``idle``, because bit 5 is
then set from reset on with ``FREE_LOW`` at 0. Sign-off's faults check caught
it in sign-off run 5 (release 1.1) and again, as a patch of ``rtl/``, in
release 1.2's runs.

STATUS bit 4 in release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 (ECO 2) makes ``STATUS`` bit 4 the live level of ``FREE_COUNT <
FREE_LOW`` and changes ``ID`` to 0x4B565103. As in release 1.1, the bench's
change was made for the release as a patch on a copy of ``tb/``, and release
1.3's commit (00e3f34) still builds that copy with ``make eco2-sources``. The
patch has since been folded in, so ``tb/`` now holds release 1.3's bench
unchanged. The change was written from the interface document (sections
Registers and Where requests meet), not from the RTL patch. Every run now
compares ``ID`` with the literal 0x4B565103, in the read after reset and in
``rst_core``'s read in the first cycle after ``rst_n``, where they compared
with the package's ``BLOCK_ID`` before. The other runs read ``STATUS`` under
masks of bits 3:0 or fewer, so no other check changes its answer.

At each step below the ``free_low`` run reads ``FREE_COUNT``, ``FREE_LOW`` and
``STATUS`` with the list at rest, and compares bit 4 alone with ``FREE_COUNT <
FREE_LOW``. The other bits of ``STATUS`` are masked there, since they follow
the flush, the queue and the window. A failure starts with ``STATUS bit 4``
and gives both values, the expected bit and the one read.

.. list-table::
   :header-rows: 1

   * - step
     - listed
     - ``FREE_LOW``
     - bit 4
   * - after reset, then after the writes of 0xFFFFFFE1, all ones and 0
     - 0
     - 0, 33, 63, 0
     - 0, 1, 1, 0
   * - after each of four postings, then a write of 3
     - 1 to 4
     - 0, then 3
     - 0
   * - one page drained, exactly at the threshold
     - 3
     - 3
     - 0
   * - a second page drained, then after each of two clears of
       ``IRQ_STATUS`` bit 5, which stays set
     - 2
     - 3
     - 1
   * - a posting with bit 5 still set, and one more after its clear
     - 3, 4
     - 3
     - 0
   * - after each posting up to a full list
     - 5 to 32
     - 3
     - 0
   * - writes of 32, 33 (also after a clear of bit 5 and after ``cfg_rst_n``
       low alone for 8 cycles) and 63
     - 32
     - 32, 33, 63
     - 0, 1, 1
   * - a page drained while ``cfg_rst_n`` alone is held low, from before its
       group streams until after its record
     - 31
     - 32
     - 1
   * - first access after an ``rst_n`` pulse of 4 cycles, and after the page
       that the writer waited for
     - 0
     - 0
     - 0
   * - a write of 1, then two postings with bit 5 still set, then its clear
     - 0, 1, 2
     - 1
     - 1, 0, 0

During the first two drains the run also reads ``FREE_COUNT`` and ``STATUS``
in turn, from the start of the group's stream until its record, about 120
pairs each. The count only falls then, so once a count below the threshold
has been read, bit 4 must read 1, and once bit 4 has read 1, every later count
must be below the threshold. In the drain from 4 listed bit 4 read 1 in 0 of
119 reads, and in the drain from 3 listed in 16 of 119. The run now takes
about 13,000 cycles.

The runs below were made for release 1.3 with ``make eco2-sources eco2-bench``
(Verilator, 8 lanes) on commit c801b55, with the copy's ``sh tb/run.sh 4`` for
4 lanes, and with the four-state simulator's script run in a copy that holds
``tools/``. The bad inputs are the release 1.2 RTL under the patched bench,
the planted fault ``eco2_status_low_or_equal`` (bit 4 at ``FREE_COUNT <=
FREE_LOW``, a patch of the ECO's RTL patch), and two changes of the
copy's STATUS read.

.. list-table::
   :header-rows: 1

   * - RTL
     - Verilator
     - four-state
     - first failure of ``free_low``
   * - release 1.3
     - 11 of 11 pass (runs 1.6 s), also with 4 lanes (ingest 572 per mille)
     - 11 of 11 pass
     - 
   * - release 1.2
     - all 11 fail on ``ID``
     - not run
     - ``ID`` reads 4b565102, then bit 4 reads 0 with 0 listed and
       ``FREE_LOW`` 33
   * - ``FREE_COUNT <= FREE_LOW`` (planted fault)
     - ``free_low`` fails, 10 pass, none on ``ID``
     - the same
     - bit 4 reads 1 with 0 listed and ``FREE_LOW`` 0, after reset
   * - bit 4 from ``IRQ_STATUS`` bit 5
     - not run
     - ``free_low`` fails, 10 pass
     - bit 4 reads 1 with 0 listed and ``FREE_LOW`` 0, before the clear
   * - ``FREE_COUNT + 1 < FREE_LOW``
     - not run
     - ``free_low`` fails, 10 pass
     - the drain from 3 listed, bit 4 reads 0 after a count of 2

The planted fault fails 11 checks of ``free_low``, among them both drains. It
was first run by applying it to a copy of the project and running ``make
eco2-sources eco2-bench`` there. Release 1.3's configuration then took it as
two entries of sign-off's faults check, both caught in sign-off run 7.

On main the fault is ``status_low_or_equal``, a patch of ``rtl/kvq_regs.sv``,
and the design's own configuration holds the same two entries. One expects
``free_low`` to fail in sign-off's bench, and the other expects the STATUS
check's message from ``sh tb/run.sh``. On commit b0a2f8a, ``sh tb/run.sh``
passed 11 of 11 (runs 1.6 s), also with 4 lanes (ingest 572 per mille). With
the patch applied to a copy of ``rtl/`` it failed ``free_low`` alone, at
"STATUS bit 4 reads 1, expected 0 with FREE_COUNT 0 and FREE_LOW 0, after
reset". Sign-off's faults check caught both entries on main in sign-off run 8
(``free_low`` failed, and ``sh tb/run.sh`` printed "STATUS bit 4 reads 1,
expected 0").

The bench cannot place a ``STATUS`` read on a chosen edge, so the cases of a
read at a pop's edge and of bit 4 leading ``IRQ_STATUS`` bit 5 by one edge
are not checked as such. The drains bound bit 4's timing only to the
neighbouring read of the other register, about 10 cycles away (each drain
took about 2,400 cycles for 119 pairs), and a bit 4 that lagged the
comparison by less than that would pass. The posting that the waiting writer
takes at once is seen only after its pop. Bit 4 cannot be read while
``cfg_rst_n`` is low, so that it goes on following the comparison is seen
only in the value read after the reset ends. The other runs do not read bit 4, and
thresholds other than 0, 1, 3, 32, 33 and 63 are not tried. Sign-off's
``gatesim`` ran this bench on release 1.3's netlists in sign-off run 7, and
on release 1.4's synthesis and final netlists in sign-off run 8 (``free_low``
passed on both).

Coverage and mutants
--------------------

Sign-off run 1 (RTL before the array reads were made total) gave lines 99.47%
(1,499 of 1,507), branches 98% (588 of 600), and mutants 27 of 30 caught over
all modules and 17 of 20 in control logic. The mutants check on commit acb085c
drew the same survivors but one: the rest-slice mutant 28 is no longer drawn,
since its expression changed, and the new mutant 28 (in ``kvq_stats``) is
caught. That gave 28 of 30 and 17 of 20.

The bench, coverage and mutants checks on commit c3d2b2d give lines 99.47%
(1,499 of 1,507) and branches 98% (588 of 600), and mutants 28 of 30 caught
over all modules (one more proved equivalent and one set aside by sign-off)
and 18 of 20 in control logic (two more proved equivalent). Mutant 106 is now
caught by ``attn_only``. The four that sign-off still counts as survivors have
proofs of our own (``tests/mutants/``, ``make mutant-proofs``). The property
proofs ``lane``, ``flush_port``, ``window_reset`` and ``arbiter`` run in the
open formal tools from a start of zeros with ``scan_en`` at 0, and their
figures below come from ``prove.sh`` on commit b51e0e2. The equivalence proofs
``window_equiv`` and ``flush_mask`` run in the flow's equivalence checker, as
described in the tools' README (Tools of the kvq flow, section "Proofs behind
the surviving mutants"). Each synthesizes the mutant's copy, proves the netlist
equal to that copy's RTL, and then compares it with the frozen copy's RTL at
the ports, from one reset cycle on and with no input held. Their figures come
from ``make mutant-proofs`` on commit 2c65380.

On release 1.2's RTL (sign-off run 6 and the record run before it, the same
draw) the figures are lines 99.48% (1,519 of 1,527), branches 98.0% (600 of
612), and mutants 29 of 30 caught over all modules (one more proved
equivalent, one set aside) and 18 of 20 in control logic (two more proved
equivalent). The survivors are 12, 90 and 92. The RTL changes moved the
draw's numbers: mutant 12 is the same change in ``kvq_flush_port`` as mutant
11 below, 90 and 92 are those below, and the lane's mutant 16 is no longer
drawn. The bench was held unchanged for release 1.2, so no new run was added
for them; the proofs below still answer them.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - answer
   * - 11
     - ``kvq_flush_port``: the spare request register loads when the head is
       free instead of when it is busy
     - Proof ``flush_port``: with no request accepted while the head is valid
       and ungranted, the spare register is never valid. It is read only when
       valid, so its load condition changes nothing at the ports.
   * - 16
     - ``kvq_lane`` of lane 5: ``force_full`` is never set (the reciprocal's
       zero flag is stuck at 1 under its inversion)
     - Proof ``lane``, on the frozen lane: whenever the code stage loads a
       forced full code that is not forced to zero, the rounding path already
       gives 15 or more, so a lane without ``force_full`` codes the same. This
       holds while r is 0x0170 for an overflowing y and y times r stays below
       16 otherwise, which follows from zero point and r being the range's
       minimum and 15/d.
   * - 28
     - ``kvq_flush``: one index bit of the rest-slice select of lane 4
       inverted (draw of sign-off run 1)
     - No longer drawn. The same change, put by hand into a copy of the RTL
       (``tests/mutants/apply.py 28``), now reads the zeros that widen the
       rest and fails 9 of the 10 runs in Verilator, all but ``idle``. The
       ``workload`` run fails at group 0's first page beat, which differs from
       the model in lane 4's code.
   * - 90
     - ``kvq_window_arbiter`` of K0: a filling macro counts as released
     - Proof ``arbiter``: a miter of the mutated arbiter against the frozen one
       gives equal outputs for all inputs in which a filling macro is offered
       only words of its own group.
   * - 92
     - ``kvq_window``: ``cl_v_drained`` resets to 1
     - Proof ``window_equiv``: with ``cl_v_drained`` forced to 0 in the cycle
       after a reset cycle in both copies, the window with the mutant is
       equivalent to the frozen one at every output (34 s). So the mutant
       changes ``cl_v_drained`` in that cycle alone. Proof ``window_reset``:
       ``cl_valid`` is low in that cycle. Proof ``flush_mask``: ``kvq_flush``
       is equivalent to a copy whose ``cl_v_drained`` takes any value while
       ``cl_valid`` is low (2 s).
   * - 106
     - ``kvq_window_arbiter`` of K0: with no attention read, a filling macro
       waits for an urgent ingest word
     - Caught by ``attn_only``: after each of seven key words of token 1 the
       stream stops, and reads of K0 on every cycle must be answered in 4
       cycles, since the word was written as it arrived. With the mutant the
       word waits until urgent and one read takes 5 cycles.

Each proof fails on its bad input in ``tests/cases/mutant_proofs_bad``
(``prove.sh --bad``). The assumptions of proofs ``flush_port``, ``lane`` and
``arbiter`` are not proved. They are asserted over all ten bench runs by
checkers bound into ``kvq_flush_port``, ``kvq_lane`` and ``kvq_window``
(``tests/mutants/check_assumptions.sh``), and no run fails. Sign-off's bench
may not reach inside the block, so these checkers run in a separate build of
the same bench. Each checker fails on its bad input in
``tests/cases/mutant_assumptions_bad``. In the ``special`` run of that build
(commit c3d2b2d) every lane codes 19 to 24 overflowing differences under the
lane checker.

The project's own checks
------------------------

``scripts/own_checks.sh`` runs them on the routed block (``make signoff`` and
``make own-checks``); each was seen to fail on the bad input in
``tests/cases/*_bad``:

.. list-table::
   :header-rows: 1

   * - check
     - limit
     - layout 6 (release 1.0)
     - release 1.2
     - release 1.3
     - release 1.4
     - release 2.0
     - release 2.1, eight lanes
     - release 2.1, ``kvq4``
     - release 2.2, eight lanes
     - release 2.2, ``kvq4``
   * - four-state run after reset, RTL and final netlist (``scripts/xcheck``)
     - no unknown control output
     - 0 and 0
     - 0 and 0
     - 0 and 0
     - 0 and 0
     - 0 and 0
     - 0 and 0
     - 0 and 0 (6,000 cycles at 4 lanes)
     - 0 and 0
     - 0 and 0 (6,000 cycles at 4 lanes)
   * - scan shift through the 16 chains of the final netlist
       (``scripts/scan_shift``), and the same with one chain cut
     - 16 chains shift; the cut one fails
     - 16; fails as it should
     - 16, against the chain table of the clock-tree stage; fails as it
       should
     - 16, against release 1.2's chain table; fails as it should
     - 16, against the chain table of the clock-tree stage, end flops
       compared and within 50 um of their ports on the final layout (worst
       43.9 um); fails as it should
     - 16, against the chain table of the clock-tree stage, end flops
       compared and within 50 um of their ports (worst 39.8 um); fails as it
       should
     - 16, end flops within 50 um (worst 44.8 um); fails as it should
     - 16, end flops within 50 um (worst 42.3 um); fails as it should
     - 16, end flops within 50 um (worst 43.8 um); fails as it should
     - 16, end flops within 50 um (worst 41.4 um); fails as it should
   * - power over each run's window (``scripts/power``), typical corner,
       routed netlist with its parasitics
     - idle 15%, attention-only 45% of full load
     - 12.1% and 22.6% (full load 20.61 mW of standard cells, script before
       its correction)
     - 13.5% and 24.6% (full load 19.69 mW of standard cells)
     - 13.5% and 24.6% (full load 19.69 mW of standard cells)
     - 13.2% and 24.5% (full load 19.56 mW of standard cells in the working
       tree's own checks of the same layout)
     - 13.5% and 24.7% at 1.1 GHz (full load 21.58 mW of standard cells, the
       workload run at 909 ps)
     - 9.5% and 20.6% at 1.1 GHz (full load 21.44 mW of standard cells)
     - 15.0% and 33.0% at 1.0 GHz (full load 12.18 mW of standard cells)
     - 9.6% and 20.8% at 1.1 GHz (full load 21.54 mW of standard cells)
     - 15.1%, missed, and 33.5% at 1.0 GHz (full load 11.64 mW of standard
       cells over the sustained window; 14.6% and 32.4% over the bench's)
   * - flops behind clock gates (``scripts/gating_share``)
     - at least 90%
     - 94.2% (13,119 of 13,927 bits behind 210 gates)
     - 94.1% (13,126 of 13,952 bits behind 235 gates)
     - 94.1%, the same gates
     - 94.1% (13,126 of 13,952 bits behind 235 gates in the working tree's
       own checks of the same layout)
     - 94.1% (the same 235 gates)
     - 95.2%
     - 94.7%
     - 95.2%
     - 94.7%
   * - SLVT cells (``scripts/vt_share``)
     - at most 32%
     - 7.8%
     - 9.5%
     - 9.5%
     - 5.4%
     - 5.6%
     - 7.0%
     - 4.1%
     - 6.4%
     - 3.1%
   * - utilization (``scripts/utilization``)
     - 53% within 1 point
     - 53.0%
     - 52.9%
     - 52.9%
     - 52.7%
     - 52.8%
     - 52.7%
     - 52.9%
     - 52.8%
     - 52.9%
   * - clk mean insertion less cfg_clk mean (``scripts/skew``)
     - 20 ps at each corner
     - 3.0 ps at the worse corner
     - 3.4 ps
     - 3.4 ps
     - 6.7 ps
     - 3.4 ps
     - 4.7 ps
     - 6.8 ps
     - 1.9 ps
     - 7.4 ps
   * - the LEF and both Liberty views read back under the port budgets
       (``scripts/views_check``), and the same on a view with an arc cut and
       one shifted
     - every port within its budget at both corners; the bad view fails
     - setup +25.3 ps, hold +8.9 ps; fails as it should
     - setup +20.6 ps, hold +1.4 ps
     - setup +20.6 ps, hold +1.7 ps
     - setup +34.1 ps, hold +0.05 ps (``attn_req_addr[5]``, fast view)
     - setup +21.3 ps, hold +7.9 ps under the 1.1 GHz budgets, read back with
       the derates and the data inputs' driving cells
     - setup +8.9 ps, hold +10.5 ps under the 1.1 GHz budgets, SRAM-driven outputs at the SRAMs' derate
     - setup +25.3 ps, hold +8.2 ps under the 1.0 GHz budgets
     - setup +17.9 ps, hold +7.3 ps under the 1.1 GHz budgets
     - setup +10.8 ps, hold +9.5 ps under the 1.0 GHz budgets

The release 1.2 column is from the own checks of sign-off run 6, the release
1.3 column from those of sign-off run 7 on ECO 2's layout (``make
eco2-own-checks``, a target of release 1.3's commit), and the release 1.4
column from those of sign-off run 8, and the release 2.0 column from those of
sign-off run 9, at 1.1 GHz. The release 2.1 columns are from each part's own
checks on the working tree's build of the release commit (eight lanes at
1.1 GHz, ``kvq4`` at 1.0 GHz), whose layouts sign-off run 10 signed, and the
release 2.2 columns from the own checks on the working tree's build of
release 2.2, whose layouts sign-off run 11 rebuilt. Apart from
the cut chain, which the script runs every time, the bad inputs of the checks
were run on earlier layouts, and those of the power script on its own small
cases (``scripts/test_power.py``). The pin table check runs on the placed
layout in CI, with its bad input (``make pin-table-check-bad``).

The power check takes each load over the window that its bench run prints,
except the full load of ``kvq4``, whose first groups fill faster than the
flush. There it counts the beats that ``kv_tvalid`` and ``kv_tready`` take at
rising ``clk`` edges in the full-load trace, takes the window from the close
of the group before the first one to fill in 2,048 cycles or more to the
close of group 4, and fails if any group in it fills faster. In the
four-state runs of the workload on the RTL of commit f40ca10 and on its
synthesized netlist, these are groups 3 and 4, 2,048 beats in 4,096 cycles.

Release 1.4's views passed with +0.05 ps of hold at ``attn_req_addr[5]``,
8.49 ps below the timing step. The cause was found for release 2.0: the views
session did not source the timer's settings, and the read-back gave the data
inputs no driver and the model no derates. With these mended, the views read
the inputs 0 to 4.8 ps better and the outputs 0 to 2.7 ps worse than the
timing step (run record "Release 2.0 trials", section The views' input hold),
and the views check's bad inputs still fail.

The views check now reads an output that an SRAM drives at the SRAMs' derate
(Integration notes, section Views). Its bad input for that, in ``make
views-check-bad``, moves the delays of ``attn_rsp_valid`` until the port meets
its setup budget by 5 ps at the cells' derate, and then feeds the port's
output buffer from an SRAM's read data in a copy of the routed netlist. On
release 2.0's build the check passes the moved model with the netlist as
built and fails it with the copy, where ``attn_rsp_valid`` misses by 31.15 ps.
The check before this change passed both. Release 2.0 itself has no output
that an SRAM drives.

The spare check (``require_spare_cells`` in ``flow/spare_cells.tcl``) runs at
the end of the placement and final stages. It wants exactly 25 clusters of
the same cells, and every free gate held from repair, with each input on a
tie of its own cluster at the gate's level and its outputs open. Spares in use
can be listed, and the gate checks leave them out. Its bad input, ``make
spare-check-bad`` (in CI), runs it on the placed layout as built and then once
on each of five faults: a free spare let go from repair, one taken off its
tie, one driving a load, one removed, and a whole cluster removed. On a trial
placement with the flow of commit b0a2f8a all five were caught.

The scan reorder of the clock-tree stage has guards of its own, which ``make
scan-reorder-check-bad`` plants faults for, one at a time, in that stage's
database. The database has been reordered and repaired already, but the
reorder takes apart whatever chains it finds, so a clean run on it comes first
and must give the stage's chain table again. The target needs a build through
the clock-tree stage, so it is not part of CI, which stops at placement, or of
``make signoff``. In ``make scan-reorder-check-bad`` on commit 4bb0462, with
release 1.2's clock-tree database, the clean run passed with the same table
and took out 19 buffers that the old chains had left driving nothing. Of the 13 faults, 12 were stopped by their
guard. With ``scan_out[7]`` unconnected the reorder stopped on a Tcl error at
the missing net, not on a guard, so the target failed with that fault listed as
missed. ``chain_head`` and ``chain_tail`` then got a guard for an unconnected
scan port, which changes no layout, and the same target on the next commit
caught all 13.

.. list-table::
   :header-rows: 1

   * - fault
     - what stops the reorder
   * - a scan flop's clock pin left open
     - no clock net
   * - the clock pin on an undriven net, off the tree
     - clock net has no driver
   * - the clock pin on another flop's output
     - clock net driven by a non-clock cell
   * - the clock pin on an input port of its own
     - scan flop on a clock other than clk or cfg_clk
   * - the clock pin on a buffer that drives its own input
     - clock path longer than 64 cells
   * - a scan flop's scan input left open
     - no scan source
   * - a second load on ``scan_in[3]``
     - ``scan_in[3]`` drives 2 loads
   * - ``scan_in[5]`` left open
     - no scan source, at the chain's first flop
   * - ``scan_in[5]`` renamed
     - no port ``scan_in[5]``
   * - ``scan_out[7]`` removed
     - no port ``scan_out[7]``
   * - ``scan_out[7]`` left open
     - ``scan_out[7]`` is not connected (a Tcl error, missed, before the
       guard was added)
   * - the lockup latch resized, so that it is no longer taken apart
     - instance ``scan_lockup_0`` exists
   * - a stray load on the lockup latch's output
     - net ``scan_lockup_0_Q`` exists

The utilization script and the floorplan check take the keep-out from the
layout, as the part of its placement blockage inside the core (900 um2). The
53.0% above is the script's reading of release 1.0's final DEF in that form.
Sign-off run 4's own checks read 52.8% on the same DEF, when the script placed a
30 x 30 um keep-out at the die's corner and so subtracted only 775.1 um2.

On layout 4, over each whole bench run instead of its window, the netlist gave idle
15.5% and attention-only 39.7%: the workload run's average includes reset,
set-up, drain and a latency phase, and the attention-only run one group's
ingest and flush.

Planted faults
--------------

Each patch in ``tests/faults/`` undoes one fix of the Design review, or
leaves an output register without reset, and sign-off's ``faults`` check
plants it in a copy of the project. Run alone (``--only faults``) on commit
7323aa8, it caught all 9 entries in 258 s on three cores. On commit 3f7539a
it had missed ``stranded_close_words``, which the window-rules checker now
catches.

.. list-table::
   :header-rows: 1

   * - fault
     - what it undoes
     - what catches it
   * - ``refill_before_removal``
     - RR1: the refill waits neither for the slot's removal nor for the
       protected reads
     - bench run ``attn_every`` (a read of key word 0 of token 0 accepted
       before the removal returns the new group's word), in sign-off's bench
       and the four-state bench
   * - ``short_reset_flag``
     - DR7: the reset flag lasts only while ``rst_n`` is low
     - bench run ``rst_cfg`` (a posting replayed)
   * - ``crossing_not_held``
     - RR3: the ``clk`` side's request copy is not held while the flag is set
     - bench run ``rst_cfg`` (a posting replayed twice)
   * - ``stranded_close_words``
     - DR1: a closed macro's queued words lose to flush and attention, and
       the flush starts with them queued
     - the window-rules checker in bench run ``attn_every`` (a flush starts
       with words of its group queued). Without the checker every run passes,
       in every bench and with 4 lanes.
   * - ``flat_below_normal``
     - RR4 in the RTL: a range is flat only below 2^-126
     - bench run ``special`` (page parameters differ)
   * - ``model_flat_below_normal``
     - RR4 in the reference model
     - the model's unit tests (``test_flat_limit`` and five more)
   * - ``urgent_only_when_full``
     - DR4: a queue is urgent only with three words waiting
     - bench run ``attn_every`` (token not published within 8 cycles)
   * - ``bvalid_without_reset``
     - no design review fix: ``s_axil_bvalid`` out of the ``cfg_clk`` reset
     - the four-state run after reset (``scripts/xcheck``)
   * - ``free_low_off_by_one``
     - no design review fix: bit 5 is set at ``FREE_COUNT <= FREE_LOW``
     - bench runs ``free_low`` and ``idle`` (section The free_low run)
   * - ``status_low_or_equal``, ``status_low_or_equal_message``
     - no design review fix: ``STATUS`` bit 4 reads ``FREE_COUNT <=
       FREE_LOW``
     - bench run ``free_low`` in sign-off's bench, and the STATUS check's
       message in ``sh tb/run.sh`` (section STATUS bit 4 in release 1.3)

The ``attn_every`` run reads the closing group's value macro in every cycle
across the close of group 3. A trace of the window's write queue in that run
showed three value words of the last token queued at the close, with or
without the fault. The queue cannot hold more, because a third word makes it
urgent against attention. From the close on it also holds the group's last
word, so the urgency rule of DR4 writes the three words in the three cycles
after the close, before the flush's first read. With the fault planted the
flush starts two cycles earlier and attention is served in other cycles,
which the interface does not bound. The bench's checks at the ports
therefore cannot show that the DR1 fix is needed while the DR4 fix stands.
The window-rules checker (section Window rules) sees the flush start inside
the window while the words are still queued, and fails ``attn_every`` there.

Window rules
------------

The design review asked that rules of the window which no port shows be
asserted in the bench (DR1, DR2, DR9). A checker bound into ``kvq_window``
(``tests/rules/window_rules.sv``) asserts them over all ten runs, in a
separate build of the same bench (``tests/rules/check_window_rules.sh``,
``make window-rules``). A macro counts as under flush from the take of its
group until its release, and a half-written word counts as queued. Each
assertion prints the rule it checks.

.. list-table::
   :header-rows: 1

   * - rule
     - assertion
   * - DR1
     - a flush starts only when no word of its group is queued on either
       side
   * - DR1
     - a flush read is granted only when no word of the macro's group is
       queued
   * - DR1
     - a queued word of a closed macro's own group is written in the cycle
       in which it is offered
   * - DR2
     - a write of another group reaches only a released macro
   * - DR9
     - no macro is filling and closed, or filling and under flush

All ten runs pass at 8 lanes with this checker, and at 4 lanes with that of
commit 7323aa8, which held one assertion more. The checker counts
what each run reached. At 8 lanes the flush started 56 times, and 10 of these
starts came after words written to a closed macro (in ``rst_core``,
``freelist``, ``noc`` and ``attn_every``). At 4 lanes it was 56 and 8.
Each assertion fails on one of four bad inputs, the planted fault and the
three changes of ``tests/cases/window_rules_bad``:

.. list-table::
   :header-rows: 1

   * - bad input
     - runs that fail
     - assertions that fail
   * - the planted fault ``stranded_close_words``
     - ``attn_every``
     - DR1 flush start
   * - the flush starts without waiting for the queues, and a closed macro
       takes no more words of its group
     - 3 of 10
     - DR1 flush start, flush read and closed word's cycle
   * - a refill write no longer waits for the macro's release
     - ``freelist``
     - DR2, DR9 filling and closed, DR1 closed word's cycle
   * - a close no longer ends the macro's filling state
     - 9 of 10, all but ``idle``
     - DR9 filling and closed, filling and under flush

The build takes about 80 s on three cores and the ten runs about 2 s. The
four bad inputs take about 6 minutes, one build each, and ``make
window-rules`` about 9 minutes.

Sustained ingest over many groups
---------------------------------

The bench's workload streams five groups, too few to show a flush that
grows by a few cycles a group. At 8 lanes the value macro frees about 17
cycles before the refill needs it, so a growth of k cycles a group slips the
n-th group's release by (n+1)k cycles and shows only once that passes the
margin (design review SG3). ``tests/long_workload`` streams 32 groups back to
back, one beat offered every cycle, with light attention reads on the last
closed group, always-ready AXI4 and completion partners, and the 32 page
addresses posted before the stream. The bench checks burst addresses and
lengths, the completion records and every attention answer. A checker bound
into ``kvq`` checks the pace. It takes a flush's start from ``cl_take`` and
its last read from the flush controller's ``last_issue``, and it counts a
group as closed when its last beat is accepted. The test is built twice in
Verilator, with the package's default of 8 lanes and with ``KVQ_LANES`` = 4,
and the checks depend on the lane count.

At 8 lanes a flush takes 1,024 cycles, as long as the next group takes to
fill, so ingest must never wait. The checker asserts that ``kv_tready`` is high
in every cycle in which a beat is offered, from the first cycle after reset,
and that each group's flush starts as many cycles after its last accepted
beat as group 0's.

At 4 lanes a flush reads one window word every four cycles, 2,048 cycles a
group, and the flush sets the pace. Group 1 fills while group 0 is flushed,
and in a trace by hand every later group stalled twice in its first token.
At beat 10 the key queue is full while ``K[s]`` is still closed, and at beat
26 the value queue waits for ``V[s]``. ``kv_tready`` therefore drops in
normal operation, and the flush start moves from 4 cycles after the close
(group 0) to 1,026 (group 1) and 1,044 (groups 2 on). The checker asserts
instead:

.. list-table::
   :header-rows: 1

   * - check (message)
     - rule
     - groups
   * - ``flush gap``
     - a flush is taken in the cycle of the previous flush's last read, so
       ``cl_take`` rises in the cycle after ``last_issue``
     - 1 to 31
   * - ``group spacing``
     - a group closes exactly 512 x 16/``LANES`` = 2,048 cycles after the
       previous one
     - 3 to 31
   * - ``ingest rate``
     - beats accepted from the close of group 1 to the close of the last
       group, at least 500 per mille
     - 2 to 31

Groups 1 and 2 are left out of the spacing because group 1 does not wait
and group 2 waits on group 0's flush, which started from rest. They close
1,024 and 2,030 cycles after their predecessors.

Each case prints a summary line, with equal neighbours written once with
their count (``2048*29``). The runs below are ``make long-workload`` on commit
bcf50c9, 47 s in all. Each case took 10 to 13 s, of which the simulation is
under half a second and the rest is the build.

.. list-table::
   :header-rows: 1

   * - case
     - flush gap
     - group spacing
     - ingest from group 2
     - verdict
   * - 8 lanes, ``rtl/``
     - 0*31
     - 1024*31
     - 1000
     - pass, flush start delay 4*32, no refused beat
   * - 8 lanes, bad input
     - 0*31
     - 1024*17 1025*14
     - 999
     - fails with ``flush drift`` from group 1 and ``ingest stall`` from
       group 18
   * - 4 lanes, ``rtl/``
     - 0*31
     - 1024 2030 2048*29
     - 500
     - pass
   * - 4 lanes, bad input
     - 1*31
     - 1024 2032 2049*29
     - 499
     - fails with ``flush gap``, ``group spacing`` and ``ingest rate``

The 8-lane bad input (``tests/cases/long_workload_bad``, the read port idles
one cycle after each flush start) does not work at 4 lanes. There the read
port idles for three cycles after every read anyway, so only group 0's flush
grows, and in a run by hand the copy passed with spacings of 1024 2031
2048*29. The 4-lane bad input in the same folder therefore takes each flush
one cycle after the previous flush's last read and restarts the read spacing
at the take. The first read and every later one then come a cycle late.
``run.sh --bad`` passes only when the copy fails with every message of the
checks at its lane count.

Two probes were run by hand at 4 lanes, with the test of commit bcf50c9 on
copies of ``rtl/``, and were not kept as bad inputs. With the flush taken in
time but its first read held one cycle, the flush gap stays 0*31 while the
spacing (2049) and the rate (499) fail. With only the take one cycle late,
the flush gap (1*31) fails while the spacing and the rate stay at 2048 and
500, because the read spacing hides the late take. So the flush gap asserts
the specification's rule that the next flush may start in the cycle that
ends the previous one, and the spacing and the rate catch a longer flush
whatever its cause.

The test does not compare pages with the reference model and does not
exercise attention on the filling slot. At 8 lanes the drift check compares
each group with group 0 and does not pin the value 4. At 4 lanes the
positions of the stalls and the flush start delays are printed but not
checked, and groups 0 to 2 are not held to the spacing. Both lane counts run
only in Verilator, with one data pattern and partners that never push back.
The four-state simulator and sign-off do not run the test.

Short resets
------------

The bench starts each run with an eight-cycle reset, and its one-cycle pulses
come later, from states that the run has reached. Two tests beside it apply
``rst_n`` pulses of one and two cycles from other states, each built in
Verilator on its own at 8 lanes and with ``KVQ_LANES`` = 4. Each has a
``--bad`` mode that passes only when copies of ``rtl/`` with a planted fault
(``tests/cases/reset_start_bad``, ``tests/cases/reset_split_bad``) fail with
the expected messages.

.. list-table::
   :header-rows: 1

   * - test
     - what it runs
     - what it checks
   * - ``make reset-start`` (``tests/reset_start``)
     - 256 power-up states, one a seed, with every flop, macro word and
       clock-gate latch at random (``--x-initial unique``). ``rst_n`` is low
       at the first ``clk`` edge only and ``cfg_rst_n`` at the first two
       ``cfg_clk`` edges, with both clocks running from the start. Four
       ``FREE_HI`` postings follow, then three groups of the workload case at
       one beat a cycle with attention reads and every partner ready.
     - every page byte for byte and every completion record against the
       model, the bursts, the attention answers, and ``PAGES``,
       ``GROUP_SEQ``, ``FREE_COUNT`` and ``ERRORS`` at the end, with the RTL's
       assertions on
   * - ``make reset-split`` (``tests/reset_split``)
     - a ``FREE_LOW`` write of 9 whose first half (AW or W) is taken at each
       ``cfg_clk`` edge from six cycles before the first edge with ``rst_n``
       low up to the first edge that sees the reset flag, for pulses of one
       and two cycles at both ``cfg_clk`` phases. The other half comes 20
       ``cfg_clk`` cycles later, or in the first cycle after ``rst_n`` rises.
       Also a whole write at the flag's edge, four ``FREE_HI`` postings cut
       in the same way with ``FREE_LO`` at 0x00ABCD00, and a write and a read
       offered in the first cycle after each form of pulse. A driver of its
       own sets the port's inputs edge by edge.
     - SLVERR for every cut write, then ``FREE_LOW``, ``FREE_COUNT``,
       ``FREE_LO`` and ``ERRORS`` at 0 and an ordinary write and read. A
       write offered in the first cycle after ``rst_n`` rises and taken at the
       first ``cfg_clk`` edge that sees the reset flag must be answered
       SLVERR without effect and then succeed when repeated. Any other
       access offered then must be taken by the sixth ``clk`` edge and
       answered OKAY.

The runs below are ``make reset-start`` (107 s) and ``make reset-split``
(22 s) on commit 17693e8, on a machine shared with a sign-off run. Both lane
counts gave the same counts, and the divider's copy failed on the same 8
seeds at both.

.. list-table::
   :header-rows: 1

   * - input
     - result at 8 and at 4 lanes
   * - ``rtl/``, reset-start
     - 256 of 256 seeds pass
   * - ``rtl/``, reset-split
     - 84 of 84 cases pass
   * - lane, flush parameter and divider gates without ``| !rst_n``
     - 128 of 256 seeds fail, most on the lanes' ``held_reciprocal`` or
       ``held_align_reciprocal`` in the cycle after the reset; with the
       assertions off (``+verilator+noassert``) the same 128 fail, 124 of them
       on a wrong page byte
   * - divider gate alone without ``| !rst_n``
     - 8 of 256 seeds stop with 0 or 1 of the 3 records out
   * - a write half held through the reset not doomed
     - 38 of 84 cases fail, exactly those listed in ``expected_cases.txt``,
       with OKAY and ``FREE_LOW`` at 9, or ``FREE_COUNT`` at 1 after a
       ``FREE_HI`` case

After a one-cycle ``rst_n`` at either ``cfg_clk`` phase, or a two-cycle one
that starts at a ``cfg_clk`` edge, the write of ``first_cycle`` is taken at
the first ``cfg_clk`` edge that sees the reset flag and refused, in both the
mended and the bad copy; after a two-cycle pulse between edges it is taken
once the flag has cleared.

In runs by hand with the same bench and 256 seeds, the lane gate alone
without ``| !rst_n`` failed 126 seeds at both lane counts, and the flush
parameter gate alone failed none. That gate clocks only data registers,
whose valids run on the ungated clock and reset with ``rst_n``, so we do not
expect a stale value behind it to reach a port.

Not run, or left out
--------------------

- The assumptions behind the proofs for mutants 11, 16 and 90 are asserted
  over the ten bench runs, not proved. That a filling macro sees only its own
  group's words, and that no flush request meets a waiting head, rest on the
  ingest order and the flush's start rule. The lane's assumption rests on the
  statistics and the divider.
- The proofs ``window_equiv`` and ``flush_mask`` compare outputs only, from
  one reset cycle on, so states that no reset reaches are not covered. The
  window's macros are compared at their pins, and their contents are not
  modelled. The window's copies are compared with the output
  ``cl_v_drained`` forced to 0 in the cycle after a reset cycle. Without that
  mask, a comparison run once outside ``make mutant-proofs`` fails at
  ``cl_v_drained``, as it should.
- A miter of the whole lane with mutant 16 against the frozen lane gave no
  answer within 15 minutes (property-directed reachability) and was dropped.
  The single-copy proof ``lane`` stands in its place.
- Sign-off's own proofs still count mutants 11, 16, 90 and 92 as survivors,
  and its mutant runs do not use the bound checkers.
- The key reads added to ``attn_only`` have run in Verilator only, with 8
  and 4 lanes. The four-state simulator and sign-off's ``gatesim`` have not
  run the changed bench.

- The window-rules checker has run in Verilator only, at 8 and 4 lanes.
  The four-state simulator and sign-off's ``bench`` and ``gatesim`` checks do
  not bind it, so it catches the ``stranded_close_words`` fault only through
  its own command in the fault's entry. Of the ten runs only ``freelist``
  reached the DR2 bad input, a refill write into a closed macro. An
  assertion that no write reaches a macro under flush was dropped, because
  no bad input that we tried made it fail.

- ``LANES`` = 4 is allowed by the specification and the package. The ten
  runs pass with it in Verilator (``sh tb/run.sh 4``, in CI; the workload
  run measures 572 per mille, at least 500 required), and so does the
  long-workload test (section Sustained ingest over many groups), but it has
  not been synthesized or laid out, and sign-off's checks ran with 8 only.
- The equivalence job in CI holds the netlist to agree whatever value an
  unknown of the reference takes. Since the array reads were made total
  (run record "Equivalence without unknown values") the only unknowns left are
  multiplexer defaults in front of registers that do not load then.
- None of the ten runs offers an AXI4-Lite write exactly at the ``clk`` edge
  at which ``rst_n`` is first sampled low. ``make reset-split`` does, and
  checks the interface's rule for that edge (answered SLVERR, without
  effect). The mutant of an earlier draw under which such a write still took
  effect has not been run against it.
- ``make reset-start`` and ``make reset-split`` run in Verilator only, with
  two-state random start values and one data case. The four-state simulator
  and sign-off do not run them. Reset-start does not vary the inputs of the
  power-up cycle or the length of ``cfg_rst_n``, and reset-split leaves
  ``cfg_rst_n`` high and the data path idle.
- Glitch power is not counted by sign-off or the power script, whose activity
  comes from runs without cell delays. A delay-annotated simulation of layout 6
  estimated it at full load and the typical corner only (run record "Glitch
  power at full load, layout 6"). The idle and attention-only runs were not
  simulated with delays. The script's refusal of a window run that prints an
  error or covers less than the window was not seen on a bad input.
- The power figures of layout 6 and ECO 1 in the table above come from the
  power script before its correction, which gave the SRAMs' read-data pins and
  the cell inputs on their nets no activity. The corrected script reads SRAM
  views without their clock-to-output arc and runs the SRAM models with held
  read data. On ECO 1's layout it gives 20.697 mW of standard cells and
  0.599 mW of read-data nets at full load, with shares of 12.1% and 22.7%
  (run record "Power baseline of release 1.1"). The read-data pins' slew is
  zero there, which was checked against 9 ps in one 300 ns cut only.
- Sign-off's DRC deck runs on 112 of the die's 558 windows a run. Seven
  draws on the layout-4 GDS passed (run record "DRC on more windows of the layout-4 GDS");
  the windows that
  they reached together are not listed, so the rest of the die may be
  unchecked.
- No layout of main uses a spare, so ``make spare-check-bad`` runs the spare
  check with an empty list of spares in use. The list was tried on a bad input
  only in release 1.3's ``make eco2-check-bad``, with one used spare left off
  it, and that target stays with release 1.3's commit.
- Flat timing across a hierarchy does not apply: the block is flat, with no
  hardened partition inside it.
- Equivalence, the RTL comparison and the four-state checks hold ``scan_en``
  at 0; the scan path is covered by the scan shift simulation only.
- Three guards of the scan reorder cannot be reached by a bad input, as far as
  we can tell from the code: the count of flops in the tree order, a cfg_clk
  flop after clk flops in a chain, and a missing scan source after the new
  chains are stitched. Every scan flop that gets that far has a clock path
  traced to clk or cfg_clk, the order takes the cfg_clk tree whole before the
  clk tree, and taking the old chains apart touches no clock net. A clock path
  that cannot be traced stops the reorder earlier, at the clock path's guards.
- A buffer that drives its own input on a scan flop's scan input hangs the
  scan reorder, because the walk back to the scan source has no bound. A
  probe outside the target was stopped after 30 s. The walks from the scan
  ports have no bound either, and were not tried.
