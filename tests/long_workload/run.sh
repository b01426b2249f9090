#!/bin/sh
# Long workload: 32 groups streamed back to back, ingest and flush pace
#   run.sh [--lanes N]        on rtl/, passes only with the bench's verdict
#   run.sh [--lanes N] --bad  on a copy of rtl/ whose flush takes a cycle more
#                             a group, passes only when that copy fails with
#                             every message of the checks at N lanes
cd "$(dirname "$0")/../.." || exit 1

bench=tests/long_workload
run_seconds=120

. tests/bench_common.sh
bench_options "$@"
case "$lanes" in
  8)
    patch_file=tests/cases/long_workload_bad/flush_one_cycle_longer.patch
    messages="flush drift|ingest stall"
    ;;
  4)
    patch_file=tests/cases/long_workload_bad/flush_one_cycle_longer_lanes4.patch
    messages="flush gap|group spacing|ingest rate"
    ;;
esac
work=build/long_workload/lanes$lanes

# Build the bench on RTL in OUT and run it once into OUT/run.log. Returns 0
# on a run that ended with a verdict and a summary line at the lane count
# asked for, 1 when it could not be built or ended without them.
build_and_run() {
  out=$2
  bench_file_list "$1" "$out" kvq_flush.sv "$bench/flush_timing.sv" "$bench/long_workload_tb.sv" || return 1
  start=$(date +%s)
  bench_verilate "$out" long_workload_tb || return 1
  built=$(date +%s)

  # Verilator prints its own lines, each starting with "- ", after $finish.
  timeout "$run_seconds" "$out/obj/Vlong_workload_tb" >"$out/run.log" 2>&1
  status=$?
  ran=$(date +%s)
  echo "lanes $lanes: build $((built - start)) s, run $((ran - built)) s, exit status $status"
  if [ "$status" -eq 124 ]; then
    echo "run timed out after $run_seconds s, see $out/run.log"
    return 1
  fi
  grep -e '^SUMMARY' -e '^INFO' "$out/run.log"
  grep -m 12 -e 'FAIL cycle' -e '%Error' "$out/run.log"
  verdict=$(grep -v '^- ' "$out/run.log" | tail -n 1)
  echo "$verdict"
  if ! grep -q "^SUMMARY lanes $lanes " "$out/run.log"; then
    echo "no summary line at $lanes lanes, see $out/run.log"
    return 1
  fi
  case "$verdict" in
    "LONG WORKLOAD PASS" | "LONG WORKLOAD FAIL: "*) return 0 ;;
    *)
      echo "no verdict line, see $out/run.log"
      return 1
      ;;
  esac
}

if [ "$bad" -eq 0 ]; then
  if ! build_and_run rtl "$work/rtl"; then
    echo "long workload at $lanes lanes FAIL: no verdict"
    exit 1
  fi
  if [ "$status" -eq 0 ] && [ "$verdict" = "LONG WORKLOAD PASS" ] \
      && ! grep -q -e 'FAIL' -e '%Error' "$work/rtl/run.log"; then
    echo "long workload at $lanes lanes pass"
    exit 0
  fi
  echo "long workload at $lanes lanes FAIL"
  exit 1
fi

# The bad copy must run to its verdict and fail it with every message of the
# checks that apply at this lane count.
out=$work/bad
rm -rf "$out/src"
mkdir -p "$out/src"
cp -r rtl "$out/src/rtl"
if ! patch -s -d "$out/src" -p1 < "$patch_file"; then
  echo "$patch_file could not be applied"
  exit 1
fi
if ! build_and_run "$out/src/rtl" "$out"; then
  echo "long workload at $lanes lanes --bad FAIL: the bad copy gave no verdict"
  exit 1
fi
missed=0
if [ "$verdict" = "LONG WORKLOAD PASS" ]; then
  echo "the bad copy PASSED"
  missed=1
fi
old_ifs=$IFS
IFS='|'
for message in $messages; do
  count=$(grep -c "CHECK FAIL cycle [0-9]*: $message" "$out/run.log")
  if [ "$count" -gt 0 ]; then
    echo "the bad copy fails with \"$message\" ($count messages shown)"
  else
    echo "the bad copy shows no \"$message\""
    missed=1
  fi
done
IFS=$old_ifs
if [ "$missed" -eq 0 ]; then
  echo "long workload at $lanes lanes --bad pass: the bad copy fails as it should"
  exit 0
fi
echo "long workload at $lanes lanes --bad FAIL"
exit 1
