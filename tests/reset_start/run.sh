#!/bin/sh
# One-cycle reset from random power-up states
#   run.sh [--lanes N]        on rtl/, passes only when every seed passes
#   run.sh [--lanes N] --bad  on copies of rtl/ with unit gates closed at the
#                             reset edge, passes only when each copy fails
#                             with its messages
cd "$(dirname "$0")/../.." || exit 1

bench=tests/reset_start
cases=tests/cases/reset_start_bad
seeds=256
jobs=4
run_seconds=60

. tests/bench_common.sh
bench_options "$@"
work=build/reset_start/lanes$lanes

# Build the bench on the RTL in $1 into $2. Every flop, macro word and gate
# latch without an initial value starts at random, from the seed of the run.
build() {
  out=$2
  bench_file_list "$1" "$out" kvq_flush.sv "$bench/reset_start_tb.sv" || return 1
  start=$(date +%s)
  bench_verilate "$out" reset_start_tb --x-initial unique || return 1
  echo "lanes $lanes: $out built in $(($(date +%s) - start)) s"
}

# Run every seed of the bench in $1 into $1/$2/SEED.log, with the extra
# arguments that follow, and sort the seeds into $1/$2/pass, fail and broken.
# A seed fails on a verdict of FAIL or an assertion; one that ends in neither
# a verdict nor an assertion, times out or crashes is broken.
run_seeds() {
  out=$1
  name=$2
  shift 2
  logs=$out/$name
  rm -rf "$logs"
  mkdir -p "$logs"
  start=$(date +%s)
  seq 1 "$seeds" | xargs -P "$jobs" -I '{}' sh -c \
    'seed=$1 limit=$2 binary=$3 logs=$4; shift 4
     timeout "$limit" "$binary" +verilator+rand+reset+2 +verilator+seed+$seed "$@" > "$logs/$seed.log" 2>&1
     echo $? > "$logs/$seed.status"' \
    sh '{}' "$run_seconds" "$out/obj/Vreset_start_tb" "$logs" "$@"
  : > "$logs/pass"
  : > "$logs/fail"
  : > "$logs/broken"
  seed=1
  while [ "$seed" -le "$seeds" ]; do
    log=$logs/$seed.log
    verdict=$(grep -v '^- ' "$log" | grep -e '^RESET START ' | tail -n 1)
    if [ "$verdict" = "RESET START PASS" ] && [ "$(cat "$logs/$seed.status")" -eq 0 ] \
        && ! grep -q -e 'BENCH FAIL' -e '%Error' "$log"; then
      echo "$seed" >> "$logs/pass"
    elif [ -n "$verdict" ] && [ "$verdict" != "RESET START PASS" ]; then
      echo "$seed $(grep -m 1 'BENCH FAIL' "$log")" >> "$logs/fail"
    elif grep -q '%Error: .*Assertion failed' "$log"; then
      echo "$seed $(grep -m 1 '%Error: .*Assertion failed' "$log")" >> "$logs/fail"
    else
      echo "$seed exit status $(cat "$logs/$seed.status"), $(grep -v '^- ' "$log" | tail -n 1)" >> "$logs/broken"
    fi
    seed=$((seed + 1))
  done
  echo "lanes $lanes, $name: $(wc -l < "$logs/pass") of $seeds seeds pass, $(wc -l < "$logs/fail") fail," \
    "$(wc -l < "$logs/broken") broken, in $(($(date +%s) - start)) s"
  head -n 5 "$logs/fail" "$logs/broken" | grep -v -e '^==>' -e '^$' | cut -c 1-160
}

if [ "$bad" -eq 0 ]; then
  if ! build rtl "$work/rtl"; then
    echo "reset start at $lanes lanes FAIL: no build"
    exit 1
  fi
  run_seeds "$work/rtl" seeds
  if [ "$(wc -l < "$work/rtl/seeds/pass")" -eq "$seeds" ]; then
    echo "reset start at $lanes lanes pass"
    exit 0
  fi
  echo "reset start at $lanes lanes FAIL"
  exit 1
fi

# Each bad copy must fail on some seeds with each of its messages and break
# on none. The copy with the three gates closed runs twice: with the RTL's
# assertions, which the lanes' stale valids trip, and without them, so that
# the bench's own page check is seen to fail too.
missed=0

# check_messages LOGS PATTERN...
check_messages() {
  logs=$1
  shift
  if [ -s "$logs/broken" ]; then
    echo "$(wc -l < "$logs/broken") seeds of the bad copy broke"
    missed=1
  fi
  for message in "$@"; do
    count=$(grep -l -e "$message" "$logs"/*.log | wc -l)
    if [ "$count" -gt 0 ]; then
      echo "the bad copy fails with \"$message\" on $count seeds"
    else
      echo "the bad copy shows no \"$message\""
      missed=1
    fi
  done
}

for input in unit_gates_closed_at_reset divider_gate_closed_at_reset; do
  out=$work/$input
  rm -rf "$out/src"
  mkdir -p "$out/src"
  cp -r rtl "$out/src/rtl"
  if ! patch -s -d "$out/src" -p1 < "$cases/$input.patch"; then
    echo "$cases/$input.patch could not be applied"
    exit 1
  fi
  if ! build "$out/src/rtl" "$out"; then
    echo "reset start at $lanes lanes --bad FAIL: $input not built"
    exit 1
  fi
  case "$input" in
    unit_gates_closed_at_reset)
      run_seeds "$out" seeds
      check_messages "$out/seeds" 'Assertion failed in reset_start_tb\.dut\.u_flush\.g_lane'
      run_seeds "$out" seeds_without_assertions +verilator+noassert
      check_messages "$out/seeds_without_assertions" 'BENCH FAIL cycle [0-9]*: page [0-9]* byte [0-9]* is'
      ;;
    divider_gate_closed_at_reset)
      run_seeds "$out" seeds
      check_messages "$out/seeds" 'BENCH FAIL cycle [0-9]*: [0-9]* of 3 completion records after'
      ;;
  esac
done

if [ "$missed" -eq 0 ]; then
  echo "reset start at $lanes lanes --bad pass: both bad copies fail as they should"
  exit 0
fi
echo "reset start at $lanes lanes --bad FAIL"
exit 1
