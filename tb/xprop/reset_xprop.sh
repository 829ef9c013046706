#!/usr/bin/env bash
# Reset X check on the RTL and the synthesized netlist
set -u
cd "$(dirname "$0")/../.."

usage="usage: tb/xprop/reset_xprop.sh --levels K [--rtl RTL_LIST] [--gates NETLIST] [--work DIR] [--seed N] [--packet-levels N] [--hold-output-from N]"
rtl_list=
netlist=
levels=
packet_levels=
hold_output_from=
work=build/xprop
seed=1
while [ $# -gt 0 ]; do
  case "$1" in
    --rtl) rtl_list=${2:-}; shift 2 ;;
    --gates) netlist=${2:-}; shift 2 ;;
    --levels) levels=${2:-}; shift 2 ;;
    --packet-levels) packet_levels=${2:-}; shift 2 ;;
    --hold-output-from) hold_output_from=${2:-}; shift 2 ;;
    --work) work=${2:-}; shift 2 ;;
    --seed) seed=${2:-}; shift 2 ;;
    *) echo "$usage"; exit 2 ;;
  esac
done
if [ -z "$rtl_list" ] && [ -z "$netlist" ]; then
  echo "$usage"
  exit 2
fi
if ! [[ "$levels" =~ ^[0-9]+$ ]] || [ "$levels" -lt 2 ]; then
  echo "missing: --levels, the K that builds the design (REMAP_LEVELS)"
  echo "XPROP FAIL"
  echo "0 passed, 1 failed"
  exit 1
fi
plusargs=()
if [ -n "$packet_levels" ]; then
  plusargs+=("+packet_levels=$packet_levels")
fi
if [ -n "$hold_output_from" ]; then
  plusargs+=("+hold_output_from=$hold_output_from")
fi

passed=0
failed=0
mkdir -p "$work"

# print seconds since a date +%s%N stamp
seconds_since() {
  local elapsed=$(( ($(date +%s%N) - $1) / 10000000 ))
  printf '%d.%02d' $((elapsed / 100)) $((elapsed % 100))
}

# run one file list and judge it by its exit status and last line
run() {
  local name=$1 list=$2 log="$work/$1.log" status last start
  shift 2
  echo "running $name in the four-state simulator, seed $seed"
  start=$(date +%s%N)
  # shellcheck disable=SC2086
  timeout 1800 $SIM4_RUN "$@" "$list" reset_xprop_tb "$seed" "${plusargs[@]}" > "$log" 2>&1
  status=$?
  grep -E '^(K =|cycle|rst_n|note|XPROP|[0-9]+ clock edges)' "$log" | sed 's/^/  /'
  last=$(grep -v '^[[:space:]]*$' "$log" | grep -v '^- ' | tail -n 1)
  if [ "$status" -eq 0 ] && [ "$last" = "XPROP PASS" ] && ! grep -q 'XPROP FAIL' "$log"; then
    passed=$((passed + 1))
    echo "PASS  $name  $(seconds_since "$start") s"
  else
    failed=$((failed + 1))
    echo "FAIL  $name  $(seconds_since "$start") s, exit status $status, see $log"
    grep -q 'XPROP FAIL' "$log" || tail -n 5 "$log" | sed 's/^/      /'
  fi
}

# check the tools and models
missing=0
if [ -z "${SIM4_RUN:-}" ]; then
  echo "missing: SIM4_RUN, the four-state simulator's command from tools/tools.mk (run make xprop)"
  missing=1
fi
for file in tb/xprop/reset_xprop_tb.sv ${rtl_list:+"$rtl_list"} ${netlist:+"$netlist"}; do
  if [ ! -f "$file" ]; then
    echo "missing: $file"
    missing=1
  fi
done
if [ "$missing" -ne 0 ]; then
  echo "XPROP FAIL"
  echo "0 passed, 1 failed"
  exit 1
fi

# cell models, which the RTL takes only for the kit cells that it instantiates
if ! tb/scan/cell_models.sh "$work/cells"; then
  echo "XPROP FAIL"
  echo "0 passed, 1 failed"
  exit 1
fi

# RTL, each listed path as given or else relative to the list
if [ -n "$rtl_list" ]; then
  list="$work/rtl.f"
  : > "$list"
  while read -r entry; do
    entry=${entry%%//*}
    entry=${entry%%#*}
    for word in $entry; do
      if [ -f "$word" ]; then
        echo "$word" >> "$list"
      elif [ -f "$(dirname "$rtl_list")/$word" ]; then
        echo "$(dirname "$rtl_list")/$word" >> "$list"
      else
        echo "missing: $word, listed in $rtl_list"
        missing=1
      fi
    done
  done < "$rtl_list"
  ls tb/models/*.v >> "$list"
  echo tb/xprop/reset_xprop_tb.sv >> "$list"
  ls "$work"/cells/*.v | sed 's/^/-v /' >> "$list"
  if [ "$missing" -eq 0 ]; then
    run rtl "$list" --param "LEVELS=$levels"
  else
    failed=$((failed + 1))
  fi
fi

# netlist on the kit's cell models, with K counted from its remap slices
if [ -n "$netlist" ]; then
  slices=$(grep -oE 'g_slice\[[0-9]+\]' "$netlist" | sort -u | wc -l)
  if [ "$slices" -ne "$levels" ]; then
    echo "FAIL  gates  the netlist has $slices remap slices (g_slice), but K = $levels was given"
    failed=$((failed + 1))
  else
    list="$work/gates.f"
    { ls "$work"/cells/*.v; ls tb/models/fakeram_*.v; echo "$netlist"; echo tb/xprop/reset_xprop_tb.sv; } > "$list"
    run gates "$list" --gates --define XPROP_GATES --param "LEVELS=$slices"
  fi
fi

if [ "$failed" -eq 0 ]; then
  echo "XPROP PASS"
else
  echo "XPROP FAIL"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
