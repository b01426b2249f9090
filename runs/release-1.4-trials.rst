Release 1.4 trials
==================

Release 1.4 is a new layout of release 1.3's function at its outline and
pins. Each trial below is a whole layout, built by ``make eco gds views`` from
a clean build folder with the default threads (4, and 8 for routing and the
last stage), and measured by ``make trial-figures``: the timing step's setup
(func, slow corner) and worst hold over both modes and corners, the hold cells
by stage, standard-cell area without taps and spare cells
(``scripts/area_by_cause``), full-load standard-cell power with the corrected
power script (typical corner, workload window), glitch power at full load,
slow-corner standard-cell leakage and the SLVT share. Power, glitch and
leakage rest partly on the SRAMs' typical-only views and are estimates. The
build folders named lay outside the repository on the machine that ran them.

Trials
------

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - setup, hold (ps)
     - hold cells, tree / last (+ scan_in delays)
     - area (um2)
     - power, glitch (mW)
     - leakage SS (mW), SLVT
     - tree-stage setup repair: start, resized (up / down / threshold)
   * - 0
     - release 1.2's flow on release 1.3's sources (commit cfc3179)
     - +14.35, +6.09
     - 386 / 35
     - 8,747.9
     - 19.487, 2.201
     - 0.2992, 4.4%
     - -255.5 ps at ``scan_out[1]``; 7,146 (916 / 1,197 / 5,033)
   * - a
     - 0, timing-driven placement leaves the netlist alone
     - +24.71, +5.54
     - 325 / 23
     - 8,731.4
     - 19.703, 2.075
     - 0.4089, 8.9%
     - -380.8 ps at ``scan_out[0]``; 6,700 (668 / 475 / 5,557)
   * - b
     - 0, port buffers at the regular threshold
     - +9.93, +5.99
     - 417 / 80
     - 8,735.6
     - 19.489, 2.216
     - 0.2906, 4.4%
     - -261.0 ps at ``scan_out[0]``; 5,401
   * - c
     - 0, only the value queue's beat data held at zero
     - +13.26, +6.22
     - 502 / 18
     - 8,637.5
     - 19.490, 1.978
     - 0.2672, 3.9%
     - -294.9 ps at ``scan_out[0]``; 5,921
   * - d
     - 0, ``scan_en`` leaf buffers BUFx2
     - +26.56, +6.41
     - 386 / 21
     - 8,723.5
     - 19.577, 2.160
     - 0.3054, 4.8%
     - -231.2 ps at ``scan_out[2]``; 6,599
   * - e
     - d and a, with power recovery after the tree stage's setup repair
     - +14.07, +4.64
     - 341 / 3
     - 8,698.8
     - 19.541, 2.131
     - 0.2878, 4.4%
     - -145.7 ps at ``scan_out[2]``; 3,835
   * - f
     - 0, neither queue's beat data held
     - +8.74, +6.10
     - 378 / 69
     - 8,635.2
     - 19.856, 1.968
     - 0.3927, 8.7%
     - -205.6 ps at ``scan_out[0]``; 9,473
   * - g
     - per-corner port budgets in the repair sessions, last-stage hold margin
       2 ps, c and d
     - +22.76, +2.04
     - 407 / 1
     - 8,604.7
     - 19.520, 2.010
     - 0.2975, 5.1%
     - -238.2 ps at ``scan_out[0]``; 7,021 (903 / 537 / 5,581)
   * - h
     - g with power recovery after the tree stage's setup repair
     - +22.76, +2.13
     - 407 / 1
     - 8,604.7
     - 19.521, 2.005
     - 0.2975, 5.1%
     - as g; the recovery's every step was taken back
   * - j
     - g without d, with the chain ends at their ports (commit d9af120)
     - +21.15, +2.29
     - 533 / 0 (+63)
     - 8,648.8
     - 19.556, 2.035
     - 0.3117, 5.4%
     - -42.0 ps at a lane's ``align_window[32]``; 9,564 (1,317 / 662 / 7,585)
   * - k
     - j with the last stage's hold margin 7.7 ps (commit de5ced4): release
       1.4, sign-off run 8
     - +21.49, +7.97
     - 533 / 25 (+78)
     - 8,651.7
     - 19.557, 2.045
     - 0.3117, 5.4%
     - as j

Trials d, g and h fail sign-off's ``electrical`` check: with BUFx2 leaves,
75 ``SE`` pins see up to 0.454 ns of slew at the slow corner against 0.32 ns
(run on trial d's layout with ``signoff run --only electrical,clocks``), so
the ``scan_en`` leaves stay BUFx4f. Power recovery (trials e and h) changed
nothing: the layout tool took back each of its steps.

Trial j is the flow of commit d9af120. Its layout gave SIGNOFF PASS in a
whole sign-off run with ``--record`` (31 passed; ``cell_area_um2`` 8,708.6 um2,
setup +21.1 ps, hold +2.3 ps), but the project's own ``views`` check failed:
the fast view reads ``attn_req_addr[4]``, ``[5]`` and ``[8]`` below their hold
budget (worst -0.99 ps), where the timing step gives +5.04 ps. The last
stage's hold margin therefore went back to 7.7 ps (commit de5ced4). Its
whole layout (trial k, the working tree's build of de5ced4) gave setup
+21.49 ps, hold +7.97 ps, 533 / 25 hold cells and 78 ``scan_in`` delay cells
(636 in all), 8,651.7 um2, 19.557 mW, glitch 2.045 mW, slow-corner leakage
0.3117 mW and SLVT 5.4%. Its own checks passed (10 of 10) with the views at
setup +34.1 ps and hold +0.05 ps (``attn_req_addr[5]``, fast view), where the
timing step gives that path +8.54 ps (``make agreement``'s step table): the
views read it 8.49 ps worse, against 6.03 ps on trial j, so the margin of
7.7 ps holds here by 0.05 ps and bounds nothing in general. A whole sign-off
run with ``--record`` gave SIGNOFF PASS (31 passed, ``cell_area_um2``
8,711.5 um2) and wrote ``runs/signoff.csv``; ``make release`` on a clean
checkout of the commit that holds its views and record (384a0cf) gave
SIGNOFF PASS twice, and after the scan shift check gained its bound on the
end flops' distance, ``make release`` of commit 061389c signed it as release
1.4 (run record "Sign-off run 8"), each time with a final layout equal to the
working tree's.

Area budget
-----------

Against release 1.3's cells (release 1.2's layout), by the step that placed
each cell, in um2:

.. list-table::
   :header-rows: 1

   * - cause
     - release 1.3
     - trial 0
     - trial j
     - j less 1.3
   * - logic rebuilt by the tree stage's setup repair
     - 128.4
     - 0.0
     - 23.9
     - -104.5
   * - synthesis logic
     - 2,931.1
     - 3,108.4
     - 2,959.7
     - +28.7
   * - placement's timing buffers
     - 191.1
     - 186.1
     - 200.0
     - +8.9
   * - design repair
     - 18.0
     - 16.5
     - 11.0
     - -7.0
   * - hold repair and ``scan_in`` delay cells
     - 50.1
     - 36.7
     - 50.0
     - -0.1
   * - clock tree
     - 108.2
     - 106.7
     - 110.5
     - +2.3
   * - port buffers, ``scan_en`` tree, clock gates, registers, latch
     - 5,293.2
     - 5,293.6
     - 5,293.6
     - +0.4
   * - all but spare cells
     - 8,721.0
     - 8,747.9
     - 8,648.8
     - -72.2

The largest share is the tree stage's rebuilt logic, which came with the
repair's chase of the far chain ends in release 1.2. The holding gates' own
share is small: between trials 0 and c the key queue lost 11.6 um2, while
``u_flush``, which the change does not touch, lost 108.8 um2 because
synthesis took another form of the lanes' logic. Synthesis therefore moves
the area by about 1% between source changes, and figures between two
netlists carry that spread. Holding neither queue (trial f) saved another
10.3 um2 in the value queue but cost 0.37 mW at full load, so the value
queue's gates stay. No glitch-balancing cell was added.

Hold and glitch
---------------

The disagreement of the repair sessions with the timing step, before and
after the per-corner budgets, and the margin's basis are in the run record
"Hold margin of the last stage for release 1.4". On trial j's final layout
(``make agreement``) hold at the fast corner agrees within 0.04 ps on every
input path and within 0.40 ps on outputs. The chain ends, the cfg_clk
segment on chain 2 and the ``scan_in`` delay cells are in the run record
"Scan chain ends by the ports". Where the glitch rise came from is in the run
record "Glitch power from release 1.1 to release 1.3".

Glitch power stays above release 1.1's 1.956 mW. Three attempts at its cause
were measured: holding only the value queue's data (trial c, 1.978 mW),
holding neither queue (trial f, 1.968 mW, 0.37 mW more at full load), and all
three RTL power changes of release 1.2 taken out (the glitch record's layout
D, 1.989 mW, 0.80 mW more without delays). The lane parameter gates' clock
skew, which the glitch record names, was not changed.
