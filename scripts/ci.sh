#!/usr/bin/env bash
# Every CI step in turn; the last line counts them
cd "$(dirname "$0")/.." || exit 2

passed=0
failed=0
failures=()
mkdir -p build/ci

step() {
  local name=$1
  shift
  echo "== $name"
  if "$@" > "build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "   pass"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "   FAIL, last lines of build/ci/$name.log:"
    tail -n 15 "build/ci/$name.log" | sed 's/^/   /'
  fi
}

# model and vectors
step model-tests python3 -m pytest -q model
step script-tests python3 -m pytest -q scripts
step vectors python3 model/gen_vectors.py --check

# lock, design, bench, coverage and mutants
step signoff-function signoff run signoff/kvq-1100.toml --only lock,design,bench,coverage,mutants \
  --out build/signoff/ci -j 8
step signoff-function-kvq signoff run signoff/kvq.toml --only lock,design,bench --out build/signoff/ci-kvq -j 8


# unknown outputs after reset, on the RTL
step xcheck-rtl scripts/xcheck
step xcheck-rtl-lanes4 scripts/xcheck --define KVQ_LANES=4 --lanes 4 --run-cycles 6000 --work build/checks/xcheck_lanes4
step xcheck-rtl-lanes4-bad sh -c 'mkdir -p build/checks && if scripts/xcheck --define KVQ_LANE=4 --lanes 4 \
  --work build/checks/xcheck_lanes4_bad > build/checks/xcheck_lanes4_bad.txt; then exit 1; fi; \
  grep -x "error: the RTL was compiled with 8 lanes, 4 asked for" build/checks/xcheck_lanes4_bad.txt'
step bench-four-state tools/bench_four_state.sh
step bench-lanes4 sh tb/run.sh 4
step window-rules sh tests/rules/check_window_rules.sh
step long-workload make long-workload

# the flow through placement, with its own checks and their bad inputs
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

if [ "$failed" -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
