#!/usr/bin/env bash
# Four-state simulation with Poppy
set -u

usage="usage: tools/sim4.sh [--gates] [--define NAME] [--param NAME=VALUE] FILE_LIST TOP SEED [+PLUSARG ...]"
gates=0
defines=()
while [ $# -gt 0 ]; do
  case "$1" in
    --gates) gates=1; shift ;;
    --define) defines+=("+define+${2:?$usage}"); shift 2 ;;
    --param) defines+=(-G "${2:?$usage}"); shift 2 ;;
    *) break ;;
  esac
done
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

exec poppy sim "${options[@]}" "${defines[@]}" -f "$list" --top "$top" --seed "$seed" "$@"
