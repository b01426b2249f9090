# Chinquapin-KVQ

Chinquapin-KVQ is the KV-cache quantize-and-page unit of one KV head in a phone
NPU. It takes each new token's key and value (128 BF16 channels each) over
AXI4-Stream, keeps the two most recent 32-token groups at full precision for
the attention engine, and turns every closed group into a 4,736-byte INT4 page
(keys per channel, values per token) that it writes to DRAM over AXI4. It is
one flat ASAP7 macro at 1.0 GHz at the slow corner (SS, 0.63 V, 100 C), with
nine fakeram SRAMs. The NPU places eight copies.

![floorplan of layout 6: macros by slot, cells coloured by unit](doc/floorplan.png)

The routed block is in `doc/layout.png`.

**Status.** Release 1.1 is commit b791fce: release 1.0's layout with ECO 1,
a free-list low-watermark interrupt (`FREE_LOW` at 0x2C, `IRQ_STATUS` bit 5,
`ID` 0x4B565102), made as an ECO on release 1.0's final database. `make release`
on a clean checkout of it rebuilt release 1.0 and ECO 1 and gave SIGNOFF PASS
for each under sign-off's release bars, each with its own configuration, with
every own check passing and nothing pending (run record "Sign-off run 5").

| release | commit | contents | signed by |
|---|---|---|---|
| 1.0 | 4416e79 | the design at the frozen outline (layout 6): RTL, testbench, model, constraints, flow to GDS, views in `views/`, integration notes | run record "Release 1.0" |
| 1.0.1 | d5f0769 | release 1.0's design; `make signoff` and `make release` check the tools and install the model's test packages before the long run | run record "Release 1.0.1" |
| 1.1 | b791fce | release 1.0.1 with ECO 1: the RTL and bench changes as patches in `eco/`, the ECO stage on release 1.0's final database, its own sign-off configuration, views in `views/release-1.1/` | run record "Sign-off run 5" |

Commits after b791fce change no built result: a shared fan-in walk in the
patch script (the patch written is the same byte for byte), the scan stitcher's
own procedures in the ECO stage (the stage wrote the same layout, timing,
chain table and views, and its own checks passed again), the stage's bad input
(`make eco1-check-bad`, run apart), and documents.

`rtl/` and `tb/` stay release 1.0's; release 1.1's sources are the patched
copy that `make eco1` builds. GDS, netlist and SPEF are built by `make gds
views` (release 1.0) and `make eco1` (release 1.1).

### ECO 1

Figures of the ECO stage and of its sign-off (run record "ECO 1", repeated by
sign-off run 5).

| figure | ECO 1 |
|---|---|
| logic difference | 8 changed and 10 new register and gate inputs; 93 cells, the estimate |
| cells added, moved, removed, resized | 109 (93 and 16 scan buffers), 0, 0, 0; goal at most 186 added, none moved |
| nets routed again | 283 (sign-off), 250 (stage) |
| scan | 9 flops stitched, all 16 chains 871 flops |
| setup, func, slow corner | +15.1 ps before and after (`rst_n` to `attn_req_ready`); registers of `u_regs` at least +87 ps |
| hold, fast corner | +9.0 ps before and after |
| full-load standard-cell power | 20.613 mW before, 20.631 mW after (typical corner) |
| IR check power, static drop | 89.019 mW before, 89.039 mW after (estimate: SRAM power); 0.66% both |

## Targets and results

Targets are the requirements'; figures come from the run named in the last
column. Sign-off run 5 is `make release` on a clean checkout of commit b791fce,
which rebuilt release 1.0 (layout 6) and ECO 1 and judged each, with its own
checks. Where the two releases differ the release 1.1 figure follows the
release 1.0 figure after a slash. Figures that rest on the SRAMs' typical-only
timing views or on their stated power are estimates.

| target | limit | measured, 1.0 / 1.1 | run |
|---|---|---|---|
| clock, func mode, slow corner (SS, 0.63 V, 100 C) | 1.0 GHz, setup slack >= 0 | +15.1 ps (estimate: SRAM views) | sign-off run 5 |
| hold, every mode and corner | >= 0 | +9.0 ps (fast corner) | sign-off run 5 |
| die | 1.8:1, area and aspect as fixed at RTL freeze | 314.44 x 174.69 um, 54,930 um2, 1.800 | sign-off run 5 (goals) |
| utilization (cells + macros) / (core - keep-out) | 53% | 53.0% | own checks, run 5 |
| placed cells | about 47,000 | 47,051 after placement without taps and fill; 42,724 / 42,100 in the synthesis netlist | layout 6; sign-off run 5 |
| quantizer lanes | 4 to 8 | 8 | sign-off run 5, workload |
| ingest rate | at least 125 x lanes per mille of cycles | 1000 | sign-off run 5, workload |
| attention latency, no contention | at most 5 cycles | 4 | sign-off run 5, workload |
| idle standard-cell power | at most 15% of full load | 12.1% / 12.2% (2.503 / 2.509 of 20.613 / 20.631 mW, typical corner) | own checks, run 5 |
| attention-only standard-cell power | at most 45% of full load | 22.6% (4.649 / 4.661 mW) | own checks, run 5 |
| flops behind clock gates | at least 90% | 94.2% | own checks, run 5 |
| SLVT cells | at most 32% | 7.8% | own checks, run 5 |
| clk less cfg_clk mean insertion | at most 20 ps at each corner | 3.0 / 3.1 ps at the worse corner | own checks, run 5 |
| static IR drop per rail | at most 3% | 0.60% VDD, 0.66% VSS (estimate: SRAM power) | sign-off run 5 |
| total power, full-load window, SRAMs counted once | (reported) | 63.6 mW, of it 42 mW SRAMs at their stated power (estimate) | release 1.0 (run record "SRAM power in sign-off, release 1.0") |
| power of the IR check, full-load window | (reported) | 89.0 mW, of it 68.3 mW SRAMs at Liberty plus stated power (estimate) | sign-off run 5 |
| glitch power, full load | (reported) | 1.911 mW above 20.167 / 20.185 mW of standard cells without delays, 9.5% (estimate) | glitch run 2 (run record "Glitch power at full load, layout 6"); run record "ECO 1" |
| leakage, slow corner | (reported) | 0.3893 / 0.3895 mW standard cells (0.051 mW typical), SRAMs 1.160 mW from typical views (estimate) | release 1.0 and ECO 1 (run record "Leakage at the typical and the slow corner, release 1.0"; run record "ECO 1") |
| port clock skew, clk | at most 50 ps | 22.8 ps | sign-off run 5 |
| DRC, LVS, routing, antennas | none beyond a stock block's | pass; ASAP7 has no antenna rules | sign-off run 5 |
| line and branch coverage | at least 90% | 99.5% and 98% | sign-off run 5 |
| mutants caught, all and control | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 | sign-off run 5 |
| scan | 16 balanced chains | 16 chains shift, lengths within one flop (all 871 in 1.1) | own checks, run 5 |
| hand-off views read back under the port budgets | every port within budget | setup +25.3 ps, hold +8.9 / +9.0 ps | own checks, run 5 |

The flow's own timing step, which reads the routed layout one corner at a time
as sign-off does, gives the same slacks as sign-off to 0.01 ps (run records
"Timer", "Layout 6" and "ECO 1").

### Closed

- Release 1.0 and 1.0.1: every sign-off check in both modes at the slow,
  typical and fast corners, the record of figures, the planted faults and the
  committed views, and every own check, on layout 6.
- Release 1.1: the same on the ECO layout with its own configuration, and the
  `[frozen]` table against release 1.0's final layout (ports, pins, pin order,
  outline and placement), equivalence with the patched RTL's synthesis, the
  ECO's goals and its planted fault.

### Open

- Both releases: `LANES` = 4 is allowed; the bench runs pass with it (572 per
  mille ingest, at least 500 required), but it has not been built or signed
  off.
- Both releases: the layout tool's own timer, which the clock-tree stage and
  the ECOs repair with, reads output budgets 15 to 49 ps worse than sign-off;
  the flow's reported figures come from its timing step instead. Sign-off's DRC
  deck checks a fifth of the die's windows a run, and which windows its draws
  reached together is not known. Glitch power is not in sign-off's power figure
  and is given apart. SRAM leakage at the slow corner is not known (typical
  views only).
- Release 1.1: the `free_low` run leaves some orders untested (a posting, pop
  or `FREE_LOW` write in the cycle of a clear; a `FREE_LOW` write meeting a
  reset), listed in `doc/verification.rst`.
- Surviving mutants, their proofs and what is not run are listed in
  `doc/verification.rst`. `signoff/pending` lists the misses of the last whole
  run; it holds none.

## Using the repository

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: everything CI runs (installs what it needs first) |
| `make ci` | the same, without the installs |
| `sh tb/run.sh` | builds the testbench in Verilator and runs its ten runs; `sh tb/run.sh 4` does it with 4 lanes (release 1.1's eleven: the same script in the patched copy) |
| `tools/bench_four_state.sh` | the same ten runs in the four-state simulator |
| `python3 -m pytest -q model` | the reference model's unit tests |
| `python3 model/gen_vectors.py` | writes the testbench vectors in `tests/cases/` |
| `make place` | synthesis, scan, floorplan, power grid and placement |
| `make gds views` | clock trees, routing, ECO, GDS, and the hand-off views (LEF, Liberty per corner, netlist, SPEF, SDC) |
| `make picture-floorplan` | the floorplan picture of the routed layout (`doc/floorplan.png` is a copy) |
| `make mutant-proofs` | the proofs of the surviving mutants and their bad inputs (about 7 minutes) |
| `make views-commit` | copies the built LEF abstract and both Liberty views into `views/`, the copies that chip integration receives |
| `make own-checks` | the project's own checks on the routed block |
| `make leakage` | leakage of the hand-off netlist at the typical and the slow corner |
| `make hold-report` | each endpoint's hold slack at the fast corner after the clock-tree stage, after routing, around the ECO's hold repair and on the final layout, with the drift between them, and the hold-repair cells by stage and cause (`HOLD_SOURCE`, `HOLD_FINAL` and `HOLD_SIGNOFF` name another build; run record "Baseline 1.1: hold repair by stage and cause, and the drift of hold slack") |
| `make hold-variants` | the ECO stage with other hold repair arguments, each to its final layout and timing step (about 8 minutes a variant) |
| `make hold-check-bad` | the hold scripts on their small cases and bad inputs |
| `make eco1` | ECO 1 on release 1.0's final database: the patched copy, its synthesis and logic difference, the ECO stage, timing, GDS and views (`make eco1-own-checks`, `make eco1-views-commit` as for release 1.0) |
| `make eco1-check-bad` | the ECO stage on a patch that moves a start cell, which its own count must stop |
| `make signoff` | release 1.0's flow from a clean build to GDS and ECO 1 on it, then for each release sign-off with its own configuration and the own checks; it first checks that the tools are on the path and installs missing Python packages of `model/requirements.txt` into `build/python`, and stops with a message if it cannot |
| `make release` | the same with sign-off's release bars, under which nothing may stay open |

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
| `views/` | the hand-off LEF abstract and Liberty views of release 1.0, generated by `make views views-commit`, and of release 1.1 in `views/release-1.1/` (`make eco1-views eco1-views-commit`) |
| `eco/` | ECO 1: its RTL and bench patches, the logic-difference script, the ECO stage and its make include |
| `tests/cases/` | test inputs the project writes |
