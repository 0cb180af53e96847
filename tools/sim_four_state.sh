#!/usr/bin/env bash
# Four-state simulation of one bench: FILE_LIST TOP SEED WORK_FOLDER
set -euo pipefail
file_list=$1
top=$2
seed=$3
work=$4
cd "$work"
exec poppy sim -f "$file_list" --top "$top" --seed "$seed" --threads 3 --build-threads 3 --cache "$work/cache"
