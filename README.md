# Chinquapin-KVQ

Chinquapin-KVQ is the KV-cache quantize-and-page unit of one KV head in a phone
NPU. It takes each new token's key and value (128 BF16 channels each) over
AXI4-Stream, keeps the two most recent 32-token groups at full precision for
the attention engine, and turns every closed group into a 4,736-byte INT4 page
(keys per channel, values per token) that it writes to DRAM over AXI4. It is
a flat ASAP7 macro with nine fakeram SRAMs, closed at the slow corner (SS,
0.63 V, 100 C), and comes in two parts built from the same RTL:

| part | lanes | sustained ingest | clock | die | sign-off levels |
|---|---|---|---|---|---|
| eight-lane | 8 | one beat a cycle | 1.1 GHz, also signed at 1.0 GHz | 314.44 x 174.69 um | `kvq-1100`, `kvq` |
| four-lane (`kvq4`) | 4 | half a beat a cycle | 1.0 GHz | 308.61 x 171.45 um | `kvq4` |

The four-lane part takes `KVQ_LANES=4` from its design file
(`designs/kvq4.json`); register map, `ID`, ports and pin order are the same.
The NPU places eight copies of the part it uses.

![floorplan of release 2.2's eight-lane part: macros by slot, cells coloured by unit](doc/floorplan.png)

The routed eight-lane block is in `doc/layout.png`, and the four-lane part's
floorplan and routed block in `doc/floorplan_kvq4.png` and
`doc/layout_kvq4.png`. The pictures were made in the working tree's build of
release 2.2's RTL and flow (run record "Release 2.2"), whose final layouts
are the ones judged in sign-off run 11.

**Status.** Release 2.2 is commit 437047b. It mends two reset faults
in the RTL that both parts share: a one-cycle `rst_n` from power-up left stale
valids behind three unit clock gates, and a register write with one half
taken before the reset flag was seen was executed after it. Both parts are
new layouts at release 2.1's outlines and pins. The four-lane part's
full-load power is now taken over the groups that fill at its sustained
rate. `make release` on a clean checkout of it, in an environment holding only
`PATH` and `HOME`, gave SIGNOFF PASS at `kvq-1100` (32 passed), `kvq` (31)
and `kvq4` (30), every own check of the eight-lane part, and every own check
of the four-lane part but its power check, in 83 minutes (run record
"Sign-off run 11"). Release 2.2 is not signed off: the four-lane part's idle
power is 15.1% of full load, above the requirements' 15% (`signoff/pending`,
section Open). Every other target of both parts is met. Main builds release
2.2.

Release 2.1 is commit 8461ad9, which added the four-lane part and cut idle
power with unit clock gates, signed at all three levels with every own check
in sign-off run 10; its four-lane idle share of 15.0% was taken over a window
that ingests faster than the part can sustain. Release 2.0 is commit 7bda9d9, the 1.1 GHz grade of release 1.4's function
in a new layout, signed at `kvq-1100` and `kvq` by `make release` in sign-off
run 9. Release 1.4 is commit 061389c, the 1.0 GHz base, signed in sign-off
run 8; its glitch power stayed above release 1.1's (2.045 mW against 1.956
mW) after three attempts, a miss that stays with its commit. Release 1.3 is
commit 00e3f34, ECO 2 as a metal-only change on release 1.2's final database
(sign-off run 7). Release 1.2 is commit d37576c, a new layout of release 1.1's
function that removed most of its hold repair (sign-off run 6); four of its
recovery targets were missed and stay with that commit.

| release | commit | contents | signed by |
|---|---|---|---|
| 1.0 | 4416e79 | the design at the frozen outline (layout 6): RTL, testbench, model, constraints, flow to GDS, views, integration notes | run record "Release 1.0" |
| 1.0.1 | d5f0769 | release 1.0's design; `make signoff` and `make release` check the tools and install the model's test packages before the long run | run record "Release 1.0.1" |
| 1.1 | b791fce | release 1.0.1 with ECO 1 (`FREE_LOW`, `IRQ_STATUS` bit 5, `ID` 0x4B565102) as an ECO on release 1.0's final database | run record "Sign-off run 5" |
| 1.2 | d37576c | release 1.1's function in `rtl/` and `tb/`, a new layout at release 1.1's outline and pins: pins from a table, estimates from the extraction rules, hold margins from measured drift, scan order after the clock tree, three RTL power changes, spare cells | run record "Sign-off run 6" |
| 1.3 | 00e3f34 | release 1.2 with ECO 2 (`STATUS` bit 4, `ID` 0x4B565103) on six spare gates, metal only, on release 1.2's final database; the RTL and bench changes are patches in `eco/` | run record "Sign-off run 7" |
| 1.4 | 061389c | release 1.3's function with ECO 2 in `rtl/` and `tb/`, a new layout at release 1.0's outline and pins: per-corner port budgets in the repair sessions, chain ends at their ports, the `cfg_clk` segment on chain 2, `scan_in` delay cells, only the value queue's beat data held, 25 new spare clusters | run record "Sign-off run 8" |
| 2.0 | 7bda9d9 | the 1.1 GHz grade of release 1.4's function at its outline and pins, signed at `kvq-1100` and `kvq` from one layout: threshold budget from the leakage target, the `rst_n` paths' gates on the port buffer, a finer `scan_en` trunk, views written with the timer's settings and read back with derates and drivers, the 32-group ingest test | run record "Sign-off run 9" |
| 2.1 | 8461ad9 | two parts from one RTL: the eight-lane part in a new layout at release 2.0's outline and pins, signed at `kvq-1100` and `kvq`, and the four-lane part `kvq4` in an outline of its own at 1.0 GHz; unit clock gates and two gated flush registers for idle power, one layout settings file per part, pins short of the keep-out's blockage, views read back with the SRAMs' derate, the long-workload test at both lane counts | run record "Sign-off run 10" |
| 2.2 | 437047b | release 2.1 with the unit gates open while `rst_n` is low and a half-taken register write refused across the reset flag, new layouts of both parts at their outlines and pins, the one-cycle reset and split-write tests, the four-lane part's full load over its sustained window, document corrections | run record "Sign-off run 11" (not signed off: the four-lane idle share) |

Main's `rtl/`, `tb/` and flow build release 2.2. `make signoff` builds both
parts side by side (`make DESIGN=kvq` and `make DESIGN=kvq4`, in
`build/kvq` and `build/kvq4`) and signs `signoff/kvq-1100.toml`,
`signoff/kvq.toml` and `signoff/kvq4.toml` in turn, then runs each part's own
checks. An earlier release is rebuilt from its own commit: `git checkout
COMMIT` in a clean clone and `make release` there. `make signoff` also builds
release 1.0's commit through placement in `build/release-1.0`, because its
pins are the start of the eight-lane part's `[frozen]` table.

### Release 2.2 against release 2.1

Release 2.2's figures (commit 437047b) come from sign-off run 11 and its
own checks, or from the working tree's build of the same RTL and flow, whose final layouts, chain
tables and views run 11 rebuilt byte for byte ("working tree", run record
"Release 2.2"). Release 2.1's (commit 8461ad9) come from sign-off
run 10. Power is at the typical corner with zero-delay activity, the
eight-lane part at 1.1 GHz over the workload window, the four-lane part at
1.0 GHz; figures that rest on the SRAMs' typical-only views are estimates.

| figure | target | eight-lane 2.1 | eight-lane 2.2 | four-lane 2.1 | four-lane 2.2 | run of release 2.2 |
|---|---|---|---|---|---|---|
| setup, func, slow corner (1.1 / 1.0 GHz) | >= 0 | +9.05 ps | +18.00 ps (`rst_n` to `attn_req_ready`) | +25.46 ps | +7.85 ps (`cpl_ready` into the completion queue's output gate) | sign-off run 11 |
| hold, fast corner | >= 0 | +7.89 ps | +6.64 ps | +7.55 ps | +4.32 ps | sign-off run 11 |
| `rst_n` into the unit gates' enables, slow corner | >= 0 | (no path) | +55.6 to +65.2 ps | (no path) | +88.0 to +134.9 ps | working tree (run record "Release 2.2") |
| standard-cell area without spares / `cell_area_um2` | at most 9,084 / 9,144 um2 (eight lanes) | 8,652.6 / 8,712.3 um2 | 8,688.3 / 8,748.1 um2 | 7,705.0 / 7,760.0 um2 | 7,703.6 / 7,758.6 um2 | working tree; sign-off run 11 (goals) |
| full-load standard-cell power | at most 22.6 mW / 14.67 mW | 21.443 mW | 21.535 mW | 12.179 mW (bench's window) | 11.638 mW (sustained window) | own checks, run 11 |
| idle / attention-only share of full load | at most 15% / 45% | 9.5% / 20.6% | 9.6% / 20.8% | 15.0% / 33.0% (bench's window) | 15.1%, missed / 33.5% (1.756 / 3.901 mW) | own checks, run 11 |
| flops behind clock gates | at least 90% | 95.2% | 95.2% | 94.7% | 94.7% | own checks, run 11 |
| standard-cell leakage, slow corner; SLVT | at most 0.623 / 0.3117 mW; 32% | 0.3747 mW; 7.0% | 0.3683 mW; 6.4% | 0.2529 mW; 4.1% | 0.2195 mW; 3.1% | working tree (last stage's report); own checks, run 11 |
| hold-repair cells (tree stage, last stage, `scan_in` delays) | at most 1,000 | 729 (544, 122, 63) | 566 (415, 89, 62) | 471 (400, 8, 63) | 705 (473, 169, 63) | working tree |
| scan: 16 chains, worst end flop | within 50 um | 44.8 um | 43.8 um | 42.3 um | 41.4 um | own checks, run 11 |
| views read back, setup / hold | every port within budget | +8.9 / +10.5 ps | +17.9 / +7.3 ps | +25.3 / +8.2 ps | +10.8 / +9.5 ps | own checks, run 11 |
| static IR drop, worse rail; port clock skew | at most 3%; 50 ps | 0.60%; 26.9 ps | 0.87%; 15.3 ps | 0.58%; 24.1 ps | 0.45%; 27.0 ps | sign-off run 11 |
| clock arrival at the registers, slow view, early / late | (reported) | 288.2 / 335.0 ps | 269.3 / 314.1 ps | 257.0 / 300.4 ps | 255.2 / 297.3 ps | `views/kvq_slow.lib`, `views/kvq4/kvq_slow.lib` |

Over the bench's window, which ingests 572 per mille at four lanes, the same
traces of release 2.2's four-lane layout give 12.028 mW of full load and an
idle share of 14.6%. That window counts about 1,000 cycles in which group 1
fills faster than the part can sustain, so it over-states full load by 3.4%
and hid the miss (run record "Release 2.2").

### The four-lane part against its targets

Figures come from sign-off run 11 at `kvq4` and the part's own checks at 1.0
GHz, or from the working tree's build of release 2.2 (commit 437047b), which run 11 rebuilt
byte for byte (run record "Release 2.2").

| target | limit | `kvq4` | run |
|---|---|---|---|
| setup, func, slow corner, 1.0 GHz; hold | >= 0 | +7.85 ps; +4.32 ps | sign-off run 11 |
| lanes; ingest over the workload window | 4; at least 570 per mille | 4; 572 | sign-off run 11 (goals) |
| sustained ingest | at least 500 per mille | 500 after the first two groups, groups 2,048 cycles apart, flushes back to back | `make long-workload`, CI |
| attention latency | 4 cycles (at most 5) | 4 | sign-off run 11 |
| die; utilization | 52,000 to 53,400 um2, 1.795 to 1.805; 53% | 308.61 x 171.45 um, 52,911 um2, 1.800; 52.9% | sign-off run 11 (goals); own checks, run 11 |
| full-load standard-cell power, over the sustained window | at most 14.67 mW | 11.638 mW | own checks, run 11 |
| idle / attention-only share | at most 15% / 45% | 15.1%, missed / 33.5% (1.756 / 3.901 mW) | own checks, run 11; `signoff/pending` |
| flops behind clock gates | at least 90% | 94.7% | own checks, run 11 |
| standard-cell leakage, slow corner; SLVT | at most 0.3117 mW; 32% | 0.2195 mW; 3.1% | working tree (last stage's report); own checks, run 11 |
| standard-cell area without spares / with spares | (reported) | 7,703.6 / 7,758.6 um2 | working tree; sign-off run 11 |
| hold-repair cells | at most 1,000 | 705 (473 tree stage, 169 last stage, 63 `scan_in` delay cells) | working tree |
| spare cells | about 1% of placed cells, all free | 460 gates and 115 ties in 23 clusters (1.2%), all free | working tree |
| scan | 16 chains, end flops within 50 um | 16 chains of 811 or 812 flops shift, worst end flop 41.4 um, `cfg_clk` segment on chain 2 | own checks, run 11 |
| clk less cfg_clk insertion | at most 20 ps | 7.4 ps | own checks, run 11 |
| static IR drop (SRAMs at 6, 4 and 3 mW); port clock skew | at most 3%; 50 ps | 0.45%; 27.0 ps | sign-off run 11 |
| views read back under the 1.0 GHz budgets | every port within budget | +10.8 / +9.5 ps | own checks, run 11 |
| DRC, LVS, coverage, mutants | pass; 90%; 26 of 30 and 14 of 20 | pass; 99.0% lines, 98.5% branches; 29 of 30, 18 of 20 | sign-off run 11 |
| synthesized cells | (plan: 36,100) | 36,394 | sign-off run 11 (size) |

### Release 2.1 against release 2.0

The eight-lane part's figures come from sign-off run 10 and its own checks
at 1.1 GHz, or from the working tree's build of the same commit (trial L2 of
the run record "Release 2.1 trials"). Release 2.0's come from sign-off run 9.
Power is at the typical corner over the workload window with zero-delay
activity at 1.1 GHz; figures that rest on the SRAMs' typical-only views are
estimates.

| figure | target | release 2.0 | release 2.1 | run of release 2.1 |
|---|---|---|---|---|
| setup, func, slow corner, 1.1 GHz / 1.0 GHz | >= 0 | +21.41 / +36.41 ps | +9.05 ps (`m_axi_wready` to `u_writer.buffer_count[2]`) / +24.05 ps | sign-off run 10 |
| hold, fast corner | >= 0 | +7.79 ps | +7.89 ps | sign-off run 10 |
| standard-cell area without spares / with spares (`cell_area_um2`) | at most 9,084 / 9,144 um2 | 8,688.5 / 8,748.3 um2 | 8,652.6 / 8,712.3 um2 | working tree, trial L2 (8461ad9); sign-off run 10 (goals) |
| full-load standard-cell power | at most 22.6 mW | 21.580 mW | 21.443 mW | own checks, run 10 |
| idle / attention-only share of full load | at most 15% / 45%, idle below 13.5% | 13.5% / 24.7% | 9.5% / 20.6% (2.045 / 4.411 mW) | own checks, run 10 |
| flops behind clock gates | at least 90% | 94.1% | 95.2% | own checks, run 10 |
| standard-cell leakage, slow corner; SLVT | at most 0.623 mW; 32% | 0.3311 mW; 5.6% | 0.3747 mW; 7.0% | working tree (last stage's report); own checks, run 10 |
| hold-repair cells | at most 1,000 | 603 | 729 (544 tree stage, 122 last stage, 63 `scan_in` delay cells) | working tree, trial L2 (8461ad9) |
| spare cells | 500 gates and 125 ties, all free | met | 500 gates and 125 ties in 25 clusters, all free | working tree, trial L2 (8461ad9) |
| scan | 16 chains, end flops within 50 um of their ports | worst 39.8 um | 16 chains shift, worst end flop 44.8 um | own checks, run 10 |
| views read back under the 1.1 GHz budgets, SRAM paths at their own derate | every port within budget | +21.3 / +7.9 ps | +8.9 / +10.5 ps | own checks, run 10 |
| static IR drop, worse rail; port clock skew | at most 3%; 50 ps | 0.55%; 20.9 ps | 0.60%; 26.9 ps | sign-off run 10 |
| clock arrival at the registers, slow view, early / late | (reported) | 253.4 / 295.1 ps | 288.2 / 335.0 ps | `views/kvq_slow.lib`, run 10 |

Setup at 1.1 GHz fell by 12 ps because the unit gates put many registers one
gate later: port budgets count from the registers' mean clock arrival, so
inputs into early-clocked registers lost the difference.

### Release 2.0 against release 1.4

Release 2.0's figures come from sign-off run 9 (`make release` on a clean
checkout of commit 7bda9d9) and its own checks, or from `make trial-figures`
and `make leakage` on the working tree's build, whose final layout equals run
9's ("working tree"). Release 1.4's come from sign-off run 8 and its working
tree, as in the next section. Power is at the typical corner over the workload
window with zero-delay activity, at each grade's clock; figures that rest on
the SRAMs' typical-only views are estimates. The trials that led there are
in the run record "Release 2.0 trials".

| figure | target of release 2.0 | release 1.4 at 1.0 GHz | release 2.0 at 1.1 GHz (`kvq-1100`) | release 2.0 at 1.0 GHz (`kvq`) | run of release 2.0 |
|---|---|---|---|---|---|
| setup, func, slow corner | >= 0 | +21.49 ps | +21.41 ps, `rst_n` to `attn_req_ready`; +24.8 ps register to register (estimate: SRAM views) | +36.41 ps | sign-off run 9; register paths from the working tree's timing step |
| hold, fast corner | >= 0 | +7.97 ps | +7.79 ps | +7.79 ps | sign-off run 9 |
| standard-cell area without spare cells | at most 9,084 um2 (5% above 8,651.7) | 8,651.7 um2 | 8,688.5 um2 (0.4% above), met | the same layout | working tree, `make trial-figures` |
| sign-off's `cell_area_um2`, spares in | at most 9,144 um2 (goal at both levels) | 8,711.5 um2 | 8,748.3 um2, met | 8,748.3 um2, met | sign-off run 9 (goals) |
| full-load standard-cell power | at most 22.6 mW at 1.1 GHz | 19.557 mW | 21.580 mW, met | not taken | own checks, run 9 |
| idle / attention-only share of full load | at most 15% / 45% | 13.2% / 24.5% | 13.5% / 24.7%, met | not taken | own checks, run 9 |
| flops behind clock gates | at least 90% | 94.1% | 94.1%, met | the same netlist | own checks, run 9 |
| standard-cell leakage, slow corner | at most 0.623 mW | 0.3117 mW | 0.3311 mW, met | the same netlist | working tree, `make leakage` |
| SLVT cells | at most 32% | 5.4% | 5.6%, met | the same | own checks, run 9 |
| hold-repair cells | at most 1,000 | 636 | 603 (391 tree stage, 141 last stage, 71 `scan_in` delay cells), met | the same | working tree, `make trial-figures` |
| spare cells | 500 gates and 125 ties, all free | the same | 500 gates and 125 ties in 25 clusters, all free, met | the same | working tree, `place/spares.txt` |
| scan | 16 chains, end flops within 50 um of their ports | worst 43.9 um | 16 chains shift, worst end flop 39.8 um, `cfg_clk` segment on chain 2, met | the same | own checks, run 9 |
| views read back under the port budgets | every port within budget | +34.1 / +0.05 ps (read without derates or drivers) | +21.3 / +7.9 ps under the 1.1 GHz budgets, met | not taken; the 1.0 GHz budgets are looser | own checks, run 9 |
| static IR drop, VDD / VSS | at most 3% | 0.40% / 0.40% | 0.51% / 0.55% (SRAMs at 1.1 GHz, estimate) | 0.50% on the worse rail | sign-off run 9 |
| port clock skew, clk | at most 50 ps | 17.2 ps | 20.9 ps | 20.9 ps | sign-off run 9 |
| clock power (clock group) at full load | (reported) | 3.497 mW | 3.875 mW (235 clock gates, 666 buffers) | not taken | own checks (working tree) |
| glitch power at full load | (reported; the script runs at 1.0 GHz) | 2.045 mW | not taken at 1.1 GHz | 1.833 mW | working tree, `make trial-figures` |

The input hold of `attn_req_addr[5]`, which release 1.4's views read 8.49 ps
below the timing step, had three causes: the views session left out the
timer's settings, and the read-back gave the inputs no driver and the model
no derates. With all three mended the views read each input 0 to 4.8 ps
better and each output 0 to 2.7 ps worse than the timing step (run record
"Release 2.0 trials", section The views' input hold).

### Release 1.4 against release 1.3 and release 1.1

Release 1.4's figures come from the run in the last column: sign-off run 8
(`make release` on a clean checkout of commit 061389c) and its own checks, or
`make trial-figures` and `make leakage` on the working tree's build, whose
final DEF, views and chain table equal run 8's byte for byte ("working
tree").
Release 1.3's are from sign-off run 7 and, where it changed no cell, release
1.2's runs named in the next table; release 1.1's are the run record "Baseline
of release 1.1", taken with the same scripts. Power is at the typical corner
over the workload window with zero-delay activity, by the corrected power
script; figures that rest on the SRAMs' typical-only views are estimates.

| figure | target of release 1.4 | release 1.1 | release 1.3 | release 1.4 | run of release 1.4 |
|---|---|---|---|---|---|
| setup, func, slow corner | >= 0 | +15.1 ps | +12.96 ps | +21.49 ps (estimate: SRAM views) | sign-off run 8 |
| hold, fast corner | >= 0 | +9.0 ps | +3.83 ps | +7.97 ps | sign-off run 8 |
| full-load standard-cell power | at most 19.662 mW (5% below release 1.1) | 20.697 mW | 19.691 mW | 19.557 mW (5.5% below), met | working tree, own checks (run 8's gave the same shares) |
| glitch power at full load | at most 1.956 mW | 1.956 mW | 2.208 mW | 2.045 mW, missed (`signoff/pending`) | working tree, `make trial-figures` |
| standard-cell leakage, slow corner | at most 0.3895 mW | 0.3895 mW | 0.4132 mW | 0.3117 mW, met | working tree, `make leakage` |
| SLVT cells | (cause of leakage) | 7.8% | 9.5% | 5.4% | own checks, run 8 |
| standard-cell area without spare cells | at most 8,671 um2 (2% below release 1.1) | 8,848 um2 | 8,721.0 um2 | 8,651.7 um2 (2.2% below), met | working tree, `make trial-figures` |
| sign-off's `cell_area_um2`, spares in | at most 8,848 um2 (goal) | 8,848.1 um2 | 8,780.8 um2 | 8,711.5 um2, met | sign-off run 8 (goals) |
| hold-repair cells in the final layout | at most 1,000 | 3,019 | 571 | 636 (533 tree stage, 25 last stage, 78 `scan_in` delay cells), met | working tree, `make trial-figures` |
| idle share of full load | at most 15% | 12.1% | 13.5% | 13.2% (2.588 mW), met | own checks, run 8; the mW from the working tree's own checks |
| attention-only share of full load | at most 45% | 22.7% | 24.6% | 24.5% (4.792 mW), met | own checks, run 8; the mW from the working tree's own checks |
| spare cells | release 1.2's 500 gates and 125 ties, all free | none | 494 gates free | 500 gates and 125 ties in 25 clusters, all free, met | working tree, `place/spares.txt` (equal to run 8's) |
| clock power (clock group) at full load | (reported) | 3.651 mW | 3.545 mW | 3.497 mW (235 clock gates, 694 buffers) | working tree, own checks (run 8's gave the same shares) |
| SRAM read-data nets at full load (estimate) | (reported) | 0.599 mW | 0.688 mW | 0.595 mW | working tree, own checks (run 8's gave the same shares) |
| static IR drop, VDD | at most 3% | not taken | 0.69% | 0.40% (estimate: SRAM power) | sign-off run 8 |
| views read back, setup / hold | every port within budget | not taken | +20.6 / +1.7 ps | +34.1 / +0.05 ps | own checks, run 8 |

The trials that led there, each on a whole layout, with the area budget by
cause, the hold margin's basis and the glitch study, are in the run record
"Release 1.4 trials". The views' hold of +0.05 ps (`attn_req_addr[5]`, fast
view) is the thinnest figure of the release: the flow's timing step gives
that path +8.54 ps, so the Liberty view reads it 8.49 ps worse, where trial
j's views read the same kind of path 6.03 ps worse. The 7.7 ps margin
therefore does not bound that gap; the own `views` check is what holds it.

### Release 1.3 against release 1.2

Both columns come from sign-off run 7 (release 1.2's and ECO 2's sign-off
runs and own checks); the ECO's own reports are in the run record "ECO 2".

| figure | release 1.2 | release 1.3 |
|---|---|---|
| setup, func, slow corner | +12.43 ps | +12.96 ps |
| hold, func, fast corner | +2.88 ps | +3.83 ps |
| worst slack through the new gates, setup SS / hold FF | | +506.1 ps / +44.8 ps |
| cells added, removed, resized, moved | | 0, 0, 0, 0 |
| nets rerouted | | 18, every one in the route plan (goal at most 24) |
| spare gates in use | 0 of 500 | 6 of 500, all in cluster 8 |
| masks that change | | M2, M3, M4, M5, V1, V2, V3, V4 |
| masks kept | | every base layer, M1, M6 to M9, V5 to V8 |
| static IR drop, VDD | 0.69% | 0.69% |
| full-load cell power, idle and attention-only shares | 19.691 mW, 13.5%, 24.6% | 19.691 mW, 13.5%, 24.6% |
| cell area | 8,780.8 um2 | 8,780.8 um2 |
| views read back, setup / hold | +20.6 / +1.4 ps | +20.6 / +1.7 ps |

The slacks move by up to 1 ps on paths that the ECO does not touch, because
the port budgets count from the registers' mean clock arrival, which the new
wires' coupling moves by 0.3 ps at the fast corner.

### Release 1.2 against release 1.1

Release 1.1's figures are the run record "Baseline of release 1.1", taken
with the same scripts; release 1.2's come from sign-off run 6 and the runs
named. Power is at the typical corner over the workload window with
zero-delay activity, by the corrected power script (SRAM read-data nets
counted apart, read data held between reads); figures that rest on the
SRAMs' typical-only views are estimates.

| figure | target | release 1.1 | release 1.2 | run |
|---|---|---|---|---|
| hold-repair cells, clock-tree stage / last stage | at most 1,000 in all | 1,863 / 1,156 (3,019, 207.9 um2) | 495 / 76 (571, 50.1 um2) | `make build/kvq/hold/cells.txt` on the working tree's build, whose final DEF equals run 6's |
| hold-repair cells on scan inputs | (cause) | 2,310 | 5 | the same |
| standard-cell area without spare cells | at least 2% below | 8,848 um2 | 8,721.0 um2 (1.4% below), missed | sign-off run 6 and the spare table |
| sign-off's `cell_area_um2`, spare cells in | at most 8,848 um2 (goal) | 8,848.1 um2 | 8,780.8 um2 | sign-off run 6 (goals) |
| full-load standard-cell power | at least 5% below | 20.697 mW | 19.691 mW (4.9% below), missed | own checks of run 6 |
| SRAM read-data nets at full load (estimate) | (reported) | 0.599 mW | 0.688 mW | own checks of run 6 |
| attention-only share of full load | at most 45% | 22.7% | 24.6% (4.849 mW) | own checks of run 6 |
| idle share of full load | at most 15% | 12.1% | 13.5% (2.660 mW) | own checks of run 6 |
| glitch power at full load | no higher | 1.956 mW (9.6%) | 2.208 mW (11.3%), missed | `scripts/glitch_power` on the same build |
| leakage, standard cells, slow corner | no higher | 0.3895 mW | 0.4132 mW, missed; of it spare cells 0.0006 mW | `scripts/leakage` on the same build |
| clock power (clock group) at full load | (reported) | 3.651 mW | 3.545 mW | own checks of run 6 |
| clock tree cells | (reported) | 873 buffers, 211 clock gates | 631 buffers, 235 clock gates | the same |
| spare cells | about 1% of placed cells | none | 500 gates and 125 ties in 25 clusters, 59.8 um2 | `place/spares.txt` of run 6 |

The trials that led there, each on a whole layout, are in the run record
"Release 1.2 trials"; the RTL changes and their measured gains in "RTL power
changes for release 1.2".

## Targets and results

Targets are the requirements', with each grade's clock and port budgets from
its locked limits and the release's own targets from its plan. Release 2.2's
figures stand in the first two tables above, both parts against release 2.1
and the four-lane part against its targets; release 2.0's full table of
targets is in its commit. Both parts reach 100% of the specified ingest for
their lane count, keep the attention latency at 4 cycles, and pass DRC, LVS,
routing, coverage and mutants at every level (sign-off run 11). Every target
is met but the four-lane part's idle share. The flow's own timing step reads
the routed layout one corner at a time as sign-off does, and gives the same
slacks as sign-off to 0.01 ps (setup +18.00 ps at `kvq-1100` and +7.85 ps at
`kvq4` in both).

### Closed

Release 2.2 (commit 437047b): every sign-off check at `kvq-1100`,
`kvq` and `kvq4`, with the `[frozen]` table of the eight-lane part, the goals
of both parts, the record of figures (`runs/signoff.csv`, one set a level),
the twelve planted faults (at `kvq-1100`) and the committed views of both
parts; every own check of the eight-lane part, and of the four-lane part but
its power check; the one-cycle reset from random power-up states and the
register write split across `rst_n`, each with its test and bad inputs
(`make reset-start`, `make reset-split`, in CI); `rst_n` into the unit
gates' enables within the clock at both grades.

The items below are releases 2.1, 2.0, 1.4, 1.3 and 1.2 as signed at their
commits (8461ad9, 7bda9d9, 061389c, 00e3f34, d37576c); the files and targets
they name are in those commits.

- Release 2.1: every sign-off check at `kvq-1100`, `kvq` and `kvq4`, every
  own check of both parts and every target of its tables, with the four-lane
  idle share taken over the bench's window; the design review's KD1 to KD5
  (sign-off run 10).

- Release 2.0: every sign-off check in both modes at the slow, typical and
  fast corners at `kvq-1100` and at `kvq` on one layout, the `[frozen]` table
  against release 1.0's placement stage at both, the grade's cell area goal
  at both, the record of figures (`runs/signoff.csv`, one set a level), the
  twelve planted faults (at `kvq-1100`) and the committed views (sign-off
  run 9); every own check at 1.1 GHz; every target of the grade (section
  Release 2.0 against release 1.4); the design review's SG1 to SG5, each with
  the run or test that the review table names; the 32-group ingest test and
  its bad input (`make long-workload`, in CI); the cause of release 1.4's
  views reading input hold below the timing step.
- Release 1.4: every sign-off check at 1.0 GHz, its recovery targets but
  glitch power, and the design review's BR1 to BR5 (sign-off run 8).
- Release 1.3: every sign-off check of its own configuration on the ECO's
  layout, with `equiv` against the patched RTL's netlist, the `[frozen]`
  table against release 1.2's final layout, the `nets_rerouted` goal, the
  record of figures, the planted `STATUS` fault and its committed views;
  every own check with release 1.2's chain table; the design review's MC1 to
  MC7.
- Release 1.2: every sign-off check, the `[frozen]` table against release
  1.0's placement stage, the cell area goal, the record of figures, the ten
  planted faults and the committed views, and every own check; hold repair
  at most 1,000 cells; the design review's PR1 to PR4.
- Releases 1.0, 1.0.1 and 1.1 as signed in their runs.

### Open

- The four-lane part misses its idle share: 15.1% of full load (1.756 of
  11.638 mW, own checks of sign-off run 11), against at most 15%, with full load over the groups
  that fill at the sustained rate. It stands in `signoff/pending`, so
  release 2.2 is not signed off. Registers whose load starts at an input
  port (the published window's sequence numbers, `group_seq`) and the write
  queues' entries stay on the ungated tree: gating the first would lengthen
  input paths, and a unit gate ahead of the write queues stopped the
  clock-tree stage (run record "Release 2.1 trials"). No idle cut was tried
  in release 2.2.
- The eight-lane part's clock arrival at the registers moved about 20 ps
  earlier than in release 2.1 (slow view 269.3 / 314.1 ps against 288.2 /
  335.0). A top balanced to release 2.1's arrival must move its clock.
- A write offered in the first cycle after a one-cycle `rst_n`, or a
  two-cycle one from a `cfg_clk` edge, is refused with SLVERR and must be
  repeated (interface, section Where requests meet).
- The flush parameter gate's `| !rst_n` is not told apart from its absence
  by any test, since only data registers sit behind that gate. The reset
  flag's age register has no reset, so after a one-cycle power-up reset with
  `cfg_rst_n` also low the flag can last one cycle; no test drives it.
- The reset tests run in Verilator only, with two-state random start values
  and one data case. Sign-off's own power figure at `kvq4` still uses the
  bench's window, which the locked bench prints. The specification's shares
  for the attention read mix come from a simulation outside the project's
  tests.
- The placement and tree stages' setup repairs size every cell together,
  also on paths that meet; held to the failing paths' cells (release 2.0,
  trial B) the repair changed nothing, and no other bound was tried.
  Synthesis moves the area by about 1% between source changes.
- Glitch power was not taken on either part of release 2.1 or 2.2; the
  glitch script still runs its bench at 1.0 GHz and at eight lanes.
- A top that times the block by its views should keep about 2 ps of hold
  margin on the block's inputs. No output of either part is reached from an
  SRAM without a register, so the SRAM derate of the views check changed no
  figure.
- The long-workload test does not pin the eight-lane flush delay of 4 cycles,
  does not check where four-lane ingest stalls, runs in Verilator only and
  does not compare pages with the model.
- Release 1.4's glitch power miss (2.045 mW against 1.956 mW) stays with its
  commit, as do release 1.3's open items and releases 1.2 and 1.3's four
  recovery misses. Sign-off's DRC deck checks a fifth of the die's windows a
  run. SRAM leakage at the slow corner is not known (typical views only).
- The `free_low` run leaves some orders untested, listed in the verification
  document, section Testbench. Surviving mutants and their proofs are listed
  in its section Coverage and mutants.

## Using the repository

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: everything CI runs (installs what it needs first) |
| `make ci` | the same, without the installs |
| `sh tb/run.sh` | builds the testbench in Verilator and runs its eleven runs; `sh tb/run.sh 4` does it with 4 lanes |
| `tools/bench_four_state.sh` | the same eleven runs in the four-state simulator |
| `python3 -m pytest -q model` | the reference model's unit tests |
| `python3 model/gen_vectors.py` | writes the testbench vectors in `tests/cases/` |
| `make place` | synthesis, scan, floorplan with the pins from the part's table, power grid, placement and spare cells; every build target takes `DESIGN=kvq` (the default, the eight-lane part, in `build/kvq`) or `DESIGN=kvq4` (the four-lane part, in `build/kvq4`), whose layout settings are `flow/designs/DESIGN.tcl` |
| `make pin-table-kvq4`, `make DESIGN=kvq4 pin-table-generated` | write the four-lane part's pin table from the eight-lane part's, and hold the committed table to what the script writes |
| `make pin-table-check pin-table-check-bad` | every placed pin against the pin table, and the check seen to fail on a moved pin |
| `make gds views` | clock trees, scan order, routing, the last repair stage, GDS, and the hand-off views (LEF, Liberty per corner, netlist, SPEF, SDC) |
| `make frozen-start` | release 1.0's layout through placement, built from its commit in `build/release-1.0`: the start of sign-off's `[frozen]` table |
| `make picture-floorplan` | the floorplan picture of the routed layout (`doc/floorplan.png` is a copy) |
| `make mutant-proofs` | the proofs of the surviving mutants and their bad inputs (about 7 minutes) |
| `make views-commit` | copies the built LEF abstract and both Liberty views into `views/` (`views/kvq4/` with `DESIGN=kvq4`), the copies that chip integration receives |
| `make own-checks` | the project's own checks on the part's routed block at the grade its flow closes, into `build/checks-DESIGN`; for the four-lane part the design file's defines reach every RTL and bench compile, and each compile must print the lane count |
| `make leakage` | leakage of the hand-off netlist at the typical and the slow corner |
| `make idle-budget` | standard-cell power at idle, attention only and full load at 1.0 GHz by group, by unit and along the clock trees, with the always-clocked registers (`BUDGET_BUILD` names another build; run record "Release 2.1 trials") |
| `make hold-report` | each endpoint's hold slack at the fast corner after the clock-tree stage, after routing, around the ECO's hold repair and on the final layout, with the drift between them, and the hold-repair cells by stage and cause (`HOLD_SOURCE`, `HOLD_FINAL` and `HOLD_SIGNOFF` name another build; run record "Baseline 1.1: hold repair by stage and cause, and the drift of hold slack") |
| `make hold-variants` | the ECO stage with other hold repair arguments, each to its final layout and timing step (about 8 minutes a variant) |
| `make hold-check-bad` | the hold scripts on their small cases and bad inputs |
| `make agreement` | every endpoint's setup and hold slack on the final layout in the last stage's session set-up against the timing step, by scene and kind (`AGREEMENT_SOURCE` names another stage folder, `AGREEMENT_FLOW` another flow folder; run record "Hold margin of the last stage for release 1.4") |
| `make port-budget-check-bad` | the repair sessions' port budget wrapper on each form of a reference pin that it must refuse (needs a final layout) |
| `make signoff` | both parts' flows from a clean build to GDS, side by side (`make layouts`, logs in `build/layout-PART.log`), the views, the pictures and the start layout of `[frozen]`, then sign-off at `kvq-1100`, `kvq` and `kvq4` and each part's own checks; it first checks that the tools are on the path, reports what it takes from the environment (`PATH`, `FLOW_HOME`) and installs missing Python packages of `model/requirements.txt` into `build/python`, and stops with a message if it cannot |
| `make release` | the same with sign-off's release bars, under which nothing may stay open |
| `make scan-reorder-check-bad` | the scan reorder's guards on 15 planted faults (needs a build through the clock-tree stage) |
| `make scan-ends-check-bad` | the scan shift check on a chain table with two end flops swapped, and on a copy of the final layout with chain 0's first flop 60 um off; both must fail |
| `make spare-check-bad` | the spare check on the placed layout and on five planted faults |
| `make trial-figures` | a trial's figures on its whole layout: timing, hold cells, area by cause, the tree stage's repair, power, glitch, leakage, SLVT share |
| `make vt-budget-check-bad` | the threshold budget on the clock-tree stage's layout under a lower cap, where it must take SLVT cells back, and under one it cannot reach, where it must stop |
| `make reset-start` | a one-cycle `rst_n` at the first edge from 256 random power-up states, then pages and records against the model, at 8 and 4 lanes, with two bad copies of the RTL that must fail |
| `make reset-split` | register writes cut across `rst_n` pulses of one and two cycles, and accesses in the first cycle after them, at 8 and 4 lanes, with a bad copy of the RTL that must fail the listed cases |
| `make long-workload` | the 32-group sustained-ingest test and its bad inputs, at 8 lanes (flush starts do not drift, ingest stays at one beat a cycle) and at 4 (flushes back to back, groups 2,048 cycles apart, at least 500 per mille) |
| `make endpoints-by-unit` | setup endpoints under 0, 30, 60 and 100 ps by unit on the final layout (`ENDPOINT_LAYOUT`, `ENDPOINT_SPEF` name another) |
| `make port-slacks` | setup and hold through each port as the timing step reads it, at `PORT_CORNER` (slow or fast) |
| `scripts/chain_table build/kvq/cts/chains.txt` | the integration notes' chain table from the clock-tree stage's chain table |

The sign-off command `signoff` is a required tool; it is not part of this
repository. `make signoff` and `make release` need it and the tools listed in
`tools/README.rst` on the path, and Python 3.11 with the packages of
`model/requirements.txt` (one of sign-off's planted faults runs the model's
tests) and the klayout module; `make requirements` checks them, and is the
first step of both targets. The synthesis, layout, simulation and equivalence tools, their
versions and which step each runs are in `tools/README.rst`. `build/` holds
every generated file and is never committed.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the SystemVerilog RTL, one module per file |
| `tb/` | the self-checking top-level testbench |
| `sim/` | simulation models of the SRAM macros and the clock-gate cell |
| `model/` | the bit-exact reference model, its tests and the vector generator |
| `constraints/` | SDC of the `func` mode at each grade and of the `shift` mode |
| `flow/` | the layout scripts, one a stage, the shared settings, and each part's settings and pin table in `flow/designs/` |
| `scripts/` | the project's own checks and report scripts |
| `signoff/` | the sign-off configurations of both grades of the eight-lane part and of the four-lane part, their locked limits and the pending list |
| `designs/` | the four-lane part's design file for sign-off (the eight-lane part's is `design.json`) |
| `doc/` | specification, interface, integration notes, design review, verification |
| `runs/` | the run table and a record of each run that decided something |
| `views/` | the hand-off LEF abstract and Liberty views of release 2.2's eight-lane part, and in `views/kvq4/` the four-lane part's, generated by `make views views-commit`; earlier releases' views are in their commits |
| `tests/cases/` | test inputs the project writes |
