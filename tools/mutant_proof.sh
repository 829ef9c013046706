#!/bin/bash
# Equivalence of one mutated module with the RTL
set -uo pipefail

if [ $# -ne 2 ]; then
    echo "usage: $0 JOB WORK_FOLDER" >&2
    exit 3
fi
job=$1
jobs_dir=$(cd "$(dirname "$job")" && pwd)
root=$(cd "$(dirname "$0")/.." && pwd)

fail() {
    echo "mutant_proof: $*"
    exit 3
}

for name in SLOW_LIBS MACRO_LIBS THREADS; do
    [ -n "${!name:-}" ] || fail "$name is not set (run through make, which exports it)"
done
for tool in gatesyn eqcheck python3 patch; do
    command -v $tool > /dev/null || fail "$tool is not on PATH"
done

# Read the job description
declare -A setting
while IFS= read -r line; do
    line=${line%%#*}
    [[ $line =~ ^[[:space:]]*$ ]] && continue
    [[ $line =~ ^[[:space:]]*([a-z_]+)[[:space:]]*=[[:space:]]*(.*[^[:space:]])[[:space:]]*$ ]] \
        || fail "$job: cannot read the line '$line'"
    setting[${BASH_REMATCH[1]}]=${BASH_REMATCH[2]}
done < "$job"
for key in mutant patch module parameters held reset reset_cycles budget; do
    [ -n "${setting[$key]:-}" ] || fail "$job has no $key"
done
mutant=${setting[mutant]}

# eqcheck refuses paths through links and inputs beside its job, so the inputs go one folder below a resolved one
mkdir -p "$2" || fail "cannot make $2"
work=$(realpath "$2")
inputs=$work/in
rm -rf "$work/golden" "$work/mutant" "$inputs" "$work/report.json" "$work/trace.vcd" "$work/eqcheck.log"
mkdir -p "$work/golden" "$work/mutant" "$inputs"

# Copy the RTL twice and apply the mutation to the second copy
rtl_list=${RTL_LIST:-$root/rtl/files.f}
[ -f "$rtl_list" ] || fail "no RTL list $rtl_list"
sources=$(sed -e 's://.*::' -e 's:#.*::' "$rtl_list" | grep -v '^ *$')
for file in $sources; do
    [ -f "$root/$file" ] || fail "RTL file $file is missing"
    mkdir -p "$work/golden/$(dirname "$file")" "$work/mutant/$(dirname "$file")"
    cp "$root/$file" "$work/golden/$file"
    cp "$root/$file" "$work/mutant/$file"
done
patch -s -p1 -d "$work/mutant" < "$jobs_dir/${setting[patch]}" > "$work/patch.log" 2>&1 \
    || { cat "$work/patch.log"; fail "the patch ${setting[patch]} does not apply"; }
echo "mutant_proof: mutant $mutant of draw ${setting[draw]:-unknown}, ${setting[module]} with ${setting[parameters]}, patch ${setting[patch]}"
diff -r "$work/golden" "$work/mutant" > "$work/patch.diff"
[ -s "$work/patch.diff" ] || fail "the patch ${setting[patch]} changes nothing"
grep '^[<>]' "$work/patch.diff" | sed 's/^/mutant_proof:   /'

# Register the module's inputs in both designs
module=${setting[module]}
source_file=$(grep -l "^module $module\b" $(for file in $sources; do echo "$work/golden/$file"; done) | head -1)
[ -n "$source_file" ] || fail "no RTL file defines $module"
python3 "$jobs_dir/wrap.py" "$source_file" "$module" "$work/held.v" | sed 's/^/mutant_proof: /'
[ -s "$work/held.v" ] || fail "no wrapper was written"
top=${module}_held

# The macros stay black boxes, or become the plain memories of macros.v
case ${setting[macros]:-box} in
    box) proof_libs="$SLOW_LIBS $MACRO_LIBS"; models="" ;;
    memory) proof_libs="$SLOW_LIBS"; models=$jobs_dir/macros.v ;;
    *) fail "$job: macros must be box or memory" ;;
esac
echo "mutant_proof: macros as ${setting[macros]:-box}"
libraries=()
for lib in $proof_libs; do
    libraries+=(--lib "$lib")
done
defines=()
for assignment in ${setting[parameters]}; do
    defines+=(-G "$assignment")
done

# Write the reference from the unchanged RTL
gatesyn ref --top "$top" "${defines[@]}" "${libraries[@]}" --findings "$inputs/findings.txt" -o "$inputs/ref.v" \
    $(for file in $sources; do echo "$work/golden/$file"; done) $models "$work/held.v" > "$work/ref.log" 2>&1 \
    || { tail -20 "$work/ref.log"; fail "the reference could not be written"; }

# Synthesize the mutated copy, keeping the stages as hints
cat > "$work/synth.tcl" <<'TCL'
set_thread_count $::env(THREADS)

# Read the slow corner, and the macros unless they are modelled as memories
foreach lib $::env(PROOF_LIBS) {
    read_liberty $lib
}
set_dont_use -quiet ICG*

# Build the modelled macros from registers: 256 words of 128 bits
set_memory_limit 32768

# Keep every register under its name and polarity, so that the proof can pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the mutated module inside its input registers
set parameters {}
foreach assignment $::env(PROOF_PARAMETERS) {
    lappend parameters -parameter $assignment
}
read_rtl -top $::env(PROOF_TOP) {*}$parameters {*}$::env(PROOF_SOURCES)

# Keep the clock gates instantiated in the RTL
set_dont_touch [get_cells -hierarchical -filter {ref_name =~ ICG*}]

# Build, with the stages that guide the proof
file delete -force $::env(PROOF_STAGES)
synthesize -stages $::env(PROOF_STAGES)
report_results
write_netlist $::env(PROOF_NETLIST)
TCL
PROOF_LIBS=$proof_libs PROOF_TOP=$top PROOF_PARAMETERS="${setting[parameters]}" PROOF_STAGES=$inputs/stages PROOF_NETLIST=$inputs/net.v \
    PROOF_SOURCES="$(for file in $sources; do echo "$work/mutant/$file"; done) $models $work/held.v" \
    gatesyn "$work/synth.tcl" > "$work/synth.log" 2>&1 \
    || { tail -20 "$work/synth.log"; fail "synthesis of the mutant failed"; }
grep '^cells\|^registers' "$work/synth.log" | sed 's/^/mutant_proof: mutant netlist, /'

# Let an x of the RTL take any value where the RTL leaves values open
golden_x=free
if grep -q '^\(x\|undriven\|full_case\|parallel_case\) ' "$inputs/findings.txt"; then
    golden_x=dont_care
    grep '^\(x\|undriven\|full_case\|parallel_case\) ' "$inputs/findings.txt" | sed 's/^/mutant_proof: open in the RTL, so golden_x is dont_care: /'
fi

# Fill in the job: inputs held, reset, budget
constants=$(for pair in ${setting[held]}; do printf '"%s": %s, ' "${pair%=*}" "${pair#*=}"; done)
resets=$(for pair in ${setting[reset]}; do printf '"%s": %s, ' "${pair%=*}" "${pair#*=}"; done)
quoted=$(for lib in $proof_libs; do printf "'%s', " "$(realpath "$lib")"; done)
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${quoted%, }]
mode: reset
reset: {${resets%, }}
reset_cycles: ${setting[reset_cycles]}
golden_x: $golden_x
coarse_cells: true
clock: [clk]
control_rule: off
constants: {${constants%, }}
hints: ['in/stages']
threads: $THREADS
budget_wall_s: ${setting[budget]}
trace_vcd: 'trace.vcd'
report_json: 'report.json'
log_file: 'eqcheck.log'
EOF

# Prove, and pass only on exit 0
echo "mutant_proof: eqcheck in $work, budget ${setting[budget]} s, $THREADS threads"
cd "$work"
start=$(date +%s)
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))
[ -f report.json ] || { tail -15 run.log; fail "eqcheck wrote no report (exit $status)"; }
python3 - "$mutant" "$status" "$seconds" <<'EOF'
import json, sys
mutant, status, seconds = sys.argv[1], int(sys.argv[2]), sys.argv[3]
report = json.load(open("report.json"))
if status == 0:
    print("mutant_proof: mutant %s EQUIVALENT in %s s: %s" % (mutant, seconds, report["claim"]))
elif status == 1:
    differences = report["comparison"]["differences"]
    if differences:
        print("mutant_proof: mutant %s DIFFERS in %s s at %s, %s frames after power-up; waves in trace.vcd"
              % (mutant, seconds, differences[0]["golden"], differences[0].get("frames", "?")))
    else:
        print("mutant_proof: mutant %s DIFFERS in %s s" % (mutant, seconds))
    print("mutant_proof:   %s" % report["why"])
else:
    print("mutant_proof: mutant %s UNDECIDED in %s s (exit %d): %s" % (mutant, seconds, status, report["why"]))
EOF

# Exit as eqcheck did: 0 equivalent, 1 differs, 2 undecided, and 3 or more where the proof could not run
exit $status
