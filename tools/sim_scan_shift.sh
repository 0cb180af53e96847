#!/usr/bin/env bash
# Gate-level scan shift run of a netlist bench: FILE_LIST TOP WORK_FOLDER THREADS
set -euo pipefail
file_list=$1
top=$2
work=$3
threads=${4:-4}
cd "$work"
exec poppy sim -f "$file_list" --top "$top" -nospecify --timescale 1ns/1ps \
  --threads "$threads" --build-threads "$threads" --cache "$work/cache"
