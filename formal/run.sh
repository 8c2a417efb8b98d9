#!/usr/bin/env bash
# Lane writer proofs, cone reports and mutation runs
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
here=$root/formal/lane_writer
out=${FORMAL_BUILD:-$root/build/formal/lane_writer}
failures=0

# Register that each mutation changes, which must lie in its property's cone
declare -A touched=(
  [latency_take_without_valid]=u_lane.mem_write_en
  [marks_swapped]=u_lane.mem_write_data
  [marks_gate_closed]=u_lane.mem_write_data
  [complete_stale_decision]=u_lane.decided
  [aligned_slot_on_take]=u_lane.write_slot
)

for tool in sby yosys patch; do
  if ! command -v "$tool" > /dev/null; then
    echo "run.sh: $tool is not on PATH" >&2
    exit 2
  fi
done

rm -rf "$out"
mkdir -p "$out"

# Report the result line of one run
verdict() {
  grep -o 'DONE ([A-Z]*' "$1/logfile.txt" 2> /dev/null | sed 's/DONE (//'
}

# Run the properties named on the command line, or all of them
properties=("$@")
if [ "${#properties[@]}" -eq 0 ]; then
  properties=(latency marks complete aligned)
fi

for property in "${properties[@]}"; do
  echo "== $property"

  # Prove the property on the design as it is
  start=$SECONDS
  (cd "$here" && sby -f lane_writer.sby -d "$out/${property}_proof" "${property}_proof" > /dev/null 2>&1)
  result=$(verdict "$out/${property}_proof")
  echo "proof: ${result:-ERROR} in $((SECONDS - start)) s"
  if [ "$result" != "PASS" ]; then
    failures=$((failures + 1))
  fi

  # List the design registers in the property's cone
  cone=$out/${property}_cone.txt
  (cd "$here" && yosys -q -p "script cone.ys; tee -q -o $cone.raw select -list acq_formal/a_$property %ci* t:*ff* %i %co:+[Q] w:* %i" > /dev/null 2>&1)
  grep -E 'u_lane\.|u_ctrl\.' "$cone.raw" 2> /dev/null | sed 's|^acq_formal/||' | sort > "$cone"
  lanes=$(grep -c 'u_lane\.' "$cone")
  control=$(grep -c 'u_ctrl\.' "$cone")
  kinds=$(sed -E 's/^g_lane\[[0-7]\]\.//' "$cone" | sort -u | tr '\n' ' ')
  echo "cone: $lanes lane registers and $control control registers: $kinds"
  if [ "$lanes" -eq 0 ]; then
    echo "cone: no lane register feeds the property"
    failures=$((failures + 1))
  fi

  # Each mutation inside the cone must make the property fail
  for patch in "$here"/mutations/"$property"_*.patch; do
    name=$(basename "$patch" .patch)
    register=${touched[$name]:-}
    if [ -z "$register" ] || ! grep -q "\.$register\$" "$cone"; then
      echo "mutation $name: changes ${register:-an unlisted register}, which is not in the cone"
      failures=$((failures + 1))
      continue
    fi
    tree=$out/mutants/$name/tree
    mkdir -p "$tree/formal" "$tree/tb"
    cp -r "$root/rtl" "$tree/rtl"
    cp -r "$root/tb/models" "$tree/tb/models"
    cp -r "$here" "$tree/formal/lane_writer"
    if ! patch -s -p1 -d "$tree" < "$patch"; then
      echo "mutation $name: the patch does not apply"
      failures=$((failures + 1))
      continue
    fi
    start=$SECONDS
    (cd "$tree/formal/lane_writer" && sby -f lane_writer.sby -d "$out/mutants/$name/run" "${property}_mutant" > /dev/null 2>&1)
    result=$(verdict "$out/mutants/$name/run")
    step=$(grep -o 'failed assertion .* step [0-9]*' "$out/mutants/$name/run/logfile.txt" 2> /dev/null | head -1 | sed 's/.* step //')
    if [ "$result" = "FAIL" ]; then
      echo "mutation $name ($register): caught at step $step in $((SECONDS - start)) s"
    else
      echo "mutation $name ($register): not caught (${result:-ERROR})"
      failures=$((failures + 1))
    fi
  done
done

if [ "$failures" -ne 0 ]; then
  echo "formal: $failures failures"
  exit 1
fi
echo "formal: every proof passed and every mutation was caught"
