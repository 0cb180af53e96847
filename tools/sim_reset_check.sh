#!/usr/bin/env bash
# Four-state reset check of the top's RTL: FILE_LIST TOP SEED WORK_FOLDER
set -euo pipefail
file_list=$1
top=$2
seed=$3
work=$4
cd "$work"
exec poppy sim -f "$file_list" --top "$top" --seed "$seed" --timescale 1ns/1ps \
  --threads 4 --build-threads 4 --cache "$work/cache"
