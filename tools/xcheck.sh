#!/usr/bin/env bash
# The simulator's command line for the check scripts (unknown values, scan shift, activity traces)
set -euo pipefail

usage="usage: tools/xcheck.sh [--gate] [--trace FILE] [--seed N] [--define NAME=VALUE ...] FILELIST TOP [+PLUSARG ...]"
gate=0
trace=""
seed=1
defines=()
while [[ $# -gt 0 && $1 == --* ]]; do
  case $1 in
    --gate) gate=1; shift ;;
    --trace) trace=$2; shift 2 ;;
    --seed) seed=$2; shift 2 ;;
    --define) defines+=(-D "$2"); shift 2 ;;
    *) echo "$usage" >&2; exit 2 ;;
  esac
done
if [[ $# -lt 2 ]]; then
  echo "$usage" >&2
  exit 2
fi
filelist=$1
top=$2
shift 2

options=("${defines[@]}" -f "$filelist" --top "$top" --seed "$seed" --threads 4 --build-threads 4)

# Netlists run on the kit's cell models without their timing blocks.
if [[ $gate == 1 ]]; then
  options+=(-nospecify)
fi
if [[ -n $trace ]]; then
  options+=(-vcd "$trace")
fi

exec poppy sim "${options[@]}" "$@"
