#!/bin/sh
# The bench's ten runs with the proofs' assumptions bound in as assertions.
# With --bad, each checker runs on its bad input from
# tests/cases/mutant_assumptions_bad and must fail there.
cd "$(dirname "$0")/../.." || exit 1
checks="lane_checks flush_port_checks window_checks"
files=""
for check in $checks; do
  files="$files tests/mutants/$check.sv"
done

if [ "${1:-}" != "--bad" ]; then
  sh tests/mutants/run_bench.sh rtl build/mutants/assumptions $files
  exit $?
fi

table=tests/cases/mutant_assumptions_bad/changes.json
failed=0
for check in $checks; do
  out=build/mutants/assumptions_bad/$check
  if ! python3 tests/mutants/apply.py --table "$table" "$check" "$out/rtl"; then
    echo "$check: bad input could not be applied"
    failed=$((failed + 1))
    continue
  fi
  sh tests/mutants/run_bench.sh "$out/rtl" "$out" $files > "$out.txt" 2>&1
  fired=$(grep -l "Assertion failed.*$check.sv\|$check.sv.*Assertion failed" "$out"/*.log 2>/dev/null | wc -l)
  if [ "$fired" -gt 0 ]; then
    echo "$check: fails on the bad input in $fired runs, as it should"
  else
    echo "$check: PASSED ON THE BAD INPUT"
    failed=$((failed + 1))
  fi
done
echo "$failed failed"
[ "$failed" -eq 0 ]
