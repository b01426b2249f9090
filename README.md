# Chinquapin-KVQ

Chinquapin-KVQ is the KV-cache quantize-and-page unit of one KV head in a phone
NPU. It takes each new token's key and value (128 BF16 channels each) over
AXI4-Stream, keeps the two most recent 32-token groups at full precision for
the attention engine, and turns every closed group into a 4,736-byte INT4 page
(keys per channel, values per token) that it writes to DRAM over AXI4. It is
one flat ASAP7 macro at 1.0 GHz at the slow corner (SS, 0.63 V, 100 C), with
nine fakeram SRAMs. The NPU places eight copies.

![floorplan of release 1.2 and 1.3: macros by slot, cells coloured by unit](doc/floorplan.png)

The routed block of release 1.3 is in `doc/layout.png`.

**Status.** Main builds release 1.4, a new layout of release 1.3's function
at its outline and pins, which is not yet released. Its sources fold ECO 2
into `rtl/` and `tb/`, the repair sessions read each corner's port budgets as
sign-off does, every chain begins and ends at a flop by its ports with the
`cfg_clk` segment on chain 2, and only the value queue's beat data is held at
zero. The run record "Release 1.4 trials" gives each trial: trial j (commit
d9af120) gave SIGNOFF PASS in a whole sign-off run (setup +21.1 ps, hold
+2.3 ps, 8,648.8 um2 of cells without spares, 19.556 mW at full load,
0.3117 mW slow-corner leakage) but failed the own `views` check by 0.99 ps of
hold, so the last stage's margin went back to 7.7 ps (trial k, built, not yet
signed off). Glitch power (2.045 mW) stays above release 1.1's 1.956 mW after
three attempts, and `signoff/pending` lists it. `runs/signoff.csv` still
holds release 1.2's figures, and `views/` trial j's views.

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

Main's `rtl/`, `tb/` and flow build release 1.4; `make signoff` signs it off
with `signoff/kvq.toml`. An earlier release is rebuilt from its own commit:
`git checkout COMMIT` in a clean clone and `make release` there. `make
signoff` also builds release 1.0's commit through placement in
`build/release-1.0`, because its pins are the start of the `[frozen]` table.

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

Targets are the requirements'; figures are release 1.2's and come from the
run named in the last column. Sign-off run 6 is `make release` on a clean
checkout of commit d37576c in an environment holding only `PATH` and `HOME`.
Figures that rest on the SRAMs' typical-only timing views or on their stated
power are estimates.

| target | limit | release 1.2 | run | release 1.3 (run 7) |
|---|---|---|---|---|
| clock, func mode, slow corner (SS, 0.63 V, 100 C) | 1.0 GHz, setup slack >= 0 | +12.4 ps (estimate: SRAM views) | sign-off run 6 | +13.0 ps (estimate: SRAM views) |
| hold, every mode and corner | >= 0 | +2.9 ps (fast corner) | sign-off run 6 | +3.8 ps (fast corner) |
| die | 1.8:1, area and aspect as fixed at RTL freeze | 314.44 x 174.69 um, 54,930 um2, 1.800 | sign-off run 6 (goals, frozen) | the same |
| outline, ports, pins, pin order | release 1.1's | equal to release 1.0's placement stage | sign-off run 6 (frozen) | equal to release 1.2's final layout, as are the clock tree, the base layers and M6 to M9 |
| utilization (cells + macros) / (core - keep-out) | 53% | 52.9% | own checks, run 6 | 52.9% |
| placed cells | about 47,000 | 49,275 in the final layout without taps and fill, spare cells included; 42,877 in the synthesis netlist | sign-off run 6 | 49,275, the same cells |
| quantizer lanes | 4 to 8 | 8 | sign-off run 6, workload | 8 |
| ingest rate | at least 125 x lanes per mille of cycles | 1000 | sign-off run 6, workload | 1000 |
| attention latency, no contention | at most 5 cycles | 4 | sign-off run 6, workload | 4 |
| idle standard-cell power | at most 15% of full load | 13.5% (2.660 mW) | own checks, run 6 | 13.5% (2.660 mW) |
| attention-only standard-cell power | at most 45% of full load | 24.6% (4.849 mW) | own checks, run 6 | 24.6% (4.849 mW) |
| flops behind clock gates | at least 90% | 94.1% (13,126 of 13,952 bits behind 235 gates) | own checks, run 6 | 94.1% |
| SLVT cells | at most 32% | 9.5% | own checks, run 6 | 9.5% |
| clk less cfg_clk mean insertion | at most 20 ps at each corner | 3.4 ps at the worse corner | own checks, run 6 | 3.4 ps |
| static IR drop per rail | at most 3% | 0.69% VDD, 0.64% VSS (estimate: SRAM power) | sign-off run 6 | 0.69% VDD (estimate: SRAM power) |
| power of the IR check, full-load window | (reported) | 88.0 mW, SRAMs at Liberty plus stated power (estimate) | sign-off run 6 | 88.0 mW (estimate) |
| port clock skew, clk | at most 50 ps | 14.9 ps | sign-off run 6 | 14.9 ps |
| DRC, LVS, routing, antennas | none beyond a stock block's | pass; ASAP7 has no antenna rules | sign-off run 6 | pass |
| line and branch coverage | at least 90% | 99.5% and 98.0% | sign-off run 6 | 99.5% and 98.0% |
| mutants caught, all and control | 26 of 30, 14 of 20 | 29 of 30, 18 of 20 | sign-off run 6 | 29 of 30, 18 of 20 |
| scan | 16 balanced chains | 16 chains shift, lengths within one flop | own checks, run 6 | 16 chains shift, release 1.2's chain table |
| hand-off views read back under the port budgets | every port within budget | setup +20.6 ps, hold +1.4 ps | own checks, run 6 | setup +20.6 ps, hold +1.7 ps |

The flow's own timing step, which reads the routed layout one corner at a time
as sign-off does, gives the same slacks as sign-off to 0.01 ps (run records
"Timer", "Layout 6" and "Release 1.2 trials").

### Closed

The items below are releases 1.3 and 1.2 as signed at their commits (00e3f34,
d37576c); the files and targets they name are in those commits. Release 1.4
has closed nothing yet by a release run.

- Release 1.3: every sign-off check of `signoff/kvq-eco2.toml` (the same
  locked limits and design settings) on the ECO's layout, with `equiv`
  against the patched RTL's netlist, the `[frozen]` table against release
  1.2's final layout (ports, pins, pin order, outline, clock tree, base
  layers, M6 to M9 and V5 to V8), the `nets_rerouted` goal, the record of
  figures, the planted `STATUS` fault and the committed views in
  `views/release-1.3/`; every own check with release 1.2's chain table; the
  design review's MC1 to MC7, each with the run or test that the review
  table names; the stage's stops, each seen to fire on a bad input (`make
  eco2-check-bad`); the scan reorder's guards (`make scan-reorder-check-bad`,
  13 of 13 faults caught).
- Release 1.2: every sign-off check in both modes at the slow, typical and
  fast corners, the `[frozen]` table against release 1.0's placement stage
  (ports, pins, pin order, outline), the cell area goal, the record of
  figures, the ten planted faults and the committed views, and every own
  check; hold repair at most 1,000 cells; the design review's PR1 to PR4,
  each with the run or test that the review table names.
- Releases 1.0, 1.0.1 and 1.1 as signed in their runs.

### Open

- Release 1.3: M5 and V4 change, since the inverted `ID` select and one tie
  net of cluster 8 had wires there and every touched net is routed again on M2
  to M4. The bench cannot place a `STATUS` read on the edge of a pop, so two
  cases of the interface document's table are not checked as such, and bit
  4's timing is bounded only to about 10 cycles (`doc/verification.rst`).
  The new gates have no activity in any bench run, so their power is not
  measured.
- Release 1.4 (main) is not signed off, as `signoff/pending` lists
  (`release:unsigned`). Trial j (commit d9af120) gave SIGNOFF PASS in a whole
  sign-off run but failed the own `views` check (hold -0.99 ps at
  `attn_req_addr[5]`, fast view); trial k (commit de5ced4, hold margin 7.7
  ps) was built but neither checked nor signed off (run record "Release 1.4
  trials").
- Release 1.4's glitch power at full load stays above release 1.1's 1.956 mW
  (trial k 2.045 mW), after three attempts at its cause (trials c and f, and
  the glitch record's layout D); `signoff/pending` (`recovery:glitch_power`).
  Releases 1.2 and 1.3 keep their four recovery misses of release 1.2 (run
  record "Release 1.2 trials").
- The layout tool's own timer now reads each corner's port budgets as
  sign-off does in the repair sessions (run record "Hold margin of the last
  stage for release 1.4"); the hand-off views read input hold up to 6 ps
  worse than the timing step, which sets the last stage's 7.7 ps margin.
- `LANES` = 4 is allowed; the bench runs pass with it, but it has not been
  built or signed off. Sign-off's DRC deck checks a fifth of the die's
  windows a run. Glitch power is not in sign-off's power figure and is given
  apart. SRAM leakage at the slow corner is not known (typical views only).
- The `free_low` run leaves some orders untested, listed in
  `doc/verification.rst`. Surviving mutants and their proofs are listed there
  too.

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
| `make scan-ends-check-bad` | the scan shift check on a chain table with two end flops swapped, which must fail |
| `make spare-check-bad` | the spare check on the placed layout and on five planted faults |
| `make trial-figures` | a trial's figures on its whole layout: timing, hold cells, area by cause, the tree stage's repair, power, glitch, leakage, SLVT share |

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
| `views/` | the hand-off LEF abstract and Liberty views of trial j's layout (release 1.4 in progress), generated by `make views views-commit`; earlier releases' views are in their commits |
| `tests/cases/` | test inputs the project writes |
