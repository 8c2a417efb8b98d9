#!/usr/bin/env bash
# Trigger table, segment readers and decimator testbench
#   tb/unit/amf_seg.sh [BUILD_DIR] [SEED...]
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${1:-$root/build/unit/amf_seg}
shift || true
seeds=${*:-$(seq 1 8)}

if ! command -v verilator >/dev/null; then
  echo "FAIL: verilator is not installed"
  exit 1
fi

# Build
echo "building in $build"
mkdir -p "$build"
cd "$root"
verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --timescale 1ns/1ps -f tb/unit/amf_seg.f --top-module amf_seg_tb \
  -Mdir "$build" -o amf_seg_tb > "$build/build.log" 2>&1 || {
  tail -n 20 "$build/build.log"
  echo "FAIL: the bench does not build"
  exit 1
}

# Run each seed; a run passes only when its last line is BENCH PASS
failures=0
for seed in $seeds; do
  log="$build/seed_$seed.log"
  "$build/amf_seg_tb" "+seed=$seed" > "$log" 2>&1 || true
  if [ "$(grep -v '^- ' "$log" | tail -n 1)" = "BENCH PASS" ]; then
    echo "seed $seed: pass ($(grep 'checks,' "$log"))"
  else
    echo "seed $seed: FAIL"
    grep -E "BENCH FAIL|Assertion|Error" "$log" | head -n 5
    failures=$((failures + 1))
  fi
done

if [ "$failures" -ne 0 ]; then
  echo "table, reader and decimator bench: $failures of $(echo $seeds | wc -w) seeds failed"
  exit 1
fi
echo "table, reader and decimator bench: all seeds pass"
