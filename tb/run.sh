#!/bin/sh
# Build the bench with Verilator and run every test from the project root
cd "$(dirname "$0")/.." || exit 1

# With an argument, the RTL is built with that many lanes (4 or 8, as the
# package allows) from a copy of rtl/ whose package sets LANES.
lanes=${1:-}
out=build/bench/verilator
files=tb/files.f
tests="workload attn_only idle rst_core rst_cfg freelist noc framing special attn_every free_low"

if [ -n "$lanes" ]; then
  out=build/bench/lanes$lanes
  rm -rf "$out/rtl"
  mkdir -p "$out/rtl"
  cp rtl/*.sv "$out/rtl/"
  sed -i "s/localparam int LANES = [0-9]*;/localparam int LANES = $lanes;/" "$out/rtl/kvq_pkg.sv"
  if ! grep -q "localparam int LANES = $lanes;" "$out/rtl/kvq_pkg.sv"; then
    echo "could not set LANES to $lanes in the package"
    exit 1
  fi
  sed "s#^rtl/#$out/rtl/#" tb/files.f > "$out/files.f"
  files=$out/files.f
fi

mkdir -p "$out"
if ! verilator --binary --timing -Wno-fatal -j 4 --top-module kvq_tb -f "$files" --Mdir "$out" \
    >"$out/build.log" 2>&1; then
  echo "build failed, see $out/build.log"
  exit 1
fi

# Verilator prints its own lines, each starting with "- ", after $finish.
failed=0
start=$(date +%s.%N)
for test in $tests; do
  "$out/Vkvq_tb" +test="$test" +period_ns=1 >"$out/$test.log" 2>&1
  last=$(grep -v '^- ' "$out/$test.log" | tail -n 1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q -e "BENCH FAIL" -e "%Error" "$out/$test.log"; then
    echo "$test pass"
  else
    echo "$test FAIL: $(grep -m 1 -e 'BENCH FAIL' -e '%Error' "$out/$test.log")"
    failed=$((failed + 1))
  fi
  grep '^FIGURE' "$out/$test.log"
done
end=$(date +%s.%N)

echo "runs took $(echo "$end - $start" | bc) s, $failed failed"
[ "$failed" -eq 0 ]
