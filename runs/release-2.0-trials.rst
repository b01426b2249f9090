Release 2.0 trials
==================

Release 2.0 is the 1.1 GHz grade of release 1.4's function at its outline and
pins: ``clk`` at 909 ps, ``cfg_clk`` at 1,818 ps, every port budget the same
share of its period (``constraints/kvq-1100_func.sdc``). Each trial below is a
whole layout from synthesis on, built by ``make eco views`` in a build folder
of its own with the default threads (4, and 8 for routing and the last stage),
closed against the 1.1 GHz constraints and measured with the same scripts as
release 1.4: the timing step (func, one corner a session), ``make
trial-figures``, ``make endpoints-by-unit`` and the stages' own reports. Power
and leakage rest partly on the SRAMs' typical-only views and are estimates.
The build folders named lay outside the repository on the machine that
ran them.

Where the time goes
-------------------

Release 1.4's final layout (sign-off run 8's, rebuilt by the working tree),
timed at 1.1 GHz by ``make endpoints-by-unit`` at the slow corner, has 306
register endpoints below zero, with the worst at -63.5 ps
(``u_flush.g_lane[6].u_lane.align_window[32]``):

.. list-table::
   :header-rows: 1

   * - unit
     - below 0 ps
     - below 30 ps
     - below 60 ps
     - below 100 ps
   * - all
     - 306
     - 533
     - 785
     - 1,409
   * - lanes (``u_flush.g_lane[*]``)
     - 199
     - 373
     - 504
     - 653
   * - divider (``u_stats.u_divider``)
     - 47
     - 62
     - 99
     - 229
   * - value reduction (``u_stats.u_pair_data``)
     - 43
     - 58
     - 58
     - 58
   * - running statistics (``u_stats.u_operand``)
     - 15
     - 15
     - 30
     - 30

That is the starting point only. Resynthesized at 909 ps and repaired by
release 1.4's own flow (trial A), the same units close with no RTL change, so
no logic was changed for release 2.0 (the plan's fourth step had no path to
name).

Trials
------

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - setup, hold (ps)
     - hold cells, tree / last (+ ``scan_in`` delays)
     - area without spares (um2)
     - SLVT, leakage at the end of the last stage
     - tree-stage setup repair: start, resized (up / down / threshold)
   * - A
     - release 1.4's flow (commit 96c0708), synthesis and every stage against
       the 1.1 GHz constraints
     - +0.84 (``rst_n`` to ``attn_req_ready``; +11.2 register to register),
       +7.16
     - 353 / 191 (+64)
     - 8,677.1
     - 5.5%, 0.338 mW
     - -69.4 ps at a lane's ``align_window[30]``; 6,347 (875 / 247 / 5,225)
   * - B
     - A with the tree stage's repair held to the failing paths' cells
       (``-few_cells``)
     - stopped after the tree stage: -43.9 ps left
     - 353 / -
     - -
     - 3.7% after the tree stage
     - -69.4 ps; none resized
   * - C
     - A with the threshold budget and the endpoint counts by stage
     - as A: the caps did not bind, and the final DEF equals A's
     - as A
     - as A
     - as A
     - as A
   * - D
     - C with the ``rst_n`` gates of ``kv_tready`` and ``attn_req_ready``
       taken back onto the port buffer
     - +19.04 (``attn_req_ready``; ``kv_tready`` +32.1, +33.6 register to
       register), +7.31
     - 461 / 52 (+64)
     - 8,678.2
     - 5.7%, 0.340 mW
     - -53.0 ps at a lane's ``align_window[30]``; 10,761 (1,124 / 479 /
       9,158)
   * - E
     - D with 12 leaf buffers a ``scan_en`` trunk buffer
     - +21.41 (``attn_req_ready``; ``kv_tready`` +34.9, +24.8 register to
       register), +7.79
     - 391 / 141 (+71)
     - 8,688.5
     - 5.6%, 0.331 mW
     - -51.3 ps at ``attn_rsp_data[11]``; 11,151 (1,461 / 620 / 9,070)

Trial E is release 2.0's layout. Its full-load standard-cell power at 1.1 GHz
is 21.580 mW (typical corner, the workload run at 909 ps, own checks), with
idle at 13.5% and attention only at 24.7% of it. Trial D's own checks gave
13.0% and 24.4%; A and C were not taken through the power check.

Threshold budget
----------------

Each stage that repairs setup has a leakage cap, the 0.623 mW target less a
reserve for what the later stages add (``flow/settings.tcl``: 0.15 mW after
placement, 0.03 mW after the tree stage, 0.01 mW after the last stage), and
after its repair takes back the SLVT cells that the repair added, those with
the most slack first, until the cap holds. None of the trials came near a
cap, so nothing was taken back. Trial E, by stage (slow-corner standard-cell
leakage from the stage's own power report):

.. list-table::
   :header-rows: 1

   * - point
     - SLVT
     - LVT
     - leakage (mW)
     - cap (mW)
   * - placement, before setup repair (synthesis's choice)
     - 2,724 (5.8%)
     - 7,023
     - 0.2899
     -
   * - placement, end
     - 1,722 (3.6%)
     - 6,191
     - 0.2288
     - 0.473
   * - tree stage, before setup repair
     - 1,800 (3.7%)
     - 6,939
     - 0.2798
     -
   * - tree stage, end
     - 2,714 (5.6%)
     - 7,287
     - 0.3308
     - 0.593
   * - last stage, end
     - 2,714 (5.6%)
     - 7,287
     - 0.3310
     - 0.613

Placement's repair, with three endpoints failing, moves 6,753 cells to
another threshold, mostly down from synthesis's SLVT, and the tree stage's
moves 9,070, mostly up. Both size every cell together, also on paths that
meet: the layout tool says so before detailed routing, and the cause is the
repair itself, not the budget. Trial B bounded the tree stage's repair to
the failing paths' cells, and it changed none and left -43.9 ps, so the
bound would cost the clock. The stages' counts of setup endpoints by unit
(trial E, slow corner, below 0 / 60 / 100 ps) show where the repair works:

.. list-table::
   :header-rows: 1

   * - point
     - all
     - lanes
     - divider
   * - placement, before repair
     - 3 / 229 / 917
     - 1 / 153 / 455
     - 2 / 25 / 170
   * - placement, after repair
     - 0 / 127 / 641
     - 0 / 110 / 432
     - 0 / 12 / 69
   * - tree stage, before repair
     - 42 / 494 / 1,307
     - 30 / 347 / 576
     - 8 / 38 / 152
   * - tree stage, after repair
     - 0 / 142 / 777
     - 0 / 45 / 344
     - below 60: 0
   * - last stage
     - 0 / 93 / 561
     - 0 / 24 / 268
     - below 60: 0

The ports to ports
------------------

On trial A the worst path of the block was ``rst_n`` to ``attn_req_ready``
at +0.84 ps, and ``rst_n`` to ``kv_tready`` had +15.6 ps. Both paths went
port buffer, the reset tree's first inverter (INVx6), a second inverter, and
for ``attn_req_ready`` a buffer, before the AND gate; the ``kv_tready`` gate
then had an inverter pair before its output buffer. Timing-driven global
placement had put these there, and the placement stage then held them. In
trial D the stage takes each gate input that reaches the port buffer through
an even number of inverters onto the port buffer's output, and each output
buffer onto its gate, and removes the three cells left without loads
(``make equivalence`` on the placed netlist: equivalent). The paths gained
18 and 17 ps.

.. code-block:: text

   trial A   rst_n (in) 701.3  input3576 722.5  _2711_ (INVx6) 733.5  rebuffer2170 (INVx3) 739.6
             rebuffer2876 (BUFx6f) 755.0  _2665_ (AND2x4) 771.5  output3646 802.7   slack +0.84
   trial D   attn_req_ready slack +19.0, kv_tready +32.1

The scan_en trunk
-----------------

The whole sign-off run of trial D (with ``--record``) passed 29 checks and
failed two: ``rebuilt``, because the views were committed after it started,
and ``electrical``, with 9 leaf buffers of the ``scan_en`` tree at 0.364 ns of
input slew at every corner (limit 0.32 ns). They hung on one trunk net of 24
leaf buffers. With 12 a trunk buffer (trial E: 648 buffers on 4 levels),
``signoff run --only electrical,slack,clocks`` passed.

The views' input hold
---------------------

Release 1.4's fast view read 11 inputs' hold 6 to 9 ps worse than the timing
step (``attn_req_addr[4]``, ``[5]`` and ``[8]``, all eight
``s_axil_awaddr``), ``kv_tvalid`` 8 ps and ``m_axi_wready`` 4 ps worse, and
the rest 1 to 2 ps worse. We read it again on release 1.4's layout and views:

- The views session did not source the timer's settings, which every other
  session does, so the timer took two inputs of one gate on one net as
  switching together. On ``attn_req_addr[8]``'s path the AO32x1
  ``u_window.u_attn._0913_`` (A2 and A3 on one net) took 11.07 ps in the
  views session against 18.47 ps in the timing step. A view written with the
  settings reads ``attn_req_addr[8]`` at +8.48 ps (step +9.96), ``[5]`` at
  +7.11 (+8.54) and ``s_axil_awaddr[4]`` at +16.64 (+18.59), and the other
  inputs as before.
- ``kv_tvalid`` and ``m_axi_wready`` carry 4.8 and 2.3 fF inside the block.
  The timing step drives them with the budgets' BUFx2, which adds 7.4 and
  3.8 ps, and the read-back had no driver. The check now keeps the driving
  cell on the data inputs and leaves the clock ports ideal, as they were when
  the views' arrivals were measured.
- The model's arcs carry no derates. With the constraints' derates left out
  of the read-back, as before, the outputs read 12 to 30 ps better than the
  step. The read-back now keeps them, but for the SRAMs' own, which name
  cells inside the model.

On trial C's layout, with all three changes, the views read the inputs 0 to
4.8 ps better than the timing step and the outputs 0 to 2.7 ps worse (both
corners, setup and hold). So the views are no longer the tighter reading of
an input's hold, and the timing step bounds it. A top that reads the views
should keep about 2 ps of hold margin on the block's inputs, the largest
fast-corner amount by which the views read better than the step.

Hold margin of the last stage
-----------------------------

``make agreement`` on trial E's final layout compares every endpoint's slack
in the last stage's session set-up with the timing step. At the fast
corner's hold endpoints under 20 ps (1,223 register, 230 input paths) the
stage view is optimistic by 0.10 ps at most on register paths and by 2.48 ps
on one input path (``u_page_writer.u_cpl_queue.read_pointer[2]``, step
11.88, stage 14.36 ps); release 1.4's layout gave up to 0.12 ps. With the
views now reading every input's hold 0 to 1.8 ps better than the step, the
views add nothing to that. The margin stays at 7.7 ps, above the 2.48 ps
measured, with the rest for the reroute after the stage's repair (release
1.4's run record "Hold margin of the last stage for release 1.4" measured
that drift). Lowering it would save hold cells, but the 603 of trial E are
already within the 1,000 allowed, so no layout was spent on it.

Not done
--------

- Power at 1.1 GHz was taken on trials D (shares only) and E. Glitch power,
  a recovery figure of release 1.4 at 1.0 GHz, was not made a target of
  release 2.0.
- The placement and tree stages' repairs still size every cell together;
  the cause was read (the layout tool's own message, trial B) but no other
  bound was tried.
- The views' change was measured on release 1.4's and trial D's layouts at
  the fast corner in full, and at the slow corner only through the views
  check.
