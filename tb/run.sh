#!/usr/bin/env bash
# Builds the top-level bench and runs the named runs (all by default), in Verilator or with --four-state
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

four_state=0
design_list=""
build=build/bench
threads=4
while [[ $# -gt 0 ]]; do
  case "$1" in
    --four-state) four_state=1; shift ;;
    --design) design_list=$2; shift 2 ;;
    --build) build=$2; shift 2 ;;
    *) break ;;
  esac
done

declare -A runs=(
  [workload]="+test=workload"
  [extremes]="+test=extremes +seed=3"
  [capture]="+test=capture +seed=5"
  [registers]="+test=registers +seed=2"
  [handshake]="+test=handshake +seed=7"
  [align_low]="+test=align +part=0"
  [align_high]="+test=align +part=1"
  [stale]="+test=stale"
  [long_trip]="+test=long_trip"
  [quiet]="+test=quiet"
  [engine]="+test=engine"
  [directed]="+test=directed +seed=4"
)
order=(workload extremes capture registers handshake align_low align_high stale long_trip quiet engine directed)
selected=("$@")
[[ ${#selected[@]} -eq 0 ]] && selected=("${order[@]}")
period_ns=0.8888

# Design files, in the order the package needs
mkdir -p "$build"
files="$build/files.f"
if [[ -n "$design_list" ]]; then
  cat "$design_list" > "$files"
else
  {
    echo rtl/greenfinch_pkg.sv
    for folder in lib engine corrector spine; do
      ls rtl/$folder/*.sv 2>/dev/null || true
    done
    echo rtl/greenfinch_dpc.sv
    ls sim/macros/*.v sim/cells/*.v 2>/dev/null || true
  } > "$files"
fi
printf "%s\n" tb/greenfinch_bench_pkg.sv tb/greenfinch_tb.sv >> "$files"

# One run: its log, its time and its verdict from the last line
run_one() {
  local name=$1 log=$2 start seconds last
  shift 2
  start=$(date +%s.%N)
  "$@" > "$log" 2>&1 || true
  seconds=$(python3 -c "import sys; print(f\"{float(sys.argv[1]) - float(sys.argv[2]):.2f}\")" "$(date +%s.%N)" "$start")
  last=$(grep -v '^- ' "$log" | tail -1)
  if [[ "$last" == "BENCH PASS" ]] && ! grep -q "BENCH FAIL" "$log"; then
    printf '%-12s pass  %6.2f s\n' "$name" "$seconds"
  else
    printf '%-12s FAIL  %6.2f s  %s\n' "$name" "$seconds" "$(grep -m1 'BENCH FAIL' "$log" || echo "$last")"
    return 1
  fi
}

status=0
if [[ $four_state -eq 0 ]]; then
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
    -Itb --top-module greenfinch_tb -j "$threads" -Mdir "$build/obj" -f "$files" -o greenfinch_tb \
    > "$build/build.log" 2>&1 || { tail -30 "$build/build.log"; exit 1; }
  for name in "${selected[@]}"; do
    # shellcheck disable=SC2086
    run_one "$name" "$build/$name.log" "$build/obj/greenfinch_tb" ${runs[$name]} +period_ns=$period_ns || status=1
  done
else
  # The simulator's own command line stays with the other tool settings
  sim_bench=${SIM_BENCH:-tools/sim_bench.sh}
  for name in "${selected[@]}"; do
    # shellcheck disable=SC2086
    run_one "$name" "$build/$name.four_state.log" "$sim_bench" "$files" greenfinch_tb "$build/four_state" \
      ${runs[$name]} +period_ns=$period_ns || status=1
  done
fi
exit $status
