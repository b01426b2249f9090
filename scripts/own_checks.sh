#!/usr/bin/env bash
# The project's own checks on the routed block, each in turn; every one runs,
# its CHECK line is kept in build/checks/summary.txt, and the last line counts
# them. A check that cannot run fails.
cd "$(dirname "$0")/.." || exit 2

# A run on another build names its folder, sources, chain table and
# sign-off configuration.
BUILD=${BUILD:-build/kvq}
OUT=${CHECKS:-build/checks}
SOURCES=${SOURCES:-.}
CHAIN_REPORT=${CHAIN_REPORT:-$BUILD/cts/chains.txt}
# The checks run at the grade that the flow closes, 1.1 GHz: its constraints
# and configuration.
CONFIG=${SIGNOFF_CONFIG:-signoff/kvq-1100.toml}
SDC=${FUNC_SDC:-constraints/kvq-1100_func.sdc}
NETLIST=$BUILD/views/kvq.v
SPEF=$BUILD/views/kvq.spef
DEF=$BUILD/final/kvq.def
RTL=("$SOURCES"/rtl/*.sv)
BENCH=("$SOURCES"/rtl/kvq_pkg.sv "$SOURCES"/tb/kvq_tb_pkg.sv)
for file in "$SOURCES"/tb/*.sv; do
  [ "$file" = "$SOURCES/tb/kvq_tb_pkg.sv" ] || BENCH+=("$file")
done

mkdir -p "$OUT"
summary=$OUT/summary.txt
: > "$summary"
passed=0
failed=0

# A derivative's design file (DESIGN_JSON) gives its defines to the checks that
# compile the RTL or the bench, with the lane count that the compile must print.
# A define that no source reads stops the run, because it would change nothing.
RTL_DEFINES=()
BENCH_DEFINES=()
XCHECK_LENGTH=()
POWER_WINDOW=()
if [ -n "${DESIGN_JSON:-}" ]; then
  if ! settings=$(python3 scripts/design_defines.py "$DESIGN_JSON" --sources "$SOURCES" 2>&1); then
    echo "CHECK design_defines FAIL $settings" | tee -a "$summary"
    echo "0 passed, 1 failed" | tee -a "$summary"
    exit 1
  fi
  while read -r kind value; do
    case $kind in
      rtl) RTL_DEFINES+=(--define "$value") ;;
      bench) BENCH_DEFINES+=(--define "$value") ;;
      lanes)
        RTL_DEFINES+=(--lanes "$value")
        BENCH_DEFINES+=(--lanes "$value")
        # Fewer lanes flush more slowly: at 4 lanes 3,000 cycles end before the
        # first page beat, so the run is lengthened to reach as many pages.
        XCHECK_LENGTH=(--run-cycles $((3000 * 8 / value)))
        # Below 8 lanes the workload's first groups fill faster than the
        # flush, so full load is taken over the groups at the sustained rate.
        if [ "$value" -lt 8 ]; then
          POWER_WINDOW=(--full-window sustained)
        fi
        ;;
    esac
  done <<< "$settings"
  echo "defines from $DESIGN_JSON: RTL ${RTL_DEFINES[*]}, bench ${BENCH_DEFINES[*]}${POWER_WINDOW[*]:+, power ${POWER_WINDOW[*]}}"
fi

check() {
  local name=$1
  shift
  echo "== $name"
  if "$@" > "$OUT/$name.log" 2>&1; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
  if ! grep '^CHECK ' "$OUT/$name.log" | tee -a "$summary"; then
    echo "CHECK $name FAIL no-verdict (see $OUT/$name.log)" | tee -a "$summary"
  fi
}

check xcheck-rtl scripts/xcheck --rtl "${RTL[@]}" "${RTL_DEFINES[@]}" "${XCHECK_LENGTH[@]}" --work "$OUT/xcheck_rtl"
check xcheck-netlist scripts/xcheck --netlist "$NETLIST" "${XCHECK_LENGTH[@]}" --work "$OUT/xcheck_netlist"
check scan-shift scripts/scan_shift "$NETLIST" --top kvq --chain-report "$CHAIN_REPORT" --def "$DEF" --work "$OUT/scan_shift"

# the scan shift on a copy with one chain cut must fail
echo "== scan-shift-cut"
if scripts/scan_shift "$NETLIST" --top kvq --test-mode --work "$OUT/scan_shift_cut" > "$OUT/scan-shift-cut.log" 2>&1; then
  failed=$((failed + 1))
  echo "CHECK scan_shift_cut FAIL the shift passed a netlist with a cut chain" | tee -a "$summary"
elif grep -q '^CHECK scan_shift FAIL' "$OUT/scan-shift-cut.log" \
    && grep -q '^test mode: scan input of .* tied low' "$OUT/scan-shift-cut.log"; then
  passed=$((passed + 1))
  echo "CHECK scan_shift_cut PASS the shift failed on a cut chain, as it should" | tee -a "$summary"
else
  failed=$((failed + 1))
  echo "CHECK scan_shift_cut FAIL no chain was cut, or no verdict (see $OUT/scan-shift-cut.log)" | tee -a "$summary"
fi
check power scripts/power --netlist "$NETLIST" --spef "$SPEF" --sdc "$SDC" --config "$CONFIG" --simulate --bench-files "${BENCH[@]}" "${BENCH_DEFINES[@]}" "${POWER_WINDOW[@]}" --work "$OUT/power"
check gating-share scripts/gating_share "$NETLIST" --top kvq
check vt-share scripts/vt_share "$DEF"
check utilization scripts/utilization "$DEF"
check skew scripts/skew --def "$DEF" --spef "$SPEF" --sdc "$SDC" --work "$OUT/skew"
check views scripts/views_check --views "$BUILD/views" --config "$CONFIG" --sdc "$SDC" --work "$OUT/views"

echo "$passed passed, $failed failed" | tee -a "$summary"
[ "$failed" -eq 0 ]
