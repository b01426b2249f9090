#!/bin/sh
# Proofs behind the surviving mutants. With --bad, each proof runs on its bad
# input from tests/cases/mutant_proofs_bad and must fail there. The equivalence
# runs take the cell libraries from the Makefile: run make mutant-proofs.
cd "$(dirname "$0")/../.." || exit 1
root=$(pwd)
out=$root/build/mutants/proofs
bad=0
if [ "${1:-}" = "--bad" ]; then
  bad=1
  out=$root/build/mutants/proofs_bad
fi
table=$root/tests/cases/mutant_proofs_bad/changes.json
limit=600

rm -rf "$out"
mkdir -p "$out"

# which copy a bad input changes: gold or mutant
bad_side() {
  side=""
  if [ "$bad" -eq 1 ]; then
    side=$(python3 -c "import json, sys; print(json.load(open(sys.argv[1]))[sys.argv[2]]['side'])" "$table" "$1")
  fi
}

# gold: the frozen RTL, or its bad copy; mutant: the mutated copy
prepare() {
  name=$1
  change=$2
  gold=$root/rtl
  mutant=""
  bad_side "$name" || return 1
  if [ "$side" = "gold" ]; then
    python3 tests/mutants/apply.py --table "$table" "$name" "$out/inputs/$name/gold" || return 1
    gold=$out/inputs/$name/gold
  fi

  # A bad input on the mutant side stands in for the mutant.
  if [ "$side" = "mutant" ]; then
    python3 tests/mutants/apply.py --table "$table" "$name" "$out/inputs/$name/mutant" || return 1
    mutant=$out/inputs/$name/mutant
  elif [ -n "$change" ]; then
    python3 tests/mutants/apply.py --source "$gold" "$change" "$out/inputs/$name/mutant" || return 1
    mutant=$out/inputs/$name/mutant
  fi
}

fill() {
  sed -e "s#@ROOT@#$root#g" -e "s#@GOLD@#$gold#g" -e "s#@MUTANT@#$mutant#g" "$1" > "$2"
}

failed=0
# status 0 proved, 1 disproved, 2 could not run or undecided
report() {
  case $1 in
    0) verdict=proved ;;
    1) verdict="NOT PROVED, counterexample" ;;
    *) verdict="NOT PROVED, no answer" ;;
  esac
  if [ "$bad" -eq 1 ] && [ "$1" -eq 1 ]; then
    verdict="fails on the bad input, as it should"
  elif [ "$bad" -eq 1 ] || [ "$1" -ne 0 ]; then
    failed=$((failed + 1))
  fi
  echo "$2: $verdict ($3)"
}

# sby proofs: name, mutant copy needed
for entry in lane: flush_port: arbiter:90 window_reset:; do
  name=${entry%%:*}
  change=${entry#*:}
  if ! prepare "$name" "$change"; then
    report 2 "$name" "inputs could not be prepared"
    continue
  fi
  fill "tests/mutants/$name.sby" "$out/$name.sby"
  (cd "$out" && timeout "$limit" sby -f "$name.sby" > "$name.log" 2>&1)
  status=$?
  result=$(grep -o 'DONE ([A-Z]*' "$out/$name.log" | tail -n 1)
  if [ "$status" -eq 0 ] && [ "$result" = "DONE (PASS" ]; then
    report 0 "$name" "$out/$name.log"
  elif [ "$result" = "DONE (FAIL" ]; then
    report 1 "$name" "$out/$name.log"
  else
    report 2 "$name" "did not finish: $out/$name.log"
  fi
done

# Equivalence runs compare the golden copy with the mutant's, both with the
# ports of the comparison. The mutant's copy is synthesized, and its netlist is
# proved equal to its own RTL before it is compared with the golden copy.
copies() {
  name=$1
  ports=$2
  change=$3
  inputs=$out/inputs/$name
  bad_side "$name" || return 1
  gold=$root/rtl
  if [ "$side" = "gold" ]; then
    python3 tests/mutants/apply.py --table "$table" "$name" "$inputs/bad" || return 1
    gold=$inputs/bad
  fi
  python3 tests/mutants/apply.py --source "$gold" "$ports" "$inputs/golden" || return 1
  if [ "$side" = "mutant" ]; then
    python3 tests/mutants/apply.py --table "$table" "$name" "$inputs/bad" || return 1
    python3 tests/mutants/apply.py --source "$inputs/bad" "$ports" "$inputs/mutant" || return 1
  else
    python3 tests/mutants/apply.py --source "$inputs/golden" "$change" "$inputs/mutant" || return 1
  fi
}

equivalence() {
  name=$1
  top=$4
  if ! copies "$1" "$2" "$3"; then
    report 2 "$name" "inputs could not be prepared"
    return
  fi
  shift 4
  PROOF_BUDGET=$limit timeout $((3 * limit)) bash tools/rtl_equivalence.sh \
    "$out/$name" "$top" "$inputs/golden" "$inputs/mutant" "$@" > "$out/$name.log" 2>&1
  case $? in
    0) report 0 "$name" "$out/$name.log" ;;
    1) report 1 "$name" "$out/$name.log" ;;
    *) report 2 "$name" "did not finish: $out/$name.log" ;;
  esac
}

# kvq_window with mutant 92, cl_v_drained masked in the cycle after a reset cycle
window_files="kvq_pkg.sv kvq_window.sv kvq_write_queue.sv kvq_attn_port.sv kvq_flush_port.sv
  kvq_window_arbiter.sv kvq_sram_256x256.sv kvq_clock_gate.sv"
equivalence window_equiv 92-window-ports 92 kvq_window $window_files

# kvq_flush with cl_v_drained free while cl_valid is low
flush_files="kvq_pkg.sv kvq_flush.sv kvq_lane.sv kvq_sub_align.sv kvq_sub_round.sv kvq_clock_gate.sv
  kvq_gated_register.sv"
equivalence flush_mask 92-flush-ports 92-mask kvq_flush $flush_files

echo "$failed failed"
[ "$failed" -eq 0 ]
