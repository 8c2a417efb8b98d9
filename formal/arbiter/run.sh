#!/usr/bin/env bash
# Arbiter proofs, cone reports and mutations
#   formal/arbiter/run.sh [WORK_DIR]
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
work=$(mkdir -p "${1:-$root/build/formal/arbiter}" && cd "${1:-$root/build/formal/arbiter}" && pwd)
properties="one_grant no_stale_grant drain_above same_cycle"
failures=0

# Signals that each property's cone must hold
declare -A expected=(
  [one_grant]="dut.spent dut.drain_last drain_req req_valid req_wait_drain fill"
  [no_stale_grant]="dut.spent dut.drain_last req_valid req_overwrite"
  [drain_above]="fill watermark req_valid"
  [same_cycle]="dut.spent drain_req req_valid"
)

for tool in sby yosys patch; do
  if ! command -v "$tool" >/dev/null; then
    echo "FAIL: $tool is not installed"
    exit 1
  fi
done

# Copy the design and the properties into a folder
stage() {
  rm -rf "$1"
  mkdir -p "$1"
  cp "$root/rtl/amf_arbiter.sv" "$here/arbiter_check.sv" "$here/arbiter.sby" "$1/"
}

# Prove one property in a folder; prints PASS, FAIL or ERROR
prove() {
  (cd "$1" && sby -f arbiter.sby "$2" > "$2.log" 2>&1) || true
  if grep -q "DONE (PASS" "$1/$2.log"; then
    echo PASS
  elif grep -q "DONE (FAIL" "$1/$2.log"; then
    echo FAIL
  else
    echo ERROR
  fi
}

define_of() {
  echo "$1" | tr '[:lower:]' '[:upper:]'
}

# Proofs
stage "$work/design"
for property in $properties; do
  result=$(prove "$work/design" "$property")
  echo "proof $property: $result"
  if [ "$result" != PASS ]; then
    failures=$((failures + 1))
  fi
done

# Cone reports: flops and inputs that reach each assertion
for property in $properties; do
  report="$work/cone_$property.txt"
  (cd "$work/design" && yosys -q -p "
    read_slang -D $(define_of "$property") amf_arbiter.sv arbiter_check.sv --top arbiter_check
    prep -top arbiter_check
    flatten
    opt_clean
    select -set cone t:\$check %ci*
    tee -q -o cone_flops.txt select -list @cone t:*dff %i
    tee -q -o cone_inputs.txt select -list @cone i:* %i
  " > "cone_$property.log" 2>&1) || { echo "cone $property: ERROR"; failures=$((failures + 1)); continue; }
  flops=$(sed -e 's#^arbiter_check/##' -e 's#^\$driver\$##' "$work/design/cone_flops.txt" | sort | tr '\n' ' ')
  inputs=$(sed -e 's#^arbiter_check/##' "$work/design/cone_inputs.txt" | sort | tr '\n' ' ')
  printf 'property %s\nflops %s\ninputs %s\n' "$property" "$flops" "$inputs" > "$report"
  echo "cone $property: flops: $flops"
  echo "cone $property: inputs: $inputs"
  for signal in ${expected[$property]}; do
    if ! grep -qw -- "$signal" <(echo "$flops $inputs"); then
      echo "cone $property: FAIL, $signal is not in the cone"
      failures=$((failures + 1))
    fi
  done
done

# Mutations: each must make its property fail
for property in $properties; do
  folder="$work/mutation_$property"
  stage "$folder"
  if ! patch -s --forward --reject-file=- "$folder/amf_arbiter.sv" < "$here/mutations/$property.patch" > /dev/null; then
    echo "mutation $property: ERROR, the patch does not apply"
    failures=$((failures + 1))
    continue
  fi
  result=$(prove "$folder" "$property")
  step=$(grep -o "failed assertion.*step [0-9]*" "$folder/$property.log" | grep -o "step [0-9]*" | head -n 1 || true)
  if [ "$result" = FAIL ]; then
    echo "mutation $property: caught, fails at $step ($(head -n 1 "$here/mutations/$property.patch"))"
  else
    echo "mutation $property: not caught, proof $result"
    failures=$((failures + 1))
  fi
done

if [ "$failures" -ne 0 ]; then
  echo "arbiter formal: $failures failures"
  exit 1
fi
echo "arbiter formal: all proofs pass, every mutation caught"
