#!/bin/sh
# Proofs behind the surviving mutants. With --bad, each proof runs on its bad
# input from tests/cases/mutant_proofs_bad and must fail there.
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

# gold: the frozen RTL, or its bad copy; mutant: the mutated or masked copy
prepare() {
  name=$1
  change=$2
  gold=$root/rtl
  mutant=""
  side=""
  if [ "$bad" -eq 1 ]; then
    side=$(python3 -c "import json, sys; print(json.load(open(sys.argv[1]))[sys.argv[2]]['side'])" "$table" "$name") \
      || return 1
  fi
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
  sed -e "s#@ROOT@#$root#g" -e "s#@GOLD@#$gold#g" -e "s#@MUTANT@#$mutant#g" -e "s#@MASKED@#$mutant#g" "$1" > "$2"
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

# equivalence runs: name, copy compared with gold
for entry in window_equiv:92 flush_mask:92-mask; do
  name=${entry%%:*}
  change=${entry#*:}
  if ! prepare "$name" "$change"; then
    report 2 "$name" "inputs could not be prepared"
    continue
  fi
  fill "tests/mutants/$name.ys" "$out/$name.ys"
  (cd "$out" && timeout "$limit" yosys -q -l "$name.log" -s "$name.ys" > /dev/null 2>&1)
  status=$?
  if [ "$status" -ne 0 ] && grep -q 'unproven \$equiv' "$out/$name.log"; then
    report 1 "$name" "$out/$name.log"
  elif [ "$status" -ne 0 ]; then
    report 2 "$name" "did not finish: $out/$name.log"
  else
    report 0 "$name" "$out/$name.log"
  fi
done

echo "$failed failed"
[ "$failed" -eq 0 ]
