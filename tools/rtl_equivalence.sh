#!/usr/bin/env bash
# Equivalence of two RTL copies of one block, for the mutant proofs
set -uo pipefail

usage="usage: tools/rtl_equivalence.sh OUT TOP GOLDEN_DIR CANDIDATE_DIR FILE ..."
if [[ $# -lt 5 ]]; then
  echo "$usage" >&2
  exit 2
fi
for variable in CELL_LIBS MACRO_LIBS DONT_USE; do
  if [[ -z ${!variable:-} ]]; then
    echo "$variable is not set; run the proofs through make mutant-proofs" >&2
    exit 2
  fi
done
root=$(cd "$(dirname "$0")/.." && pwd)
threads=${THREADS:-4}
budget=${PROOF_BUDGET:-600}

# The checker refuses paths through a link and inputs beside its job.
mkdir -p "$1" || exit 2
out=$(realpath "$1")
top=$2
golden_dir=$3
candidate_dir=$4
shift 4
rm -rf "$out/in"
mkdir -p "$out/in"

libraries=()
for lib in $CELL_LIBS $MACRO_LIBS; do
  libraries+=(--lib "$lib")
done
set -f
dont_use=()
for pattern in $DONT_USE; do
  dont_use+=(--dont-use "$pattern")
done
set +f
golden_files=()
candidate_files=()
for file in "$@"; do
  golden_files+=("$golden_dir/$file")
  candidate_files+=("$candidate_dir/$file")
done

# references of both copies
gatesyn ref --top "$top" "${libraries[@]}" -o "$out/in/golden.v" \
  --findings "$out/in/golden_findings.txt" "${golden_files[@]}" > "$out/golden_reference.log" 2>&1 \
  || { echo "reference of the golden copy failed: $out/golden_reference.log"; exit 2; }
gatesyn ref --top "$top" "${libraries[@]}" -o "$out/in/candidate.v" \
  --findings "$out/in/candidate_findings.txt" "${candidate_files[@]}" > "$out/candidate_reference.log" 2>&1 \
  || { echo "reference of the candidate copy failed: $out/candidate_reference.log"; exit 2; }

# netlist of the candidate
gatesyn --top "$top" "${libraries[@]}" "${dont_use[@]}" --same-polarity --provable --threads "$threads" \
  --stages "$out/in/stages" -o "$out/in/netlist.v" "${candidate_files[@]}" > "$out/synthesis.log" 2>&1 \
  || { echo "synthesis of the candidate failed: $out/synthesis.log"; exit 2; }

liberty=$(printf "'%s', " $CELL_LIBS $MACRO_LIBS)
liberty=${liberty%, }
# job NAME GOLDEN CANDIDATE: 0 equivalent, 1 not, 2 no answer or refused
job() {
  sed -e "s|@NAME@|$1|g" -e "s|@GOLDEN@|$2|g" -e "s|@CANDIDATE@|$3|g" -e "s|@TOP@|$top|g" \
    -e "s|@THREADS@|$threads|g" -e "s|@BUDGET@|$budget|g" -e "s|@LIBERTY@|$liberty|" \
    "$root/tools/eqcheck_rtl.yaml.in" > "$out/$1.yaml"
  local start=$SECONDS
  (cd "$out" && eqcheck --config "$1.yaml" > "$1.log" 2>&1)
  local status=$?
  local verdict
  verdict=$(grep -o 'Verdict: [A-Z-]* (exit [0-9]*)' "$out/$1.log" | tail -n 1)
  echo "$1: ${verdict:-no verdict, status $status} after $((SECONDS - start)) s, $out/$1.log"
  case $status in
    0) return 0 ;;
    1) return 1 ;;
    *) return 2 ;;
  esac
}

# The netlist stands for the candidate copy only once it is proved equal to
# that copy's own RTL.
job netlist candidate netlist
status=$?
if [[ $status -ne 0 ]]; then
  echo "the candidate's netlist is not proved equal to its RTL, so the comparison says nothing"
  exit 2
fi
job comparison golden netlist
