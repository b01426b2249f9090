#!/bin/sh
# Long workload: 32 groups streamed back to back, ingest and flush pace. We
# stream 32 groups because a flush one cycle longer slips each value release
# one cycle more per group against a margin of 17 cycles, so the stall shows
# from about group 18 and the drift from group 1.
#   run.sh        on rtl/, passes only with the bench's verdict
#   run.sh --bad  on a copy of rtl/ whose flush takes a cycle more a group,
#                 passes only when that copy fails with the drift and the
#                 stall messages
cd "$(dirname "$0")/../.." || exit 1

bench=tests/long_workload
patch_file=tests/cases/long_workload_bad/flush_one_cycle_longer.patch
work=build/long_workload
run_seconds=120

# Build the bench on RTL in OUT and run it once into OUT/run.log. Returns 0
# on a run that ended with a verdict and a summary line, 1 when it could not
# be built or ended without them.
build_and_run() {
  rtl=$1
  out=$2
  mkdir -p "$out"
  {
    grep -e '^rtl/' -e '^sim/' tb/files.f | sed "s#^rtl/#$rtl/#"
    echo tb/kvq_tb_pkg.sv
    echo "$bench/flush_timing.sv"
    echo "$bench/long_workload_tb.sv"
  } > "$out/files.f"
  if ! grep -q "^$rtl/kvq_flush.sv\$" "$out/files.f"; then
    echo "no RTL file list from tb/files.f"
    return 1
  fi

  start=$(date +%s)
  if ! verilator --binary --timing -Wno-fatal -j 4 --top-module long_workload_tb -f "$out/files.f" \
      --Mdir "$out/obj" >"$out/build.log" 2>&1; then
    echo "build failed, see $out/build.log"
    return 1
  fi
  built=$(date +%s)

  # Verilator prints its own lines, each starting with "- ", after $finish.
  timeout "$run_seconds" "$out/obj/Vlong_workload_tb" >"$out/run.log" 2>&1
  status=$?
  ran=$(date +%s)
  echo "build $((built - start)) s, run $((ran - built)) s, exit status $status"
  if [ "$status" -eq 124 ]; then
    echo "run timed out after $run_seconds s, see $out/run.log"
    return 1
  fi
  grep -e '^SUMMARY' -e '^INFO' "$out/run.log"
  grep -m 12 -e 'FAIL cycle' -e '%Error' "$out/run.log"
  verdict=$(grep -v '^- ' "$out/run.log" | tail -n 1)
  echo "$verdict"
  if ! grep -q '^SUMMARY ' "$out/run.log"; then
    echo "no summary line, see $out/run.log"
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

case "${1:-}" in
  "")
    if ! build_and_run rtl "$work/rtl"; then
      echo "long workload FAIL: no verdict"
      exit 1
    fi
    if [ "$status" -eq 0 ] && [ "$verdict" = "LONG WORKLOAD PASS" ] \
        && ! grep -q -e 'FAIL' -e '%Error' "$work/rtl/run.log"; then
      echo "long workload pass"
      exit 0
    fi
    echo "long workload FAIL"
    exit 1
    ;;
  --bad)
    ;;
  *)
    echo "usage: tests/long_workload/run.sh [--bad]"
    exit 2
    ;;
esac

# The bad copy must run to its verdict and fail it with both messages: the
# drift from the second group on, and the stall once the slip passes the
# value macro's margin.
out=$work/bad
rm -rf "$out/src"
mkdir -p "$out/src"
cp -r rtl "$out/src/rtl"
if ! patch -s -d "$out/src" -p1 < "$patch_file"; then
  echo "$patch_file could not be applied"
  exit 1
fi
if ! build_and_run "$out/src/rtl" "$out"; then
  echo "long workload --bad FAIL: the bad copy gave no verdict"
  exit 1
fi
missed=0
if [ "$verdict" = "LONG WORKLOAD PASS" ]; then
  echo "the bad copy PASSED"
  missed=1
fi
for message in "flush drift" "ingest stall"; do
  count=$(grep -c "CHECK FAIL cycle [0-9]*: $message" "$out/run.log")
  if [ "$count" -gt 0 ]; then
    echo "the bad copy fails with \"$message\" ($count messages shown)"
  else
    echo "the bad copy shows no \"$message\""
    missed=1
  fi
done
if [ "$missed" -eq 0 ]; then
  echo "long workload --bad pass: the bad copy fails as it should"
  exit 0
fi
echo "long workload --bad FAIL"
exit 1
