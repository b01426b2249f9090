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

**Status.** Release 1.0 is commit 4416e79. `make release` on a clean checkout
of it rebuilt layout 6 at the frozen outline (die 314.44 x 174.69 um, 1.8:1)
and gave SIGNOFF PASS under sign-off's release bars, with every own check
passing and nothing pending (run record "Release 1.0"). The release holds the
frozen RTL, testbench and reference model, the constraints of both modes, the
flow to GDS, the hand-off LEF and Liberty views in `views/`, and the integration
notes; GDS, netlist and SPEF are built by `make gds views`.

## Targets and results

Targets are the requirements'; figures come from the run named in the last
column: layout 6 is the flow of commit 4a57f57 on the RTL of commit 2e84005,
run record "Layout 6"; sign-off run 4 is `make release` on a clean checkout of
commit e52f332, which rebuilt layout 6 exactly, with its own checks
(run record "Sign-off run 4"). Figures that
rest on the SRAMs' typical-only timing views or on their stated power are
estimates.

| target | limit | measured | run |
|---|---|---|---|
| clock, func mode, slow corner (SS, 0.63 V, 100 C) | 1.0 GHz, setup slack >= 0 | +15.1 ps (estimate: SRAM views) | sign-off run 4 |
| hold, every mode and corner | >= 0 | +9.0 ps (fast corner) | sign-off run 4 |
| die | 1.8:1, area and aspect as fixed at RTL freeze | 314.44 x 174.69 um, 54,930 um2, 1.800 | sign-off run 4 (goals) |
| utilization (cells + macros) / (core - keep-out) | 53% | 52.8% | own checks, run 4 |
| placed cells | about 47,000 | 47,051 after placement without taps and fill; 42,724 in the synthesis netlist | layout 6 |
| quantizer lanes | 4 to 8 | 8 | sign-off run 4, workload |
| ingest rate | at least 125 x lanes per mille of cycles | 1000 | sign-off run 4, workload |
| attention latency, no contention | at most 5 cycles | 4 | sign-off run 4, workload |
| idle standard-cell power | at most 15% of full load | 12.1% (2.50 of 20.61 mW, typical corner) | own checks, run 4 |
| attention-only standard-cell power | at most 45% of full load | 22.6% (4.65 mW) | own checks, run 4 |
| flops behind clock gates | at least 90% | 94.2% | own checks, run 4 |
| SLVT cells | at most 32% | 7.8% | own checks, run 4 |
| clk less cfg_clk mean insertion | at most 20 ps at each corner | 3.0 ps at the worse corner | own checks, run 4 |
| static IR drop per rail | at most 3% | 0.60% VDD, 0.66% VSS (estimate: SRAM power) | sign-off run 4 |
| total power, full-load window, SRAMs counted once | (reported) | 63.6 mW, of it 42 mW SRAMs at their stated power (estimate) | release 1.0 (run record "SRAM power in sign-off, release 1.0") |
| power of the IR check, full-load window | (reported) | 89.0 mW, of it 68.3 mW SRAMs at Liberty plus stated power (estimate) | sign-off run 4 |
| leakage, slow corner | (reported) | 0.389 mW standard cells (0.051 mW typical), SRAMs 1.160 mW from typical views (estimate) | release 1.0 (run record "Leakage at the typical and the slow corner, release 1.0") |
| port clock skew, clk | at most 50 ps | 22.8 ps | sign-off run 4 |
| DRC, LVS, routing, antennas | none beyond a stock block's | pass; ASAP7 has no antenna rules | sign-off run 4 |
| line and branch coverage | at least 90% | 99.5% and 98% | sign-off run 4 |
| mutants caught, all and control | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 | sign-off run 4 |
| scan | 16 balanced chains | 16 chains shift, lengths within one flop | own checks, run 4 |
| hand-off views read back under the port budgets | every port within budget | setup +25.3 ps, hold +8.9 ps | own checks, run 4 |

The flow's own timing step, which reads the routed layout one corner at a time
as sign-off does, gives the same slacks as sign-off to 0.01 ps (run records
"Timer" and "Layout 6").

### Closed

Every sign-off check in both modes at the slow, typical and fast corners, the
record of figures, the planted faults and the committed views, and every own
check, on layout 6 (release 1.0).

### Open

- `LANES` = 4 is allowed; the ten bench runs pass with it (572 per mille
  ingest, at least 500 required), but it has not been built or signed off.
- The layout tool's own timer, which the clock-tree stage and the ECO repair
  with, reads output budgets 15 to 49 ps worse than sign-off. Its repair works
  on the two `rst_n` paths in vain; the flow's reported figures come from its
  timing step instead.
- Sign-off's DRC deck checks a fifth of the die's windows a run, and which
  windows its draws reached together is not known. Glitch power is estimated
  once, on layout 4, and is not in the power figures.
- Surviving mutants, their proofs and what is not run are listed in
  `doc/verification.rst`. `signoff/pending` lists the misses of the last whole
  run; it holds none.

## Using the repository

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: everything CI runs (installs what it needs first) |
| `make ci` | the same, without the installs |
| `sh tb/run.sh` | builds the testbench in Verilator and runs its ten runs; `sh tb/run.sh 4` does it with 4 lanes |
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
| `make signoff` | the whole flow from a clean build to GDS, then sign-off and the own checks; it first checks that the tools are on the path and installs missing Python packages of `model/requirements.txt` into `build/python`, and stops with a message if it cannot |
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
| `views/` | the hand-off LEF abstract and Liberty views, generated by `make views views-commit` |
| `tests/cases/` | test inputs the project writes |
