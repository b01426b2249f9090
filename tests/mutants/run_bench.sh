#!/bin/sh
# Build the bench in Verilator on another RTL folder and run every test, as
# tb/run.sh does; files after the folder name join the build (bound checkers).
cd "$(dirname "$0")/../.." || exit 1

if [ $# -lt 2 ]; then
  echo "usage: tests/mutants/run_bench.sh RTL_DIR OUT_DIR [EXTRA.sv ...]"
  exit 2
fi
rtl=$1
out=$2
shift 2
tests=$(sed -n 's/^tests="\(.*\)"$/\1/p' tb/run.sh)
if [ -z "$tests" ]; then
  echo "no test list found in tb/run.sh"
  exit 1
fi

mkdir -p "$out"
sed "s#^rtl/#$rtl/#" tb/files.f > "$out/files.f"
for extra in "$@"; do
  echo "$extra" >> "$out/files.f"
done
if ! verilator --binary --timing -Wno-fatal -j 4 --top-module kvq_tb -f "$out/files.f" --Mdir "$out/obj" \
    >"$out/build.log" 2>&1; then
  echo "build failed, see $out/build.log"
  exit 1
fi

failed=0
for test in $tests; do
  "$out/obj/Vkvq_tb" +test="$test" +period_ns=1 >"$out/$test.log" 2>&1
  last=$(grep -v -e '^- ' -e '^MUTANTS' "$out/$test.log" | tail -n 1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q -e "BENCH FAIL" -e "%Error" "$out/$test.log"; then
    echo "$test pass"
  else
    echo "$test FAIL: $(grep -m 1 -e 'BENCH FAIL' -e '%Error' "$out/$test.log")"
    failed=$((failed + 1))
  fi
  grep -h '^MUTANTS' "$out/$test.log"
done
echo "$failed failed"
[ "$failed" -eq 0 ]
