#!/bin/bash
# Equivalence of a netlist with the RTL
set -euo pipefail
netlist=$1
mkdir -p "$2"
# eqcheck refuses paths through links and inputs beside its job, so it runs in the resolved folder with inputs below it
work=$(realpath "$2")
inputs=$work/in
rm -rf "$inputs" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$inputs"

# Write the reference without the scan outputs, which layout adds
libraries=()
for lib in $SLOW_LIBS $MACRO_LIBS; do
    libraries+=(--lib "$lib")
done
echo "equivalence: reference of $TOP at REMAP_LEVELS=$REMAP_LEVELS"
gatesyn ref --top "$TOP" -G "REMAP_LEVELS=$REMAP_LEVELS" "${libraries[@]}" --remove-port scan_out \
    --findings "$inputs/findings.txt" -o "$inputs/ref.v" $RTL_FILES > "$work/ref.log" 2>&1 \
    || { tail -20 "$work/ref.log"; exit 1; }
cut -d' ' -f1 "$inputs/findings.txt" | sort | uniq -c | sed 's/^/equivalence: findings /'

# Copy the netlist and the synthesis stages beside the reference
cp "$netlist" "$inputs/net.v"
cp -r "$SYNTH_STAGES" "$inputs/stages"

# Let an x of the RTL take any value where the RTL leaves values open, as gatesyn's reference page asks
golden_x=free
if grep -q '^\(x\|undriven\|full_case\|parallel_case\) ' "$inputs/findings.txt"; then
    golden_x=dont_care
    echo "equivalence: the RTL leaves values open, so golden_x is dont_care:"
    grep '^\(x\|undriven\|full_case\|parallel_case\) ' "$inputs/findings.txt" | sed 's/^/equivalence:   /'
fi

# Fill in the job
quoted=$(for lib in $SLOW_LIBS $MACRO_LIBS; do printf "'%s', " "$(realpath "$lib")"; done)
sed -e "s|@TOP@|$TOP|g" -e "s|@LIBS@|${quoted%, }|" -e "s|@THREADS@|$THREADS|" -e "s|@BUDGET@|$EQUIV_BUDGET|" \
    -e "s|@GOLDEN_X@|$golden_x|" \
    "$(dirname "$0")/equivalence.yaml" > "$work/job.yaml"

# Prove, and pass only on exit 0
echo "equivalence: $(basename "$netlist") against the RTL in $work"
cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -15 run.log
case $status in
    0) echo "equivalence: proved" ;;
    1) echo "equivalence: FAIL, the netlist differs from the RTL" ;;
    2) echo "equivalence: FAIL, no answer within the budget" ;;
    *) echo "equivalence: FAIL, eqcheck refused the job or could not run (exit $status)" ;;
esac
exit $status
