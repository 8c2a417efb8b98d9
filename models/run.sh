#!/usr/bin/env bash
# Ordering model checks
set -uo pipefail

models=$(cd "$(dirname "$0")" && pwd)
build=$models/../build/model
threads=2
limit=300

# Check the tools
for tool in rumur cc timeout; do
  if ! command -v "$tool" >/dev/null; then
    echo "run.sh: $tool not found (install the rumur package)" >&2
    exit 2
  fi
done
mkdir -p "$build" || exit 2

failures=0

# Build one verifier from a model file and run it. Sets status and log.
verify() {
  local name=$1 source=$2
  log=$build/$name.log
  if ! rumur --quiet --threads "$threads" --deadlock-detection stuck \
       --output "$build/$name.c" "$source"; then
    echo "  $name: rumur failed"
    status=build
    return
  fi
  if ! cc -O2 -mcx16 -pthread -o "$build/$name" "$build/$name.c"; then
    echo "  $name: compile failed"
    status=build
    return
  fi
  local start=$SECONDS
  timeout "$limit" "$build/$name" >"$log" 2>&1
  local code=$?
  elapsed=$((SECONDS - start))
  if [ "$code" -eq 124 ]; then
    status=timeout
  elif [ "$code" -eq 0 ] && grep -q "No error found" "$log"; then
    status=pass
  else
    status=fail
  fi
}

# Print the size of the explored state space
explored() {
  grep -E "^[[:space:]]*[0-9]+ states," "$log" | tail -1 | sed 's/^[[:space:]]*//'
}

# Check each model as written
for model in ddr_order arbiter_pipeline; do
  echo "model $model"
  verify "$model" "$models/$model.m"
  echo "  $status in ${elapsed:-0} s: $(explored)"
  if [ "$status" != pass ]; then
    grep -A2 "error trace for\|violated" "$log" | head -3
    failures=$((failures + 1))
  fi
done

# Check that each rule, taken out, gives its counterexample
while read -r model rule message; do
  [ -z "$model" ] && continue
  name=${model}_no_${rule,,}
  echo "mutant $name"
  if ! grep -q "^  $rule : true;" "$models/$model.m"; then
    echo "  $rule is not a switch in $model.m"
    failures=$((failures + 1))
    continue
  fi
  sed "s/^  $rule : true;/  $rule : false;/" "$models/$model.m" >"$build/$name.m"
  verify "$name" "$build/$name.m"
  if [ "$status" = fail ] && grep -q "$message" "$log"; then
    echo "  fails as expected: $message"
  else
    echo "  expected \"$message\", got $status"
    failures=$((failures + 1))
  fi
done <<'LIST'
ddr_order HOLD_AW_ON_READ R data is not the row requested
ddr_order CLEAR_ON_DRAIN_GRANT R data is not the row requested
ddr_order READ_ONLY_ACKED read of a row not yet acknowledged
ddr_order CUT_ON_OVERWRITE R data is not the row requested
ddr_order FLUSH_ON_TIMEOUT deadlock
arbiter_pipeline CLEAR_WINNER AR granted for rows already requested
arbiter_pipeline CLEAR_LOADED_REQUEST AR granted for a slot already overwritten
arbiter_pipeline CLEAR_DRAIN_ON_READ AW granted over an outstanding read
LIST

if [ "$failures" -ne 0 ]; then
  echo "FAIL: $failures model checks"
  exit 1
fi
echo "PASS: all model checks"
