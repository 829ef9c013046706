#!/usr/bin/env bash
# Build and run the tone mapper testbench
set -u
cd "$(dirname "$0")/.."

build=build/tb
jobs=4
runs_file=tb/bench_runs.txt
selftest=0
usage="usage: tb/run_bench.sh [--selftest] [--build DIR] [--jobs N]"
while [ $# -gt 0 ]; do
  case "$1" in
    --selftest) selftest=1 ;;
    --build|--jobs)
      if [ $# -lt 2 ] || [ -z "$2" ]; then
        echo "$usage"
        exit 2
      fi
      if [ "$1" = --build ]; then build=$2; else jobs=$2; fi
      shift ;;
    *) echo "$usage"; exit 2 ;;
  esac
  shift
done
case "$jobs" in
  ''|*[!0-9]*|0) echo "$usage"; exit 2 ;;
esac

passed=0
failed=0

# check the inputs
missing=0
for file in rtl/files.f tb/ltm_tb.sv "$runs_file"; do
  if [ ! -f "$file" ]; then
    echo "missing: $file"
    missing=1
  fi
done
models=$(ls tb/models/*.v tb/models/*.sv 2>/dev/null)
if [ -z "$models" ]; then
  echo "missing: simulation models in tb/models/"
  missing=1
fi
if ! command -v verilator >/dev/null; then
  echo "missing: verilator on PATH"
  missing=1
fi
if [ "$missing" -ne 0 ]; then
  echo "0 passed, 1 failed"
  exit 1
fi

# list the RTL sources, each path as given or else relative to the list
sources=()
while read -r entry; do
  entry=${entry%%//*}
  entry=${entry%%#*}
  for word in $entry; do
    if [ -n "${option:-}" ]; then
      sources+=("$word")
      option=
      continue
    fi
    case "$word" in
      -y|-v|-f|-F|-I) sources+=("$word"); option=$word ;;
      -*|+*) sources+=("$word") ;;
      *) if [ -f "$word" ]; then
           sources+=("$word")
         elif [ -f "rtl/$word" ]; then
           sources+=("rtl/$word")
         else
           echo "missing: $word, listed in rtl/files.f"
           echo "0 passed, 1 failed"
           exit 1
         fi ;;
    esac
  done
done < rtl/files.f

# print seconds since a date +%s%N stamp
seconds_since() {
  local elapsed=$(( ($(date +%s%N) - $1) / 10000000 ))
  printf '%d.%02d' $((elapsed / 100)) $((elapsed % 100))
}

# build once
mkdir -p "$build/logs"
echo "building the bench in $build/obj"
start=$(date +%s%N)
if ! verilator --binary --timing -j "$jobs" --timescale 1ns/1ps -Wno-fatal \
    --top-module ltm_tb -Mdir "$build/obj" \
    "${sources[@]}" $models tb/ltm_tb.sv > "$build/logs/build.log" 2>&1; then
  grep -m 20 '%Error' "$build/logs/build.log"
  echo "build failed, see $build/logs/build.log"
  echo "0 passed, 1 failed"
  exit 1
fi
echo "built in $(seconds_since "$start") s"

# judge one run from its log and exit status
judge() {
  local log=$1 status=$2 last
  last=$(grep -v '^- ' "$log" | grep -v '^[[:space:]]*$' | tail -n 1)
  if grep -q 'BENCH FAIL' "$log"; then
    echo "BENCH FAIL"
  elif grep -q -E '%Error|%Fatal|Assertion failed' "$log"; then
    echo "error: $(grep -m 1 -E '%Error|%Fatal|Assertion failed' "$log")"
  elif [ "$status" -ne 0 ]; then
    echo "exit status $status"
  elif [ "$last" != "BENCH PASS" ]; then
    echo "last line is not BENCH PASS: $last"
  else
    echo "pass"
  fi
}

# run every entry
total_start=$(date +%s%N)
while read -r plusargs; do
  case "$plusargs" in ''|'#'*) continue ;; esac
  name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
  log="$build/logs/$name.log"
  start=$(date +%s%N)
  # shellcheck disable=SC2086
  "$build/obj/Vltm_tb" $plusargs +period_ns=1 > "$log" 2>&1
  status=$?
  seconds=$(seconds_since "$start")
  verdict=$(judge "$log" "$status")
  if [ "$verdict" = pass ]; then
    passed=$((passed + 1))
    echo "PASS  $name  ${seconds} s  $(grep -E '^FIGURE' "$log" | tr '\n' ' ')"
  else
    failed=$((failed + 1))
    echo "FAIL  $name  ${seconds} s  $verdict"
    grep -v -E '^- |^%Error: .*Verilog \$stop|^Aborting|BENCH FAIL|frames done|beats checked$|^\[0\]' "$log" | tail -n 5 | sed 's/^/      /'
  fi
done < "$runs_file"
echo "all runs took $(seconds_since "$total_start") s"

# show that a wrong expected beat is caught
if [ "$selftest" -eq 1 ]; then
  case_name=narrow
  scratch="$build/selftest/$case_name"
  rm -rf "$build/selftest"
  mkdir -p "$scratch"
  cp tests/cases/$case_name/* "$scratch/"

  # pick a beat that the block gets right, 1000 unless the clean case fails first
  log="$build/logs/selftest_clean.log"
  "$build/obj/Vltm_tb" +test=$case_name +cases="$build/selftest" +progress=1 +period_ns=1 > "$log" 2>&1
  checked=
  target=1000
  if [ "$(judge "$log" $?)" != pass ]; then
    checked=$(sed -n 's/.* \([0-9]*\) beats checked\(, .*\)\{0,1\}$/\1/p' "$log" | tail -n 1)
    target=$(( ${checked:-0} / 2 ))
    echo "selftest: the clean case stops after ${checked:-0} good beats, so beat $target is flipped"
  fi

  # flip bit 0 of that beat in the copy
  python3 - "$scratch/expected.hex" "$target" <<'EOF'
import sys
path, target = sys.argv[1], int(sys.argv[2])
lines = open(path).read().splitlines()
data = [i for i, line in enumerate(lines) if line and not line.startswith("//")]
index = data[target]
lines[index] = f"{int(lines[index], 16) ^ 1:08X}"
open(path, "w").write("\n".join(lines) + "\n")
print(f"selftest: flipped bit 0 of expected word {target} in {path}")
EOF
  log="$build/logs/selftest.log"
  "$build/obj/Vltm_tb" +test=$case_name +cases="$build/selftest" +period_ns=1 > "$log" 2>&1
  verdict=$(judge "$log" $?)
  if [ "${checked:-1}" != 0 ] && [ "$verdict" = "BENCH FAIL" ] \
      && grep -q "output beat $target (expected word $target)" "$log"; then
    passed=$((passed + 1))
    echo "PASS  selftest  the flipped beat gives BENCH FAIL at output beat $target"
  else
    failed=$((failed + 1))
    echo "FAIL  selftest  the flipped beat $target was not reported ($verdict)"
  fi
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
