#!/usr/bin/env bash
# Four-state simulation of the top-level bench: FILES.f TOP WORK PLUSARGS...
set -euo pipefail
files=$1
top=$2
work=$3
shift 3
mkdir -p "$work"
exec poppy sim -f "$files" -Itb --top "$top" --timescale 1ns/1ps --cache "$work" --threads 4 --build-threads 4 "$@"
