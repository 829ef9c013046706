#!/bin/bash
# Equivalence proofs of the surviving mutants
set -uo pipefail

usage() {
    echo "usage: $0 [--out FOLDER] [--selftest] [JOB ...]" >&2
    exit 2
}

here=$(cd "$(dirname "$0")" && pwd)
out=build/mutant_proofs
selftest=0
jobs=()
while [ $# -gt 0 ]; do
    case $1 in
        --out) [ $# -ge 2 ] || usage; out=$2; shift 2 ;;
        --selftest) selftest=1; shift ;;
        -*) usage ;;
        *) jobs+=("$1"); shift ;;
    esac
done
if [ -z "${MUTANT_PROOF_RUN:-}" ]; then
    echo "run_proofs: MUTANT_PROOF_RUN is not set; run through make, which takes it from tools/tools.mk"
    exit 2
fi

# The self-test proves a mutant that the bench catches and passes only if the proof finds the difference
if [ $selftest -eq 1 ]; then
    [ ${#jobs[@]} -eq 0 ] || usage
    echo "run_proofs: self-test on $here/selftest.job, which must differ"
    status=0
    $MUTANT_PROOF_RUN "$here/selftest.job" "$out/selftest" || status=$?
    if [ $status -eq 1 ]; then
        echo "run_proofs: self-test passed, the known difference was found"
        echo "1 passed, 0 failed"
        exit 0
    fi
    echo "run_proofs: self-test FAILED, the proof ended with exit $status instead of a difference"
    echo "0 passed, 1 failed"
    exit 1
fi

[ ${#jobs[@]} -gt 0 ] || jobs=("$here/m2.job" "$here/m14.job" "$here/m18.job" "$here/m100.job")

# Run each proof; only a proved equivalence passes
passed=0
failed=0
summary=()
for job in "${jobs[@]}"; do
    if [ ! -f "$job" ]; then
        echo "run_proofs: no job $job"
        failed=$((failed + 1))
        summary+=("FAIL  $job: missing")
        continue
    fi
    name=$(basename "$job" .job)
    echo "run_proofs: $name"
    start=$(date +%s)
    status=0
    $MUTANT_PROOF_RUN "$job" "$out/$name" || status=$?
    seconds=$(( $(date +%s) - start ))
    case $status in
        0) verdict="proved equivalent"; passed=$((passed + 1)); mark=PASS ;;
        1) verdict="differs"; failed=$((failed + 1)); mark=FAIL ;;
        2) verdict="undecided"; failed=$((failed + 1)); mark=FAIL ;;
        *) verdict="could not run (exit $status)"; failed=$((failed + 1)); mark=FAIL ;;
    esac
    summary+=("$mark  $name: $verdict, $seconds s")
done

# Report
echo "run_proofs: results"
for line in "${summary[@]}"; do
    echo "  $line"
done
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
