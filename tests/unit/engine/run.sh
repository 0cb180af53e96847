#!/usr/bin/env bash
# Engine unit tests: floating-point units, then rls_engine at each K, against the model
#
# usage: tests/unit/engine/run.sh [K ...]      (default 12 14)
# ENGINE_SIMULATOR names a script that runs a bench instead of Verilator; it is
# called in the vector folder as: SCRIPT TOP K FILES... (K empty for the unit bench)
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${ENGINE_BUILD:-$root/build/engine}
simulator=${ENGINE_SIMULATOR:-}
sizes=("$@")
if [ ${#sizes[@]} -eq 0 ]; then
  sizes=(12 14)
fi

units=(
  "$root/rtl/engine/fp24_mul.sv"
  "$root/rtl/engine/fp24_add.sv"
  "$root/rtl/engine/fp24_recip.sv"
  "$root/rtl/engine/fp24_to_coef.sv"
  "$root/rtl/engine/fp24_from_int.sv"
)
engine=(
  "$root/rtl/greenfinch_pkg.sv"
  "$root/rtl/lib/clock_gate.sv"
  "$root/sim/cells/ICGx1_ASAP7_75t_R.v"
  "$root/rtl/lib/rf_128x64.sv"
  "$root/sim/macros/fakeregfile_128x64.v"
  "$root"/rtl/engine/*.sv
)

# simulate DIR TOP SIZE FILES...; SIZE is empty for a bench without K
simulate() {
  local dir=$1 top=$2 size=$3
  shift 3
  local size_option=()
  if [ -n "$size" ]; then
    size_option=("-GK=$size")
  fi
  cd "$dir"
  if [ -n "$simulator" ]; then
    "$simulator" "$top" "$size" "$@" | tee sim.log
  else
    verilator --binary --timing -j 3 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
      --top-module "$top" "${size_option[@]}" -o "$top" "$@" > build.log 2>&1 || { cat build.log; exit 1; }
    "./obj_dir/$top" | tee sim.log
  fi
  grep -q ", 0 mismatches\|: 1 passed, 0 failed" sim.log
}

failed=0

mkdir -p "$build/fp"
python3 "$root/tests/unit/engine/fp24_vectors.py" "$build/fp" 20000
if (simulate "$build/fp" fp24_tb "" "${units[@]}" "$root/tests/unit/engine/fp24_tb.sv"); then
  echo "fp24 units: passed"
else
  echo "fp24 units: FAILED"
  failed=$((failed + 1))
fi

for size in "${sizes[@]}"; do
  dir="$build/k$size${simulator:+-$(basename "$simulator" .sh)}"
  mkdir -p "$dir"
  python3 "$root/tests/unit/engine/rls_vectors.py" "$dir" "$size" 40
  if (simulate "$dir" rls_engine_tb "$size" "${engine[@]}" "$root/tests/unit/engine/rls_engine_tb.sv"); then
    echo "rls_engine K=$size: passed"
  else
    echo "rls_engine K=$size: FAILED"
    failed=$((failed + 1))
  fi
done

total=$((${#sizes[@]} + 1))
echo "$((total - failed)) passed, $failed failed"
[ "$failed" -eq 0 ]
