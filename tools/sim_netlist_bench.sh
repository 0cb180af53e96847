#!/usr/bin/env bash
# Top-level bench on a routed partition netlist: FILES.f TOP TIMESCALE WORK THREADS RUN_FOLDER LOG PLUSARGS...
set -uo pipefail
files=$1
top=$2
timescale=$3
work=$4
threads=$5
folder=$6
log=$7
shift 7
mkdir -p "$work"
cd "$folder" || exit 2
poppy sim -f "$files" --top "$top" -nospecify --timescale "$timescale" \
  --threads "$threads" --build-threads "$threads" --cache "$work/cache" "$@" > "$log" 2>&1
status=$?

# The simulator exits 1 both on a build error and on a run that reported an
# error, so the log tells them apart: 1 means the run reported $error, $fatal
# or a failed assertion, 2 means it did not build or ended abnormally.
if grep -q -E '^(ERROR|FATAL): ' "$log"; then
  exit 1
fi
if [[ $status -ne 0 ]]; then
  exit 2
fi
exit 0
