#!/bin/sh
# Register writes split across an rst_n pulse
#   run.sh [--lanes N]        on rtl/, passes only when every case passes
#   run.sh [--lanes N] --bad  on a copy of rtl/ that executes a write half held
#                             through the reset, passes only when exactly the
#                             listed cases fail, with the listed messages
cd "$(dirname "$0")/../.." || exit 1

bench=tests/reset_split
cases=tests/cases/reset_split_bad
run_seconds=60

. tests/bench_common.sh
bench_options "$@"
work=build/reset_split/lanes$lanes

# Build the bench on the RTL in $1 and run it once into $2/run.log. Returns 0
# on a run that ended with a verdict, 1 when it could not be built or ended
# without one.
build_and_run() {
  out=$2
  bench_file_list "$1" "$out" kvq_axil_port.sv "$bench/reset_split_tb.sv" || return 1
  start=$(date +%s)
  bench_verilate "$out" reset_split_tb || return 1
  built=$(date +%s)

  timeout "$run_seconds" "$out/obj/Vreset_split_tb" >"$out/run.log" 2>&1
  status=$?
  echo "lanes $lanes: build $((built - start)) s, run $(($(date +%s) - built)) s, exit status $status"
  if [ "$status" -eq 124 ]; then
    echo "run timed out after $run_seconds s, see $out/run.log"
    return 1
  fi
  grep -e '^INFO' "$out/run.log"
  grep -m 12 -e 'CASE .*: FAIL' "$out/run.log"
  grep -m 12 -e 'BENCH FAIL' -e '%Error' "$out/run.log"
  verdict=$(grep -v '^- ' "$out/run.log" | tail -n 1)
  echo "$verdict"
  sed -n 's/^CASE \(.*\): FAIL$/\1/p' "$out/run.log" > "$out/failed_cases.txt"
  case "$verdict" in
    "RESET SPLIT PASS" | "RESET SPLIT FAIL: "*) return 0 ;;
    *)
      echo "no verdict line, see $out/run.log"
      return 1
      ;;
  esac
}

if [ "$bad" -eq 0 ]; then
  if ! build_and_run rtl "$work/rtl"; then
    echo "reset split at $lanes lanes FAIL: no verdict"
    exit 1
  fi
  if [ "$status" -eq 0 ] && [ "$verdict" = "RESET SPLIT PASS" ] && [ ! -s "$work/rtl/failed_cases.txt" ] \
      && ! grep -q -e 'FAIL' -e '%Error' "$work/rtl/run.log"; then
    echo "reset split at $lanes lanes pass"
    exit 0
  fi
  echo "reset split at $lanes lanes FAIL"
  exit 1
fi

# The bad copy must fail exactly the cases of expected_cases.txt, and with
# every message below.
out=$work/bad
rm -rf "$out/src"
mkdir -p "$out/src"
cp -r rtl "$out/src/rtl"
if ! patch -s -d "$out/src" -p1 < "$cases/held_half_not_doomed.patch"; then
  echo "$cases/held_half_not_doomed.patch could not be applied"
  exit 1
fi
if ! build_and_run "$out/src/rtl" "$out"; then
  echo "reset split at $lanes lanes --bad FAIL: the bad copy gave no verdict"
  exit 1
fi
missed=0
if [ "$verdict" = "RESET SPLIT PASS" ]; then
  echo "the bad copy PASSED"
  missed=1
fi
if grep -v '^#' "$cases/expected_cases.txt" | diff - "$out/failed_cases.txt" > "$out/cases.diff"; then
  echo "the bad copy fails the $(wc -l < "$out/failed_cases.txt") listed cases and no other"
else
  echo "the bad copy's failed cases differ from $cases/expected_cases.txt (< listed, > failed):"
  grep '^[<>]' "$out/cases.diff"
  missed=1
fi
for message in 'write answered 0, expected SLVERR' 'FREE_LOW after .* reads 00000009' \
    'FREE_COUNT after free_hi .* reads 00000001'; do
  count=$(grep -c "BENCH FAIL cycle [0-9]*: .*$message" "$out/run.log")
  if [ "$count" -gt 0 ]; then
    echo "the bad copy fails with \"$message\" ($count messages)"
  else
    echo "the bad copy shows no \"$message\""
    missed=1
  fi
done
if [ "$missed" -eq 0 ]; then
  echo "reset split at $lanes lanes --bad pass: the bad copy fails as it should"
  exit 0
fi
echo "reset split at $lanes lanes --bad FAIL"
exit 1
