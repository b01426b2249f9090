Sign-off run 1: the whole run on layout 4
=========================================

``signoff run signoff/kvq.toml -j 12 --record`` on the layout of commit
f7aa4d2 (runs/layout-4.rst), from the project's root, 689 s. Its figures are in
runs/signoff.csv. Excerpts of its log and report follow; the SRAMs' timing
views are typical-only, so their paths, the power and the IR drop are
estimates.

Verdict
-------

::

   SIGNOFF PASS kvq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Checks
------

::

   PASS  lock         2 of 2 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  design       14 of 14 items passed
   N/A   antenna      the kit has no antenna rules
   PASS  bench        14 of 14 items passed
   PASS  crossings    4 of 4 items passed
   PASS  coverage     3 of 3 items passed
   PASS  placement    4 of 4 items passed
   PASS  equiv        6 of 6 items passed
   PASS  grid         7 of 7 items passed
   PASS  lvs          7 of 7 items passed
   PASS  electrical   13 of 13 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  slack        36 of 36 items passed
   PASS  corners      11 of 11 items passed
   PASS  rtl          6 of 6 items passed
   PASS  gatesim      20 of 20 items passed
   PASS  power        4 of 4 items passed
   PASS  routing      6 of 6 items passed
   PASS  macros       15 of 15 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   PASS  sdc          21 of 21 items passed
   PASS  mutants      2 of 2 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        4 of 4 items passed

Slack, worst item of each kind (func mode)
------------------------------------------

::

   setup/func/SS         0.01199 ns  u_flush.g_lane[2].u_lane.value[10] to u_flush.g_lane[2].u_lane.align_window[29]
   output_setup/func/SS  0.056236 ns rst_n to attn_req_ready
   hold/func/SS          0.028785 ns u_flush.g_lane[5].u_lane.reciprocal[1] to u_flush.g_lane[6].u_lane.q_select[0]/SI
   output_hold/func/SS   0.042513 ns rst_n to attn_req_ready
   hold/func/FF          0.009415 ns cfg_rst_n to u_regs.u_axil_port.answer_code[0]
   output_hold/func/FF   0.020687 ns rst_n to attn_req_ready
   setup/func/FF         0.20724 ns  m_axi_wready to u_page_writer.u_writer.w_beat[7]
   min_period/func/SS    0.843 ns    u_page_writer.u_staging.g_macro[0].u_sram.u_macro/clk

In the shift mode the worst setup slack was 4.74 ns and the worst hold slack
the same paths as in func.

Other figures
-------------

::

   coverage   lines 99.47% (1,499 of 1,507), branches 98% (588 of 600)
   mutants    all 27 of 30 caught (1 proved equivalent, 1 set aside), control 17 of 20 (2 proved equivalent)
   power      89.26 mW on test=workload, 1197 to 5292 ns, corner TT; macros 68.6 mW of it (estimates)
   ir         VDD 0.548% (3.84 mV), VSS 0.498% (3.49 mV), at most 3%
   clocks     port skew clk 24.2 ps (at most 50), cfg_clk 7.1 ps (at most 100), slow corner; clock slew 39.0 ps (at most 60)
   drc        0 judged violations; 57,215 markers in 13 rules that stock blocks break too, not judged

Notes the run gave
------------------

- drc: the deck ran on 112 of the die's 558 windows; the other windows were
  not checked in this run.
- lvs: ASAP7 has no LVS deck; the GDS's metal and vias were traced to the
  cells' pins, and no device was extracted. The SRAMs are black boxes.
- power: activity comes from a run without cell delays, so glitch power is
  left out.
- equiv and rtl: compared with ``scan_en`` at 0; the scan outputs were not
  compared.
- mutants: 25 drawn mutants were set aside by rule and redrawn. Survivors
  11, 16, 28 (all) and 90, 92, 106 (control); each is read in
  doc/verification.rst.
