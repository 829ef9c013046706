#!/usr/bin/env bash
# Four-state simulation with Poppy
set -u

usage="usage: tools/sim4.sh [--gates] FILE_LIST TOP SEED [+PLUSARG ...]"
gates=0
if [ "${1:-}" = --gates ]; then
  gates=1
  shift
fi
if [ $# -lt 3 ]; then
  echo "$usage"
  exit 2
fi
list=$1
top=$2
seed=$3
shift 3
command -v poppy >/dev/null || { echo "missing: poppy on PATH"; exit 2; }
[ -f "$list" ] || { echo "missing: $list"; exit 2; }

# Netlists run on the kit's cell models with their specify blocks off.
options=(--timescale 1ns/1ps --threads "${THREADS:-4}" --build-threads "${THREADS:-4}")
if [ "$gates" -eq 1 ]; then
  options+=(-nospecify)
fi

exec poppy sim "${options[@]}" -f "$list" --top "$top" --seed "$seed" "$@"
