#!/usr/bin/env bash
# Four-state simulation of an engine unit bench: TOP K FILES... (K may be empty)
set -euo pipefail
top=$1
size=$2
shift 2
printf '%s\n' "$@" > files.f
exec poppy sim -f files.f --top "$top" --timescale 1ns/1ps ${size:+-G K=$size} --seed 1 --threads 3 --build-threads 3
