Design review
=============

The plan was reviewed before design work by readers who had no part in it and
saw only the requirements and the plan. Each finding below came with a failing
case. The plan was fixed as the table says, and no requirement was eased. The
second table holds the cases of a later reading of the plan and the
requirements, the third those of the plan for ECO 1 (release 1.1), which
was reviewed the same way before the ECO was made, the fourth those of
the plan for release 1.2, the fifth those of the plan for ECO 2 (release
1.3), and the sixth those of the plan for release 1.4.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - DR1
     - The last token's value words can still be queued when its macro goes
       under flush. Flush and attention then take every cycle, the words are
       stranded, and ingest stalls for about 490 cycles a group or the flush
       reads stale words.
     - high
     - Words queued for a just-closed macro win over attention, and the flush
       of a macro starts only when no word for it is queued.
     - bench run ``workload``: attention at 3 of 4 cycles on the filling group
       across every group close, bit-exact pages, ingest rate figure;
       window-rules assertions in every bench run that a flush starts and
       reads only with no word of its group queued, and that such a word wins
       its cycle (the planted fault fails ``attn_every``)
   * - DR2
     - With a value-then-key flush, the key macro of slot ``s`` is still under
       flush when the group two later starts writing keys into it. The real
       margin was about 9 cycles, not 78.
     - high
     - Flush order values 0 to 17, all keys, values 18 to 31. Macros are
       released whole. The key macro is free 224 cycles before its refill, and
       the value macro needs a flush start delay under 19 cycles. The window
       state publishes removals.
     - bench run ``workload`` over five groups at 8 lanes (``ingest_permille``
       1000, bit-exact pages); RTL assertion that no write reaches a macro that
       is not released; window-rules assertion in every bench run that no
       other group's write reaches a macro that is not released
   * - DR3
     - The attention rates of the requirements (3 of 4 cycles on the filling
       group, every other cycle on the group under flush) add up to 1.25 words
       a cycle on one 256-bit port.
     - high
     - The rates are read as the most that attention asks of each group, not
       at the same time. The specification says so, and the full-load workload
       alternates phases that reach each rate.
     - bench run ``workload`` phases; specification, Window and arbitration
   * - DR4
     - With attention asking every cycle, a 3-word threshold leaves up to two
       words of a token queued, so the last token before a pause is never
       published.
     - medium
     - Ingest also wins when its queue holds a token's last word or a word
       older than 8 cycles.
     - bench run ``attn_every``: the published count reaches the last token
       within a bound after the pause
   * - DR5
     - With one set of key parameters, below 8 lanes or with a stalled flush,
       the next group's divider run overwrites them while the previous key
       flush still reads them.
     - high
     - Two key-parameter sets, selected by group parity (124 of 128 statistics
       words).
     - bench run ``freelist``: free list empty across a group close, bit-exact
       pages. A run at ``LANES = 4`` is not in the bench, because the bench may
       not override parameters; it stays open.
   * - DR6
     - ``rst_n`` alone in mid-burst leaves the NoC expecting W beats and owing
       B responses, so the next page's data lands at the old address, and
       dropping ``cpl_valid`` breaks valid/ready.
     - high
     - ``rst_n`` is the ``ARESETn`` of every ``clk`` interface, and its
       partners are reset with it.
     - bench run ``rst_core``: ``rst_n`` alone mid-burst, mid-record and
       mid-read, partners reset together, an access in the first cycle after
   * - DR7
     - A one-cycle ``rst_n`` pulse between ``cfg_clk`` edges is missed by the
       ``cfg_clk`` side, whose request toggle stays 1. The ``clk`` side sees a
       new request and replays the last write.
     - medium
     - The ``clk`` side stretches its reset into a flag of at least two cycles
       that the ``cfg_clk`` side samples. An access accepted at the edge at which
       it rose gets SLVERR without effect.
     - bench run ``rst_cfg``: one-cycle ``rst_n`` at each phase of ``cfg_clk``
       after a posting, free-list count checked
   * - DR8
     - Finite inputs can give ``max - min`` as an FP32 subnormal (``r`` infinite,
       scale zero, 0 times infinity is NaN) or as an overflow (``r`` zero).
     - medium
     - The specification defines the flat range and the saturated range, and
       the model computes every case without exceptions.
     - model unit tests; bench run ``special``
   * - DR9
     - A macro both under flush and filling has no priority rule, so the
       arbiter can deadlock or overwrite an unread word.
     - medium
     - Removed by DR2: a macro is never filling and closed at once.
     - RTL assertion that no macro is in both states, active in every bench
       run; window-rules assertions in every bench run that no macro is
       filling and closed, or filling and under flush
   * - DR10
     - The size estimate left out about 1,700 flops and the hold, scan and tree
       cells. Placed cells come to about 50,000 to 56,000, and the core did not
       add back the keep-out.
     - medium
     - Size table revised, ``LANES`` set from the placed count at the trial
       placement, core about 300 x 167 um, macro clock pins about 25 ps early.
     - trial synthesis and placement runs in the run table
   * - DR11
     - An ICGx1 driving 32 flops gives about 210 ps of clock slew against the
       60 ps limit, and eight-flop groups with an enable flop each would leave
       only 79% of flops gated.
     - medium
     - A strong ICG in the wrapper, a tree-built subtree behind each gate, one
       enable register per stage.
     - the gating-share script (at least 90%) and the sign-off clocks check on
       the first routed layout
   * - DR12
     - The block could use the whole 3% IR budget, while the top's M8 and M9
       drop adds to it.
     - medium
     - The limit stays 3%. The grid is sized for about 1.5% from the M7 pins,
       and the integration notes give the block's own figure.
     - sign-off ir check; own figure with feed points at the top's strap pitch
   * - DR13
     - The ``cfg_clk`` tree (about 150 flops) is about 230 ps shorter than the
       ``clk`` tree, so the crossing paths need about 300 hold buffers.
     - low
     - The ``cfg_clk`` root is delayed to match the ``clk`` tree's mean insertion
       within 20 ps at each corner.
     - skew script after clock tree synthesis; hold slack in both modes

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - RR1
     - An attention read accepted while slot ``s`` is still published, in the
       cycle in which the refill writes the same word, is arbitrated after the
       write and returns the new group's key as the old one's.
     - high
     - ``attn_win_valid[s]`` falls at least 4 cycles before the refill's first
       write, and every read accepted up to 3 cycles after the fall is served
       with the old word.
     - bench run ``attn_every``: reads issued at the removal
   * - RR2
     - The rule that sets ``LANES`` nearest to the cell target leads to 5, 6 or
       7 lanes, which split a 16-value word unevenly and cannot reach
       ``LANES/8`` beats a cycle.
     - medium
     - ``LANES`` is 4 or 8 only, chosen after the trial synthesis.
     - specification, Quantizer lanes; package parameter
   * - RR3
     - A one-cycle ``rst_n`` pulse clears the ``clk`` side's copy of the request
       toggle while the ``cfg_clk`` side still holds 1, so the last request
       (a free-list posting) runs again, twice.
     - high
     - The ``clk`` side's toggles, copies and request handling stay in reset
       while the stretched flag is set, and the flag holds until the
       ``cfg_clk`` side has cleared its toggles.
     - bench run ``rst_cfg``
   * - RR4
     - For normal ranges from ``2^-126`` to about ``4.4e-38``, ``r = 15/d``
       overflows BF16 although ``d`` is not subnormal. The minimum then codes
       as NaN and mid-range inputs as 15.
     - medium
     - A range is flat when ``d < 2^-122``, which covers every ``d`` whose
       reciprocal would overflow and whose scale would fall below the normal
       range.
     - model unit tests on both sides of ``2^-122``; bench run ``special``

ECO 1
-----

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - EC1
     - The frozen bench's ``idle`` run reads offset 0x2C and expects SLVERR with
       data 0. In 1.1 that offset is ``FREE_LOW`` and answers OKAY, so bench,
       gatesim and mutants fail.
     - high
     - The bench patch moves the unlisted-offset read to 0x30 and updates every
       check whose answer 1.1 changes; no other was found.
     - sign-off bench and gatesim on the ECO (configuration of ECO 1)
   * - EC2
     - An ``except`` for fillers in ``[frozen]`` matches nothing, because the
       frozen check compares only cells with signal pins, and an except that
       matches nothing fails.
     - high
     - No except. Fillers give way outside the comparison.
     - sign-off ``frozen`` on the ECO
   * - EC3
     - Repair as release 1.0's ECO stage does it resizes and legalizes start
       cells (one inverter moved three sites there, and the cfg_clk root
       correction removed a delay cell), which fails the placement keep and
       ``cells_moved`` 0.
     - high
     - Every start cell is locked before anything is added and kept from repair
       once the new cells are connected. Hold is repaired with a margin just
       under zero, so that only new paths get buffers. No root correction. The
       stage counts moved and removed start cells before routing and stops on
       any.
     - the stage's own count, then sign-off ``frozen`` (cells moved, removed
       and resized all 0)
   * - EC4
     - With ECO 1 in a target apart, ``make signoff`` never builds or judges
       release 1.1, and redefining ``eco`` would stop release 1.0 rebuilding
       exactly.
     - high
     - ``eco`` stays release 1.0's stage. ``make eco1`` starts from its final
       database, and ``make signoff`` judges 1.0 and then ECO 1, each with its
       own configuration and own checks in its own folders.
     - ``make release`` from a clean checkout
   * - EC5
     - The own checks on the ECO would compare the scan shift with release
       1.0's chain table and run the four-state check on release 1.0's RTL.
     - high
     - The ECO stage writes its chain table. The own checks take the ECO's
       build folder, chain table, patched sources and configuration; release
       1.0's run of them is unchanged.
     - own checks on the ECO, scan shift and four-state
   * - EC6
     - The ECO could start from the routed database and carry release 1.0's
       1,156 repair cells into its figures.
     - low
     - The start is release 1.0's final database, for the stage and for
       ``[frozen]``.
     - sign-off ``frozen`` figures (109 cells added)
   * - EC7
     - The bench compares ``ID`` with the design's own constant, so a patch
       that kept the old ID would pass.
     - low
     - The new run compares ``ID`` with the literal 0x4B565102.
     - bench run ``free_low``, which fails on release 1.0's RTL
   * - EC8
     - An off-by-one in the threshold shows only at ``FREE_COUNT`` equal to
       ``FREE_LOW`` or one below, and the planned run named neither.
     - low
     - The run drains the list to the threshold and to one below it.
     - bench run ``free_low``; the planted fault ``free_low_off_by_one``
   * - EC9
     - The IR check runs at the power check's power, which adds the stated
       per-macro power to Liberty's (68.3 mW of SRAMs), not at 42 mW, and
       25.4 + 42 mW leaves 0.9 mW unexplained.
     - low
     - The 0.9 mW is the switching of the SRAMs' read-data nets, which
       sign-off counts and the power script does not. The integration notes
       give the IR check's power and one full-load estimate that counts the
       SRAMs once.
     - run record "SRAM power in sign-off, release 1.0"; power and IR figures
       of the ECO's sign-off run

Release 1.2
-----------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - PR1
     - The placement stage placed the pins again after global placement,
       bound only to their sides, so a new synthesis of release 1.1's RTL
       moves every pin but the three fixed ones: ``[frozen]`` pins and pin
       order fail and the abstract changes.
     - high
     - Every pin is placed by the floorplan from a pin table written once from
       release 1.1's final layout; the pin placer no longer runs.
     - sign-off ``frozen`` on release 1.2; the pin table check on the placed
       layout, and its failure on a copy with one pin moved (``make
       pin-table-check-bad``, in CI)
   * - PR2
     - With ``make signoff`` building only release 1.2, no start layout exists
       for ``[frozen]`` on a clean checkout, and a check that cannot run fails.
     - high
     - ``make signoff`` builds release 1.0's layout from its commit through the
       placement stage, which placed the pins, in ``build/release-1.0``
       (``make frozen-start``).
     - ``make release`` from a clean checkout (run record "Sign-off run 6")
   * - PR3
     - The library has no multiplexer; a spare flop with a tied clock is an
       unclocked register for the timer's constraint check and sign-off's
       ``constrained``; an unstitched scan flop fails the chain check.
     - high
     - Spare gates only (INV, BUF, NAND2, NOR2, AOI22, OAI22, XOR2 and ties).
       Spare flops behind a clock gate held off were tried and left out: the
       placement stage's own constraint check stops on their 48 unclocked
       pins, and sign-off's timer does not time them either (run record
       "Spare cells for metal-only changes").
     - sign-off ``constrained`` and ``structure``; the scan shift check; the
       placement stage's planted spare faults (``make place-check-bad``) and
       the spare check's bad input (``make spare-check-bad``)
   * - PR4
     - The corrected power script can take the SRAM read-data activity only
       from the gate-level trace, where the models drive unknowns between
       reads; each change to or from unknown counts half a transition, so the
       baseline and release 1.2 would differ by false toggles.
     - low
     - In the power runs the models hold their read data between reads
       (``+sram_hold_read``); the bench's and sign-off's runs keep the
       unknowns; both releases are measured the same way.
     - the baseline table (run record "Baseline of release 1.1") and release
       1.2's power run (own checks of sign-off run 6)

Release 1.3
-----------

The plan of ECO 2 (``STATUS`` bit 4 and the new ``ID`` on spare gates, metal
only, on release 1.2's final layout) was reviewed in the same way. The ECO
stage and the targets named below (``make eco2``, ``make eco2-check-bad``)
stay with release 1.3's commit (00e3f34). Main keeps ``scripts/wire_compare``
and ``scripts/gds_compare`` with their bad inputs, and the spare check with
``make spare-check-bad``. The bench patch of MC2 is now part of ``tb/``, and
its planted fault is in the design's own configuration.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - MC1
     - The ``ID`` change must tap the inverted select of ``exec_select[10]``,
       whose net has an M5 wire and two V4 cuts in release 1.2, and the
       AOI22 and OAI22 spares of the register unit's cluster sit on a tie net
       with an M5 jog. Rerouted on M1 to M4 they lose those shapes, so a
       freeze of M5 to M7 fails; left unrouted, the new input is open.
     - high
     - The stage writes a route plan of every touched net with the layers of
       its release 1.2 wires. The touched nets are routed again on M2 to M4,
       and every layer that none of them uses stays as in release 1.2 and is
       kept under ``[frozen]``: M6 to M9 and V5 to V8. M5 and V4 change, and
       the README lists the changed masks. Spares on tie nets without upper
       wires rank first.
     - the route plan and ``make eco2``'s check that the configuration keeps
       exactly the plan's untouched layers; sign-off ``frozen`` on release 1.3
   * - MC2
     - The ``free_low`` run reads ``ID`` and expects 0x4B565102, and other
       runs compare ``ID`` with the package constant, so on release 1.3
       ``free_low`` fails on ``ID`` and a planted ``STATUS`` fault is caught
       whether or not the ``STATUS`` check works.
     - high
     - The bench patch expects the literal 0x4B565103, compares ``ID`` with a
       literal wherever a run reads it, and checks ``STATUS`` bit 4 in
       ``free_low``. The planted fault is matched on the ``STATUS`` check's
       message, and the run passes without it.
     - sign-off ``bench`` and ``faults`` on release 1.3
   * - MC3
     - Release 1.2 holds every tie net and spare from repair, so taking a used
       spare's input off its tie stops in the database, and the spare check
       at the end reports every used spare as a fault.
     - high
     - The stage lets a tie net go only around the disconnection and holds it
       again; a used spare leaves the hold. The spare check takes the list of
       spares in use and checks the rest as before.
     - the ECO stage; ``make eco2-check-bad`` (the check on release 1.3 with
       one used spare left off the list, a spare let go, a spare off its tie)
   * - MC4
     - A used spare's unused input left on its tie sits at the controlling
       level (NAND2, AOI22, OAI22 and XOR2 tied low, NOR2 high), so a NAND2
       used as an inverter gives a constant and ``STATUS`` bit 4 or ``ID``
       bit 0 is stuck.
     - high
     - Before routing, the stage evaluates each used gate's Liberty function
       with its unused inputs at their tie levels against the function it
       should give, moves an unused input to the cluster's other tie where
       that helps, and stops otherwise.
     - the stage's function check and its bad input (``make
       eco2-check-bad``); sign-off ``equiv`` against the patched RTL's netlist
   * - MC5
     - In ECO 1 the stage listed 249 nets and sign-off counted 279 rerouted,
       since the router moved neighbours, so a ceiling taken from the plan's
       list fails, and a stop on any net outside it before routing sees
       nothing.
     - medium
     - Every net outside the plan is fixed while the router runs, and after
       routing every net's wires are compared with release 1.2's; changed
       nets outside the plan are listed, a change on a kept layer stops the
       stage. The ceiling on ``nets_rerouted`` is the measured count with a
       stated allowance.
     - ``scripts/wire_compare`` in ``make eco2`` and its bad input; sign-off
       ``goals``
   * - MC6
     - The plan's list of rerouted nets left out nets that only gain a load
       (the selects and the comparison's inputs), so its stop would fire on
       the first tap.
     - low
     - The touched nets are the new nets, the cut nets, every net that gains
       or loses a load, and the tie nets that lose loads.
     - the route plan (run record "ECO 2")
   * - MC7
     - The spare gates used by cluster were planned as a sign-off goal, but
       the frozen check reports only cells added, removed, resized and moved
       and nets rerouted.
     - low
     - The project's own scripts report the spares in use and left by
       cluster, and the changed masks by a layer-by-layer comparison of the
       two GDS files.
     - run record "ECO 2"; ``scripts/gds_compare`` and its bad input

Release 1.4
-----------

The plan of release 1.4 (a new layout of release 1.3's function at its
outline and pins, with the chain ends at their ports and release 1.2's
recovery misses worked at their causes) was reviewed in the same way.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - BR1
     - The plan named only the chain ends as the area cause, but cutting the
       whole tree-stage setup repair to failing paths saved 25 um2 in
       release 1.2's trial 11, while 50 um2 must go, and the write queues'
       256 holding gates grew area by about 119 um2 and earned 0.55 mW.
     - high
     - The trials record gives a budget of the area by cause, each share
       measured on a whole layout: the tree stage's repair, the last stage's
       repair, the holding gates in a cheaper form (the value queue's only,
       and none), the scan_en leaves, and the placement's own buffering.
     - run record "Release 1.4 trials", section Area budget; sign-off run 8
       (``goals``, ``cell_area_um2`` 8,711.5 um2)
   * - BR2
     - Folding ECO 2 into ``rtl/`` lets synthesis restructure ``IRQ_STATUS``
       bit 5's next state, so release 1.3's ECO stage stops at once, and its
       bad inputs need release 1.3's mapped database.
     - medium
     - The ECO stage and its bad inputs stay with release 1.3's commit. Main
       keeps the wire and mask comparisons and the spare check, each with
       its bad input.
     - CI (script tests of ``scripts/wire_compare`` and
       ``scripts/gds_compare``, ``make spare-check-bad``); the README's
       release table
   * - BR3
     - The plan based the hold margin on one 5.3 ps disagreement, while input
       paths read up to 7.7 ps better in the layout tool than in sign-off,
       and a margin taken over the output paths, read 15 to 49 ps worse,
       would put it near 45 ps.
     - medium
     - The repair sessions give each corner a mode of its own and read each
       reference register's arrival as sign-off does. The margin comes from
       the endpoints where the layout tool is optimistic, input paths
       included, measured on the final layout. The ``scan_in`` paths get
       delay cells beside their port buffers.
     - run record "Hold margin of the last stage for release 1.4";
       ``make agreement`` and ``make port-budget-check-bad``; sign-off run 8
       (hold at both corners) and its own ``views`` check
   * - BR4
     - The reorder put all 89 ``cfg_clk`` flops and the lockup latch at the
       head of chain 0, whose ``scan_in`` is at the southeast corner, far
       from the register unit's flops.
     - medium
     - The ``cfg_clk`` segment and its latch go to the chain of
       ``scan_in[2]`` to ``scan_in[9]`` nearest the ``cfg_clk`` flops (chain
       2), recorded in the chain table.
     - the scan shift check (own checks) against the chain table; the
       reorder's guards (``make scan-reorder-check-bad``)
   * - BR5
     - A reorder after the tree that moves an end flop to its port stretches
       its leaf past the clock slew limit and the port registers' skew, and
       a chain check that counts flops passes chains whose ends stay far
       from their ports.
     - low
     - End flops are chosen among flops already within 50 um of their ports,
       and none is moved. The reorder stops when a port has no flop in
       reach, and the scan shift check compares the table's end flops with
       the netlist.
     - sign-off run 8 (``clocks``); ``make scan-reorder-check-bad`` (the reach guard);
       the scan shift check's end-flop compare and distance bound on the final
       layout (own checks of sign-off run 8) and ``make scan-ends-check-bad``


Release 2.0
-----------

The plan of release 2.0 (the 1.1 GHz grade of release 1.4's function at the
same outline and pins, one layout signed at both grades) was reviewed in the
same way.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - SG1
     - ``signoff/kvq.toml`` kept release 1.2's goal ``cell_area_um2`` of at
       most 8,848 um2 (spares in), so a release 2.0 layout between 8,788 and
       9,084 um2 without spares would pass ``kvq-1100`` and fail ``goals`` at
       ``kvq``.
     - high
     - Both configurations carry the grade's goal, 9,144 um2 (9,084 um2 plus
       the spares). The 8,848 um2 goal stays with the 1.0 GHz releases'
       commits.
     - sign-off ``goals`` at both levels in sign-off run 9
   * - SG2
     - The plan let the attention latency grow to 5 cycles, but the bench's
       ``attn_only`` run fails on any figure but 4.
     - high
     - No RTL change was needed: the latency stays at 4 cycles, and the read
       path from the window macros closes within its four stages.
     - bench ``attn_only`` and goal ``bench_attn_latency_cycles`` in sign-off
       run 9 at both levels
   * - SG3
     - A flush that grows by k cycles a group slips every release by
       (n+1)k cycles, which the five groups of the workload run do not show
       until the slip passes the value macro's 17-cycle margin.
     - high
     - The flush is unchanged. A project test streams 32 groups and asserts
       that every flush starts as many cycles after its group's last beat as
       group 0's (4 on ``rtl/``) and that ``kv_tready`` never drops under an
       offered beat. A copy whose flush takes a cycle more a group fails it
       from group 1 (drift) and group 18 (stall).
     - ``make long-workload`` (the test and its bad input), in CI
   * - SG4
     - The flow's SLVT budget was the requirements' 32%, which at 0.025 to
       0.028 mW a point of SLVT gives about 1.0 mW of leakage, 1.6 times the
       0.623 mW target.
     - high
     - Each stage that repairs setup has a leakage cap, the target less what
       the later stages add, and takes back the SLVT cells of its repair,
       most slack first, until the cap holds. SLVT counts and leakage are
       reported by stage. The caps did not bind: 5.6% SLVT, 0.331 mW.
     - run record "Release 2.0 trials" (by stage); ``make leakage`` and the
       ``vt_share`` own check on the release layout (sign-off run 9)
   * - SG5
     - The plan put ``rst_n`` across the die from its outputs. It sits on
       the north edge 1.5 um from ``attn_req_ready`` and 142 um from
       ``kv_tready``, whose paths keep 105 of 120 ps and 151 of 170 ps.
     - low
     - The frozen pins stand. Timing-driven placement had hung both gates
       behind inverter pairs on the reset tree (+0.84 and +15.6 ps at 1.1
       GHz); the placement stage takes each gate back onto the port buffer
       and each output buffer onto its gate.
     - sign-off ``slack`` at ``kvq-1100`` (port-to-port paths) in sign-off
       run 9; the equivalence check of the placed netlist


Release 2.1
-----------

The plan of release 2.1 (a four-lane part, ``kvq4``, in an outline of its own
at 1.0 GHz, and a cut of idle power shared with a new layout of the
eight-lane part) was reviewed in the same way.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - KD1
     - At four lanes the full load falls to about 12.2 to 13.2 mW, since
       ingest and flush work at 0.50 to 0.57 of their rate, while idle stays
       near 2.5 mW: 19 to 21% against the requirements' 15%.
     - high
     - An idle budget by cause on release 2.0's layout, then unit clock gates
       ahead of the lanes, the flush's parameter side, the divider and the
       free list, each enabled from a register a cycle ahead, and two event
       registers of the flush behind gates of their own. Full load stays
       under 75% of release 1.4's. Measured: the four-lane part's first
       routed layout read 19.4%, release 2.1's 15.0%; the eight-lane part
       13.5% to 9.5% at 1.1 GHz.
     - the idle budget and trials in the run record "Release 2.1 trials";
       the own power check at ``kvq4`` and at ``kvq-1100`` in sign-off run 10
   * - KD2
     - The goal ``ingest_above_lane_rate >= 0`` reads the workload window,
       whose first group fills at full rate, so it passes up to a flush of
       2,394 cycles a group, a sustained 428 per mille.
     - high
     - The locked goal is at least 70 at ``kvq4`` (572 per mille measured on
       back-to-back flushes), and the long-workload test holds the exact
       rate.
     - sign-off ``goals`` at ``kvq4`` (72 measured); the four-lane
       long-workload test
   * - KD3
     - The long-workload checker asserts ``kv_tready`` high under every beat
       and equal flush delays, both of which fail in normal operation at four
       lanes.
     - medium
     - At four lanes the test checks flushes back to back from group 1,
       groups closing 2,048 cycles apart from group 3, and at least 500 per
       mille after the first two groups; the eight-lane checks stay. A
       four-lane copy whose flush takes a cycle more fails all three.
     - ``make long-workload`` (both lane counts and both bad inputs), in CI
   * - KD4
     - The locked ``cells = 84000`` cannot fail the size check, which lets
       synthesis reach 1.5 times the planned size.
     - low
     - The value stays twice the planned 42,000 placed cells. Synthesis gives
       36,583 cells and placement 41,473 without taps, against the plan's
       36,100 and 42,000.
     - sign-off ``size`` at ``kvq4``; the run record "Release 2.1 trials"
   * - KD5
     - The plan's die of 306.3 x 171.9 um is 1.78:1, outside the locked
       ``die_aspect``, because 1.8:1 was applied to the core.
     - low
     - The die is 1.8:1, 308.61 x 171.45 um, set from the first routed
       layout's cells and macros at 53%.
     - sign-off ``goals`` (``die_area_um2`` 52,911, ``die_aspect`` 1.800) and
       the floorplan check at ``kvq4``
