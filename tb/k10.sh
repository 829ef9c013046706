#!/usr/bin/env bash
# Cases at REMAP_LEVELS = 10
set -u
cd "$(dirname "$0")/.."

scratch=build/tb-k10
case_dir=tests/cases/k10
cases=("$@")
[ ${#cases[@]} -gt 0 ] || cases=(workload)

# check the inputs
for file in rtl/files.f tb/ltm_tb.sv; do
  if [ ! -f "$file" ]; then
    echo "missing: $file"
    echo "0 passed, ${#cases[@]} failed"
    exit 1
  fi
done
for name in "${cases[@]}"; do
  for file in $case_dir/$name/stimulus.hex $case_dir/$name/expected.hex; do
    if [ ! -f "$file" ]; then
      echo "missing: $file"
      echo "0 passed, ${#cases[@]} failed"
      exit 1
    fi
  done
done
models=$(ls tb/models/*.v tb/models/*.sv 2>/dev/null)
if [ -z "$models" ]; then
  echo "missing: simulation models in tb/models/"
  echo "0 passed, 1 failed"
  exit 1
fi

# copy the RTL and raise the default of REMAP_LEVELS
rm -rf "$scratch/rtl"
mkdir -p "$scratch/logs"
cp -r rtl "$scratch/rtl"
changed=$(grep -l -E '\bREMAP_LEVELS[[:space:]]*=[[:space:]]*[0-9]+\b' -r "$scratch/rtl")
if [ -z "$changed" ]; then
  echo "no default REMAP_LEVELS found in the RTL"
  echo "0 passed, 1 failed"
  exit 1
fi
for file in $changed; do
  sed -i -E 's/(\bREMAP_LEVELS[[:space:]]*=[[:space:]]*)[0-9]+\b/\110/' "$file"
  echo "REMAP_LEVELS = 10 in $file"
done

# list the copied sources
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
           word=${word#rtl/}
         elif [ ! -f "rtl/$word" ]; then
           echo "missing: $word, listed in rtl/files.f"
           echo "0 passed, 1 failed"
           exit 1
         fi
         sources+=("$scratch/rtl/$word") ;;
    esac
  done
done < rtl/files.f

# build
echo "building the bench at REMAP_LEVELS = 10 in $scratch/obj"
if ! verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal \
    --top-module ltm_tb -Mdir "$scratch/obj" \
    "${sources[@]}" $models tb/ltm_tb.sv > "$scratch/logs/build.log" 2>&1; then
  grep -m 20 '%Error' "$scratch/logs/build.log"
  echo "build failed, see $scratch/logs/build.log"
  echo "0 passed, 1 failed"
  exit 1
fi

# run each case
passed=0
failed=0
for name in "${cases[@]}"; do
  log="$scratch/logs/$name.log"
  start=$(date +%s%N)
  "$scratch/obj/Vltm_tb" +test=$name +cases=$case_dir +period_ns=1 | tee "$log" | grep -v '^- '
  status=${PIPESTATUS[0]}
  elapsed=$(( ($(date +%s%N) - start) / 10000000 ))
  last=$(grep -v '^- ' "$log" | grep -v '^[[:space:]]*$' | tail -n 1)
  echo "$name took $((elapsed / 100)).$(printf '%02d' $((elapsed % 100))) s"
  if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -E 'BENCH FAIL|%Error|%Fatal' "$log"; then
    passed=$((passed + 1))
  else
    echo "FAIL $name, see $log"
    failed=$((failed + 1))
  fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
