#!/usr/bin/env bash
# Every CI step; each part's flow through placement runs beside the function
# checks. The last line counts the steps.
cd "$(dirname "$0")/.." || exit 2

rm -rf build/ci
mkdir -p build/ci
started=$(date +%s)

# Each step leaves its log and a result file; the count comes from the files,
# since the parts' steps run in background shells.
step() {
  local name=$1
  shift
  local start
  start=$(date +%s)
  if "$@" > "build/ci/$name.log" 2>&1; then
    echo pass > "build/ci/$name.result"
    echo "== $name: pass in $(( $(date +%s) - start )) s"
  else
    echo fail > "build/ci/$name.result"
    echo "== $name: FAIL in $(( $(date +%s) - start )) s, last lines of build/ci/$name.log:"
    tail -n 15 "build/ci/$name.log" | sed "s/^/   $name: /"
  fi
}

# the flow through placement, with its own checks and their bad inputs
eight_lane_part() {
  step place make place
  step floorplan-check make floorplan-check floorplan-check-bad
  step place-checks make place-check-bad
  step spare-check make spare-check-bad
  step pin-table make pin-table-check pin-table-check-bad
  step equivalence make equivalence equivalence-bad
  step early make early
  step early-kvq make early SIGNOFF_CONFIG=signoff/kvq.toml
  step gating-share scripts/gating_share build/kvq/place/kvq.v
  step vt-share scripts/vt_share build/kvq/place/place.def
  step utilization scripts/utilization build/kvq/place/place.def
  step utilization-bad sh -c '! scripts/utilization tests/cases/utilization_bad/layout.def && ! scripts/utilization tests/cases/utilization_bad/near.def \
    && ! scripts/utilization tests/cases/utilization_bad/no_keep_out.def'
}

four_lane_part() {
  step place-kvq4 make DESIGN=kvq4 place
  step floorplan-check-kvq4 make DESIGN=kvq4 floorplan-check
  step pin-table-kvq4 make DESIGN=kvq4 pin-table-check pin-table-generated
  step equivalence-kvq4 make DESIGN=kvq4 equivalence
  step early-kvq4 make DESIGN=kvq4 early
  step gating-share-kvq4 scripts/gating_share build/kvq4/place/kvq.v
  step vt-share-kvq4 scripts/vt_share build/kvq4/place/place.def
  step utilization-kvq4 scripts/utilization build/kvq4/place/place.def
}

# the project's own benches, each built by the simulator on its own
own_benches() {
  step bench-lanes4 sh tb/run.sh 4
  step window-rules sh tests/rules/check_window_rules.sh
  step long-workload make long-workload
  step reset-start make reset-start
  step reset-split make reset-split
}

eight_lane_part &
four_lane_part &
own_benches &

# model and vectors
step model-tests python3 -m pytest -q model
step script-tests python3 -m pytest -q scripts
step vectors python3 model/gen_vectors.py --check

# lock, design and bench at every level; coverage and mutants once, as every
# level runs the same RTL and bench
step signoff-function signoff run signoff/kvq-1100.toml --only lock,design,bench,coverage,mutants \
  --out build/signoff/ci -j 6
step signoff-function-kvq signoff run signoff/kvq.toml --only lock,design,bench --out build/signoff/ci-kvq -j 6
step signoff-function-kvq4 signoff run signoff/kvq4.toml --only lock,design,bench --out build/signoff/ci-kvq4 -j 6

# unknown outputs after reset, on the RTL
step xcheck-rtl scripts/xcheck
step xcheck-rtl-lanes4 scripts/xcheck --define KVQ_LANES=4 --lanes 4 --run-cycles 6000 --work build/checks/xcheck_lanes4
step xcheck-rtl-lanes4-bad sh -c 'mkdir -p build/checks && if scripts/xcheck --define KVQ_LANE=4 --lanes 4 \
  --work build/checks/xcheck_lanes4_bad > build/checks/xcheck_lanes4_bad.txt; then exit 1; fi; \
  grep -x "error: the RTL was compiled with 8 lanes, 4 asked for" build/checks/xcheck_lanes4_bad.txt'
step bench-four-state tools/bench_four_state.sh

wait
passed=$(grep -lx pass build/ci/*.result | wc -l)
failures=$(grep -lx fail build/ci/*.result | xargs -r -n 1 basename | sed 's/\.result$//' | tr '\n' ' ')
failed=$(grep -lx fail build/ci/*.result | wc -l)
if [ "$failed" -gt 0 ]; then
  echo "failed: $failures"
fi
echo "$passed passed, $failed failed in $(( ($(date +%s) - started) / 60 )) minutes"
[ "$failed" -eq 0 ]
