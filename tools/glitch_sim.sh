#!/usr/bin/env bash
# The simulator's command line for the glitch estimate (scripts/glitch_power)
set -euo pipefail

usage="usage: tools/glitch_sim.sh [--sdf FILE --sdf-scope SCOPE] [--activity FILE --activity-scope SCOPE --from PS --to PS] [--threads N] FILELIST TOP [+PLUSARG ...]"
sdf=""
sdf_scope=""
activity=""
activity_scope=""
from=""
to=""
threads=1
while [[ $# -gt 0 && $1 == --* ]]; do
  case $1 in
    --sdf) sdf=$2; shift 2 ;;
    --sdf-scope) sdf_scope=$2; shift 2 ;;
    --activity) activity=$2; shift 2 ;;
    --activity-scope) activity_scope=$2; shift 2 ;;
    --from) from=$2; shift 2 ;;
    --to) to=$2; shift 2 ;;
    --threads) threads=$2; shift 2 ;;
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

options=(-f "$filelist" --top "$top" --seed 1 --threads "$threads" --build-threads "$threads")

# Without SDF the cells' path delays are off, which gives the zero-delay run.
if [[ -n $sdf ]]; then
  if [[ ! -f $sdf || -z $sdf_scope ]]; then
    echo "no SDF file $sdf or no scope for it" >&2
    exit 2
  fi
  options+=(-sdf "max:$sdf_scope=$sdf" +notimingchecks)
else
  options+=(-nospecify)
fi
if [[ -n $activity ]]; then
  if [[ -z $activity_scope || -z $from || -z $to ]]; then
    echo "$usage" >&2
    exit 2
  fi
  options+=(--activity "$activity" --activity-scope "$activity_scope" --activity-from "$from" -timeout "$to")
fi

exec poppy sim "${options[@]}" "$@"
