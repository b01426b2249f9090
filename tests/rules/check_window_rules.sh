#!/bin/sh
# The bench's ten runs with the window's rules of design review DR1, DR2 and
# DR9 bound into kvq_window as assertions (tests/rules/window_rules.sv).
#   check_window_rules.sh            on rtl/
#   check_window_rules.sh --lanes N  on a copy of rtl/ with N lanes
#   check_window_rules.sh --bad      on each bad input, where the rule that it
#                                    breaks must fail
cd "$(dirname "$0")/../.." || exit 1

checker=tests/rules/window_rules.sv
work=build/rules
tests=$(sed -n 's/^tests="\(.*\)"$/\1/p' tb/run.sh)
if [ -z "$tests" ]; then
  echo "no test list found in tb/run.sh"
  exit 1
fi

# Build the bench on RTL_DIR in OUT and run every test. A run passes only
# with the bench's verdict, no error, and the checker's closing counts.
run_bench() {
  rtl=$1
  out=$2
  mkdir -p "$out"
  sed "s#^rtl/#$rtl/#" tb/files.f > "$out/files.f"
  echo "$checker" >> "$out/files.f"
  if ! verilator --binary --timing -Wno-fatal -j 3 --top-module kvq_tb -f "$out/files.f" --Mdir "$out/obj" \
      >"$out/build.log" 2>&1; then
    echo "build failed, see $out/build.log"
    return 1
  fi
  failed=0
  start=$(date +%s)
  for test in $tests; do
    # later rule messages of the same run are printed too
    "$out/obj/Vkvq_tb" +test="$test" +period_ns=1 +verilator+error+limit+20 >"$out/$test.log" 2>&1
    status=$?
    last=$(grep -v -e '^- ' -e '^RULES' "$out/$test.log" | tail -n 1)
    if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] && grep -q '^RULES' "$out/$test.log" \
        && ! grep -q -e "BENCH FAIL" -e "%Error" -e "window rule" "$out/$test.log"; then
      echo "$test pass"
    else
      first=$(grep -m 1 -o "window rule .*" "$out/$test.log")
      [ -n "$first" ] || first=$(grep -m 1 -e "BENCH FAIL" -e "%Error" "$out/$test.log")
      [ -n "$first" ] || first="no verdict"
      echo "$test FAIL: $first"
      failed=$((failed + 1))
    fi
    grep -h '^RULES' "$out/$test.log"
  done
  echo "runs took $(( $(date +%s) - start )) s, $failed failed"
  [ "$failed" -eq 0 ]
}

case "${1:-}" in
  "")
    run_bench rtl "$work/rtl"
    exit $?
    ;;
  --lanes)
    lanes=${2:-}
    out=$work/lanes$lanes
    rm -rf "$out"
    mkdir -p "$out/rtl"
    cp rtl/*.sv "$out/rtl/"
    sed -i "s/localparam int LANES = [0-9]*;/localparam int LANES = $lanes;/" "$out/rtl/kvq_pkg.sv"
    if ! grep -q "localparam int LANES = $lanes;" "$out/rtl/kvq_pkg.sv"; then
      echo "could not set LANES to $lanes in the package"
      exit 1
    fi
    run_bench "$out/rtl" "$out"
    exit $?
    ;;
  --bad)
    ;;
  *)
    echo "usage: tests/rules/check_window_rules.sh [--lanes N | --bad]"
    exit 2
    ;;
esac

# Bad inputs: the planted fault that undoes DR1, and the changes of
# tests/cases/window_rules_bad. Each must fail with the message of the rule
# that it breaks.
table=tests/cases/window_rules_bad/changes.json
names=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))))' "$table")
if [ -z "$names" ]; then
  echo "no bad inputs found in $table"
  exit 1
fi
missed=0
for name in DR1_flush_start $names; do
  out=$work/bad/$name
  rm -rf "$out"
  mkdir -p "$out/src"
  if [ "$name" = DR1_flush_start ]; then
    says="window rule DR1: a flush started with a word of its group queued"
    cp -r rtl "$out/src/rtl"
    patch -s -d "$out/src" -p1 < tests/faults/stranded_close_words.patch
    applied=$?
  else
    says=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))[sys.argv[2]]["says"])' "$table" "$name")
    python3 tests/mutants/apply.py --table "$table" "$name" "$out/src/rtl"
    applied=$?
  fi
  if [ "$applied" -ne 0 ] || [ -z "$says" ]; then
    echo "$name: bad input could not be applied"
    missed=$((missed + 1))
    continue
  fi
  run_bench "$out/src/rtl" "$out" > "$out.txt" 2>&1
  fired=$(grep -l -F "$says" "$out"/*.log 2>/dev/null | wc -l)
  if [ "$fired" -gt 0 ]; then
    echo "$name: fails on its bad input in $fired runs, as it should"
  else
    echo "$name: PASSED ON ITS BAD INPUT"
    missed=$((missed + 1))
  fi
  grep -h -o "window rule .*" "$out"/*.log | sort | uniq -c
done
echo "$missed missed"
[ "$missed" -eq 0 ]
