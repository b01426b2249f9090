#!/bin/sh
# The testbench's runs, as tb/run.sh lists them, on the RTL in the four-state
# simulator (tools/xcheck.sh), from the project root; the last line counts the failures.
cd "$(dirname "$0")/.." || exit 2

out=build/bench/four_state
tests=$(sed -n 's/^tests="\(.*\)"$/\1/p' tb/run.sh)
if [ -z "$tests" ]; then
  echo "no test list found in tb/run.sh"
  exit 2
fi
mkdir -p "$out"
sed "s#^#$PWD/#" tb/files.f > "$out/files.f"

failed=0
for test in $tests; do
  if tools/xcheck.sh "$out/files.f" kvq_tb +test="$test" +period_ns=1 > "$out/$test.log" 2>&1 \
      && [ "$(grep -v '^- ' "$out/$test.log" | grep -c '^BENCH PASS$')" -eq 1 ] \
      && ! grep -q 'BENCH FAIL' "$out/$test.log"; then
    echo "$test pass"
  else
    echo "$test FAIL, see $out/$test.log"
    failed=$((failed + 1))
  fi
done
echo "$failed failed"
[ "$failed" -eq 0 ]
