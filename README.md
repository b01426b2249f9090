# Chinquapin-KVQ

Chinquapin-KVQ is the KV-cache quantize-and-page unit of one KV head in a phone
NPU. It takes each new token's key and value (128 BF16 channels each) over
AXI4-Stream, keeps the two most recent 32-token groups at full precision for
the attention engine, and turns every closed group into a 4,736-byte INT4 page
(keys per channel, values per token) that it writes to DRAM over AXI4. It is
one flat ASAP7 macro at 1.0 GHz at the slow corner (SS, 0.63 V, 100 C), with
nine fakeram SRAMs. The NPU places eight copies.

![floorplan of release 1.4: macros by slot, cells coloured by unit](doc/floorplan.png)

The routed block of release 1.4 is in `doc/layout.png`. Both pictures were made
in the working tree's build and equal, byte for byte, those of sign-off run
8's build.

**Status.** Release 1.4 is commit 061389c: a new layout of release 1.3's
function at its outline and pins. Its sources fold ECO 2 into `rtl/` and
`tb/`; the repair sessions read each corner's port budgets as sign-off does;
every chain begins and ends at a flop by its ports, with the `cfg_clk`
segment on chain 2; only the value queue's beat data is held at zero; and the
last stage keeps a hold margin of 7.7 ps. `make release` on a clean checkout
of it, in an environment holding only `PATH` and `HOME`, gave SIGNOFF PASS
with every own check passing (run record "Sign-off run 8"). Of its recovery
targets against release 1.1 all are met but glitch power (2.045 mW against
1.956 mW), which three attempts at its cause did not bring down and
`signoff/pending` lists. Main builds release 1.4.

Release 1.3 is commit 00e3f34: ECO 2, which adds `STATUS` bit 4
(the live level of `FREE_COUNT < FREE_LOW`) and makes `ID` read 0x4B565103,
as a metal-only change on release 1.2's final database with six of its spare
gates. `make release` on a clean checkout of it gave SIGNOFF PASS for release
1.2 and for release 1.3 (run record "Sign-off run 7"). Its ECO stage,
configuration and bad inputs stay with that commit.

Release 1.2 is commit d37576c: a new layout of release 1.1's
function at release 1.1's outline, ports and pins, which removes most of
release 1.1's hold repair at its causes (571 hold-repair cells in place of
3,019), gates the lanes' parameter registers, holds two wide operand buses
at zero while they are unread, and carries 500 spare gates. `make release` on
a clean checkout of it, in an environment holding only `PATH` and `HOME`,
gave SIGNOFF PASS with every own check passing (run record "Sign-off run
6"). Four of the release's own recovery targets are missed and listed in
`signoff/pending`: full-load power 4.9% below release 1.1 (5% asked),
standard-cell area 1.4% below (2% asked), and slow-corner leakage and glitch
power above release 1.1's.

| release | commit | contents | signed by |
|---|---|---|---|
| 1.0 | 4416e79 | the design at the frozen outline (layout 6): RTL, testbench, model, constraints, flow to GDS, views, integration notes | run record "Release 1.0" |
| 1.0.1 | d5f0769 | release 1.0's design; `make signoff` and `make release` check the tools and install the model's test packages before the long run | run record "Release 1.0.1" |
| 1.1 | b791fce | release 1.0.1 with ECO 1 (`FREE_LOW`, `IRQ_STATUS` bit 5, `ID` 0x4B565102) as an ECO on release 1.0's final database | run record "Sign-off run 5" |
| 1.2 | d37576c | release 1.1's function in `rtl/` and `tb/`, a new layout at release 1.1's outline and pins: pins from a table, estimates from the extraction rules, hold margins from measured drift, scan order after the clock tree, three RTL power changes, spare cells | run record "Sign-off run 6" |
| 1.3 | 00e3f34 | release 1.2 with ECO 2 (`STATUS` bit 4, `ID` 0x4B565103) on six spare gates, metal only, on release 1.2's final database; the RTL and bench changes are patches in `eco/` | run record "Sign-off run 7" |
| 1.4 | 061389c | release 1.3's function with ECO 2 in `rtl/` and `tb/`, a new layout at release 1.0's outline and pins: per-corner port budgets in the repair sessions, chain ends at their ports, the `cfg_clk` segment on chain 2, `scan_in` delay cells, only the value queue's beat data held, 25 new spare clusters | run record "Sign-off run 8" |

Main's `rtl/`, `tb/` and flow build release 1.4; `make signoff` signs it off
with `signoff/kvq.toml`. An earlier release is rebuilt from its own commit:
`git checkout COMMIT` in a clean clone and `make release` there. `make
signoff` also builds release 1.0's commit through placement in
`build/release-1.0`, because its pins are the start of the `[frozen]` table.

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

Targets are the requirements'; figures are release 1.4's and come from the
run named in the third column. Sign-off run 8 is `make release` on a clean
checkout of commit 061389c in an environment holding only `PATH` and `HOME`;
"own checks, run 8" are the project's checks that the same `make release`
ran after sign-off. Figures that rest on the SRAMs' typical-only timing views
or on their stated power are estimates. The last column is release 1.3's,
from sign-off run 7.

| target | limit | release 1.4 | run | release 1.3 (run 7) |
|---|---|---|---|---|
| clock, func mode, slow corner (SS, 0.63 V, 100 C) | 1.0 GHz, setup slack >= 0 | +21.5 ps, `rst_n` to `kv_tready`; +27.5 ps register to register (estimate: SRAM views) | sign-off run 8 | +13.0 ps (estimate: SRAM views) |
| hold, every mode and corner | >= 0 | +8.0 ps (fast corner) | sign-off run 8 | +3.8 ps (fast corner) |
| die | 1.8:1, area and aspect as fixed at RTL freeze | 314.44 x 174.69 um, 54,930 um2, 1.800 | sign-off run 8 (goals, frozen) | the same |
| outline, ports, pins, pin order | release 1.1's | equal to release 1.0's placement stage | sign-off run 8 (frozen) | equal to release 1.2's final layout, as were the clock tree, the base layers and M6 to M9 |
| utilization (cells + macros) / (core - keep-out) | 53% | 52.7% | own checks, run 8 | 52.9% |
| placed cells | about 47,000 | 48,701 in the final netlist without taps and fill, spare cells and the nine SRAMs included; 42,351 in the synthesis netlist | `scripts/count_cells.py` on the working tree's hand-off netlist, whose final DEF equals run 8's; sign-off run 8 (size) | 49,275 in the final layout; 42,877 in the synthesis netlist |
| quantizer lanes | 4 to 8 | 8 | sign-off run 8, workload | 8 |
| ingest rate | at least 125 x lanes per mille of cycles | 1000 | sign-off run 8, workload | 1000 |
| attention latency, no contention | at most 5 cycles | 4 | sign-off run 8, workload | 4 |
| idle standard-cell power | at most 15% of full load | 13.2% (2.588 mW) | own checks, run 8; the mW from the working tree's own checks | 13.5% (2.660 mW) |
| attention-only standard-cell power | at most 45% of full load | 24.5% (4.792 mW) | own checks, run 8; the mW from the working tree's own checks | 24.6% (4.849 mW) |
| flops behind clock gates | at least 90% | 94.1% (13,126 of 13,952 bits behind 235 gates) | own checks, run 8; the counts from the working tree's own checks | 94.1% |
| SLVT cells | at most 32% | 5.4% | own checks, run 8 | 9.5% |
| clk less cfg_clk mean insertion | at most 20 ps at each corner | 6.7 ps at the worse corner | own checks, run 8 | 3.4 ps |
| static IR drop per rail | at most 3% | 0.40% VDD, 0.40% VSS (estimate: SRAM power) | sign-off run 8 | 0.69% VDD (estimate: SRAM power) |
| power of the IR check, full-load window | (reported) | 87.8 mW, SRAMs at Liberty plus stated power (estimate) | sign-off run 8 | 88.0 mW (estimate) |
| port clock skew, clk | at most 50 ps | 17.2 ps | sign-off run 8 | 14.9 ps |
| DRC, LVS, routing, antennas | none beyond a stock block's | pass; ASAP7 has no antenna rules | sign-off run 8 | pass |
| line and branch coverage | at least 90% | 99.5% and 98.0% | sign-off run 8 | 99.5% and 98.0% |
| mutants caught, all and control | 26 of 30, 14 of 20 | 29 of 30, 18 of 20 | sign-off run 8 | 29 of 30, 18 of 20 |
| scan | 16 balanced chains | 16 chains of 872 flops shift, each from and to a flop within 50 um of its ports on the final layout (worst 43.9 um; integration notes, section Scan chains) | own checks, run 8 | 16 chains shift, release 1.2's chain table |
| hand-off views read back under the port budgets | every port within budget | setup +34.1 ps, hold +0.05 ps | own checks, run 8 | setup +20.6 ps, hold +1.7 ps |

The flow's own timing step, which reads the routed layout one corner at a time
as sign-off does, gives the same slacks as sign-off to 0.01 ps (run records
"Timer", "Layout 6" and "Release 1.2 trials"; sign-off run 8 against the
build's timing step).

### Closed

The items below are releases 1.4, 1.3 and 1.2 as signed at their commits
(061389c, 00e3f34, d37576c); the files and targets they name are in those
commits.

- Release 1.4: every sign-off check in both modes at the slow, typical and
  fast corners, the `[frozen]` table against release 1.0's placement stage
  (ports, pins, pin order, outline), the cell area goal, the record of
  figures (`runs/signoff.csv`), the twelve planted faults among them the
  `STATUS` fault, and the committed views (sign-off run 8); every own check;
  the recovery targets of full-load power, slow-corner leakage, area without
  spares, hold-repair cells, idle and attention-only shares and spare cells
  (table above); the design review's BR1 to BR5, each with the run or test
  that the review table names; the spare check's five faults (`make
  spare-check-bad`, in CI), the scan reorder's guards (`make
  scan-reorder-check-bad`, 15 faults), the scan shift check's end-flop
  compare and its 50 um bound on the final layout (`make
  scan-ends-check-bad`) and the port budget wrapper's refusals (`make
  port-budget-check-bad`), each seen to fail on its bad input in the working
  tree's build of the same layout (run record "Sign-off run 8").
- Release 1.3: every sign-off check of its own configuration (the same
  locked limits and design settings) on the ECO's layout, with `equiv`
  against the patched RTL's netlist, the `[frozen]` table against release
  1.2's final layout (ports, pins, pin order, outline, clock tree, base
  layers, M6 to M9 and V5 to V8), the `nets_rerouted` goal, the record of
  figures, the planted `STATUS` fault and its committed views; every own
  check with release 1.2's chain table; the design review's MC1 to MC7.
- Release 1.2: every sign-off check in both modes at the slow, typical and
  fast corners, the `[frozen]` table against release 1.0's placement stage,
  the cell area goal, the record of figures, the ten planted faults and the
  committed views, and every own check; hold repair at most 1,000 cells; the
  design review's PR1 to PR4.
- Releases 1.0, 1.0.1 and 1.1 as signed in their runs.

### Open

- Release 1.4's glitch power at full load stays above release 1.1's 1.956 mW
  (2.045 mW), after three attempts at its cause (trials c and f, and the
  glitch record's layout D); `signoff/pending` (`recovery:glitch_power`).
  The lane parameter gates' clock skew, which the glitch record names as a
  cause, was not changed.
- The hand-off views read the input hold of `attn_req_addr[5]` 8.49 ps worse
  than the flow's timing step (+0.05 ps against +8.54 ps); on trial j the gap
  was 6.03 ps. The last stage's 7.7 ps margin does not bound it, and a later
  layout may fail the own `views` check again (run records "Release 1.4
  trials" and "Hold margin of the last stage for release 1.4").
- The tree stage's setup repair still resizes about 9,500 cells on its way
  from -42 ps, and synthesis moves the area by about 1% between source
  changes, so area and power figures between two netlists carry that spread
  (run record "Release 1.4 trials").
- Release 1.3: M5 and V4 changed, since the inverted `ID` select and one tie
  net of cluster 8 had wires there. The bench cannot place a `STATUS` read on
  the edge of a pop, so two cases of the interface document's table are not
  checked as such, and bit 4's timing is bounded only to about 10 cycles
  (the verification document, section Testbench). Its new gates had no
  activity in any bench run.
  Releases 1.2 and 1.3 keep their four recovery misses of release 1.2 (run
  record "Release 1.2 trials").
- `LANES` = 4 is allowed; the bench runs pass with it, but it has not been
  built or signed off. Sign-off's DRC deck checks a fifth of the die's
  windows a run. Glitch power is not in sign-off's power figure and is given
  apart. SRAM leakage at the slow corner is not known (typical views only).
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
| `make place` | synthesis, scan, floorplan with the pins from `flow/pins.tsv`, power grid, placement and spare cells |
| `make pin-table-check pin-table-check-bad` | every placed pin against the pin table, and the check seen to fail on a moved pin |
| `make gds views` | clock trees, scan order, routing, the last repair stage, GDS, and the hand-off views (LEF, Liberty per corner, netlist, SPEF, SDC) |
| `make frozen-start` | release 1.0's layout through placement, built from its commit in `build/release-1.0`: the start of sign-off's `[frozen]` table |
| `make picture-floorplan` | the floorplan picture of the routed layout (`doc/floorplan.png` is a copy) |
| `make mutant-proofs` | the proofs of the surviving mutants and their bad inputs (about 7 minutes) |
| `make views-commit` | copies the built LEF abstract and both Liberty views into `views/`, the copies that chip integration receives |
| `make own-checks` | the project's own checks on the routed block |
| `make leakage` | leakage of the hand-off netlist at the typical and the slow corner |
| `make hold-report` | each endpoint's hold slack at the fast corner after the clock-tree stage, after routing, around the ECO's hold repair and on the final layout, with the drift between them, and the hold-repair cells by stage and cause (`HOLD_SOURCE`, `HOLD_FINAL` and `HOLD_SIGNOFF` name another build; run record "Baseline 1.1: hold repair by stage and cause, and the drift of hold slack") |
| `make hold-variants` | the ECO stage with other hold repair arguments, each to its final layout and timing step (about 8 minutes a variant) |
| `make hold-check-bad` | the hold scripts on their small cases and bad inputs |
| `make agreement` | every endpoint's setup and hold slack on the final layout in the last stage's session set-up against the timing step, by scene and kind (`AGREEMENT_SOURCE` names another stage folder, `AGREEMENT_FLOW` another flow folder; run record "Hold margin of the last stage for release 1.4") |
| `make port-budget-check-bad` | the repair sessions' port budget wrapper on each form of a reference pin that it must refuse (needs a final layout) |
| `make signoff` | the flow from a clean build to GDS, the views, the pictures and the start layout of `[frozen]`, then sign-off and the own checks; it first checks that the tools are on the path, reports what it takes from the environment (`PATH`, `FLOW_HOME`) and installs missing Python packages of `model/requirements.txt` into `build/python`, and stops with a message if it cannot |
| `make release` | the same with sign-off's release bars, under which nothing may stay open |
| `make scan-reorder-check-bad` | the scan reorder's guards on 15 planted faults (needs a build through the clock-tree stage) |
| `make scan-ends-check-bad` | the scan shift check on a chain table with two end flops swapped, and on a copy of the final layout with chain 0's first flop 60 um off; both must fail |
| `make spare-check-bad` | the spare check on the placed layout and on five planted faults |
| `make trial-figures` | a trial's figures on its whole layout: timing, hold cells, area by cause, the tree stage's repair, power, glitch, leakage, SLVT share |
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
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | the layout scripts, one a stage |
| `scripts/` | the project's own checks and report scripts |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, integration notes, design review, verification |
| `runs/` | the run table and a record of each run that decided something |
| `views/` | the hand-off LEF abstract and Liberty views of release 1.4's layout, generated by `make views views-commit`; earlier releases' views are in their commits |
| `tests/cases/` | test inputs the project writes |
