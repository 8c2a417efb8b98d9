#!/usr/bin/env bash
# Drain, port and arbiter testbench
#   tb/unit/drain_port.sh [BUILD_DIR] [SEED...]
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${1:-$root/build/unit/drain_port}
shift || true
seeds=${*:-$(seq 1 16)}

if ! command -v verilator >/dev/null; then
  echo "FAIL: verilator is not installed"
  exit 1
fi

# Build
echo "building in $build"
mkdir -p "$build"
cd "$root"
verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style \
  -f tb/unit/drain_port.f --top-module drain_port_tb \
  -Mdir "$build" -o drain_port_tb > "$build/build.log" 2>&1 || {
  tail -n 20 "$build/build.log"
  echo "FAIL: the bench does not build"
  exit 1
}

# Run each seed; a run passes only when its last line is BENCH PASS
failures=0
for seed in $seeds; do
  log="$build/seed_$seed.log"
  "$build/drain_port_tb" "+verilator+seed+$seed" > "$log" 2>&1 || true
  if [ "$(grep -v '^- ' "$log" | tail -n 1)" = "BENCH PASS" ]; then
    echo "seed $seed: pass ($(grep '^totals' "$log"))"
  else
    echo "seed $seed: FAIL"
    grep -E "BENCH FAIL|Assertion|Error" "$log" | head -n 5
    failures=$((failures + 1))
  fi
done

if [ "$failures" -ne 0 ]; then
  echo "drain, port and arbiter bench: $failures of $(echo $seeds | wc -w) seeds failed"
  exit 1
fi
echo "drain, port and arbiter bench: all seeds pass"
