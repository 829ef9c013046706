#!/usr/bin/env bash
# Scan shift check on a layout netlist
set -u
cd "$(dirname "$0")/../.."

usage="usage: tb/scan/scan_shift.sh NETLIST CHAIN_REPORT [WORK_DIR] [SEED]"
if [ $# -lt 2 ] || [ $# -gt 4 ]; then
  echo "$usage"
  exit 2
fi
netlist=$1
report=$2
work=${3:-build/scan}
seed=${4:-1}
chains=8

fail() {
  echo "$1"
  echo "SCAN FAIL"
  exit 1
}

# check the inputs
for file in "$netlist" "$report" tb/scan/scan_shift_tb.sv; do
  [ -f "$file" ] || fail "missing: $file"
done
macro_models=tb/scan/macro_models.sv
[ -f "$macro_models" ] || fail "missing: macro models $macro_models"
command -v verilator >/dev/null || fail "missing: verilator on PATH"

# read the chain report, which must list every chain once and nothing else
lengths=$(python3 - "$report" "$chains" <<'EOF'
import re, sys
path, chains = sys.argv[1], int(sys.argv[2])
pattern = re.compile(r"chain (\d+): scan_in\[(\d+)\] to scan_out\[(\d+)\], (\d+) flops")
found = {}
for number, line in enumerate(open(path), 1):
    line = line.strip()
    if not line:
        continue
    match = pattern.fullmatch(line)
    if not match or len(set(match.groups()[:3])) != 1:
        sys.exit(f"{path}:{number}: unexpected line: {line}")
    chain = int(match[1])
    if chain in found or chain >= chains:
        sys.exit(f"{path}:{number}: chain {chain} repeated or out of range")
    found[chain] = int(match[4])
if sorted(found) != list(range(chains)):
    sys.exit(f"{path}: lists chains {sorted(found)}, not 0 to {chains - 1}")
print(" ".join(str(found[chain]) for chain in range(chains)))
EOF
) || fail "the chain report $report cannot be read"
echo "chain report: $lengths"

# every scan flop of the netlist must sit in a listed chain
flops=$(grep -c -E '^ *SDFH[A-Za-z0-9]*_ASAP7_75t_(R|L|SL) ' "$netlist")
listed=$(echo "$lengths" | awk '{ for (i = 1; i <= NF; i++) sum += $i; print sum }')
echo "netlist: $flops scan flops, chain report: $listed"
[ "$flops" -eq "$listed" ] || fail "the netlist holds $flops scan flops, the chain report lists $listed"

# make the cell models
models="$work/cells"
tb/scan/cell_models.sh "$models" || fail "the cell models cannot be made"

# build the bench
# Compile the C++ without optimization, because the model runs only once.
# With -Os the stand-in netlist took eleven minutes to build, against five to seven.
seconds_since() {
  local elapsed=$(( ($(date +%s%N) - $1) / 10000000 ))
  printf '%d.%02d' $((elapsed / 100)) $((elapsed % 100))
}
mkdir -p "$work"
echo "building the bench on $netlist in $work/obj"
start=$(date +%s%N)
if ! timeout 3600 verilator --binary --timing -j "${THREADS:-4}" --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --x-initial unique --x-assign unique --top-module scan_shift_tb -Mdir "$work/obj" \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0" \
    "$models"/*.v $macro_models "$netlist" tb/scan/scan_shift_tb.sv > "$work/build.log" 2>&1; then
  grep -m 20 '%Error' "$work/build.log"
  fail "build failed, see $work/build.log"
fi
echo "built in $(seconds_since "$start") s"

# shift from a random start state
plusargs=(+seed="$seed" +verilator+rand+reset+2 +verilator+seed+"$seed")
for chain in $(seq 0 $((chains - 1))); do
  plusargs+=(+length_$chain="$(echo "$lengths" | cut -d ' ' -f $((chain + 1)))")
done
start=$(date +%s%N)
timeout 3600 "$work/obj/Vscan_shift_tb" "${plusargs[@]}" > "$work/run.log" 2>&1
status=$?
grep -v '^- ' "$work/run.log"
echo "ran in $(seconds_since "$start") s"

# judge the run
last=$(grep -v '^- ' "$work/run.log" | grep -v '^[[:space:]]*$' | tail -n 1)
if [ "$status" -ne 0 ] || [ "$last" != "SCAN PASS" ] || grep -q 'SCAN FAIL' "$work/run.log"; then
  grep -q 'SCAN FAIL' "$work/run.log" || echo "SCAN FAIL"
  exit 1
fi
