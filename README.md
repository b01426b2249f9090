# Chinquapin-KVQ

Chinquapin-KVQ is the KV-cache quantize-and-page unit of one KV head in a phone
NPU. It takes each new token's key and value (128 BF16 channels each) over
AXI4-Stream, keeps the two most recent 32-token groups at full precision for
the attention engine, and turns every closed group into a 4,736-byte INT4 page
(keys per channel, values per token) that it writes to DRAM over AXI4. It is
one flat ASAP7 macro at 1.0 GHz at the slow corner (SS, 0.63 V, 100 C), with
nine fakeram SRAMs. The NPU places eight copies.

![routed block, layout 4](doc/layout.png)

**Status.** The routed block passes the whole sign-off run (SIGNOFF PASS)
and every own check: first on commit f7aa4d2 (runs/signoff-1.rst), then from
`make signoff` on a clean build at 94a6d89 (runs/signoff-3.rst), which
repeated every figure. The RTL is not yet frozen: the outline for the freeze
is proposed in runs/freeze.rst.

## Targets and results

Targets are the requirements'; figures come from the run named in the last
column: layout 4 and sign-off run 1 are on commit f7aa4d2 (records in
`runs/`). Figures that rest on the SRAMs' typical-only timing views or on
their stated power are estimates.

| target | limit | measured | run |
|---|---|---|---|
| clock, func mode, slow corner (SS, 0.63 V, 100 C) | 1.0 GHz, setup slack >= 0 | +12.0 ps (estimate: SRAM views) | sign-off run 1 |
| hold, every mode and corner | >= 0 | +9.4 ps (fast corner) | sign-off run 1 |
| placed cells | about 47,000 | 46,354 without taps and fill; 42,123 in the synthesis netlist | layout 4 |
| quantizer lanes | 4 to 8 | 8 | sign-off run 1, workload |
| ingest rate | at least 125 x lanes per mille of cycles | 1000 | sign-off run 1, workload |
| attention latency, no contention | at most 5 cycles | 4 | sign-off run 1, workload |
| idle standard-cell power | at most 15% of full load | 12.2% (2.50 of 20.57 mW, typical corner) | own checks, layout 4 |
| attention-only standard-cell power | at most 45% of full load | 22.4% (4.60 mW) | own checks, layout 4 |
| flops behind clock gates | at least 90% | 94.2% | own checks, layout 4 |
| SLVT cells | at most 32% | 3.9% | own checks, layout 4 |
| utilization (cells + macros) / (core - keep-out) | 53% (within 3 points) | 56.0% | own checks, layout 4 |
| clk less cfg_clk mean insertion | at most 20 ps at each corner | 4.5 ps slow, -2.2 ps fast | own checks, layout 4 |
| static IR drop per rail | at most 3% | 0.55% VDD, 0.50% VSS (estimate: SRAM power) | sign-off run 1 |
| total power, full-load window | (reported) | 89.3 mW, of it 68.6 mW SRAMs (estimate) | sign-off run 1 |
| port clock skew, clk | at most 50 ps | 24.2 ps | sign-off run 1 |
| DRC, LVS, routing, antennas | none beyond a stock block's | pass; ASAP7 has no antenna rules | sign-off run 1 |
| line and branch coverage | at least 90% | 99.5% and 98% | sign-off run 1 |
| mutants caught, all and control | 26 of 30, 14 of 20 | 27 of 30, 17 of 20 | sign-off run 1 |
| scan | 16 balanced chains | 16 chains shift, lengths within one flop | own checks, layout 4 |
| die | 1.8:1 | 304.3 x 171.2 um (core 300.0 x 166.9 um) | layout 4 |

### Closed

Every sign-off check in both modes at the slow, typical and fast corners, and
every own check (`scripts/own_checks.sh`), on the routed layout of f7aa4d2.

### Open

- The outline for RTL freeze: 56.0% against the 53% target; the proposal is a
  308.2 x 171.5 um core (runs/freeze.rst).
- `LANES` = 4 is allowed; the ten bench runs pass with it (572 per mille
  ingest, at least 500 required), but it has not been built or signed off.
- CI's equivalence job lets the RTL's reads past the end of an array take any
  value; sign-off's own equivalence checks passed.
- The flow's own timer reports a 6.8 ps hold miss on the port-to-port path
  from `rst_n` to `attn_req_ready` that sign-off times at +42.5 ps
  (runs/layout-4.rst).
- Sign-off's DRC deck checks 112 of the die's 558 windows a run; seven
  draws passed (runs/drc-seeds.rst), but which windows they reached together
  is not known. Glitch power is not counted.
- Surviving mutants and the other checks that are not run are listed in
  doc/verification.rst. `signoff/pending` lists the misses of the last whole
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
| `make views-commit` | copies the built LEF abstract and both Liberty views into `views/`, the copies that chip integration receives |
| `make own-checks` | the project's own checks on the routed block |
| `make signoff` | the whole flow from a clean build to GDS, then sign-off and the own checks |

The sign-off command `signoff` is a required tool; it is not part of this
repository. The synthesis, layout, simulation and equivalence tools, their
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
| `tests/cases/` | test inputs the project writes |
