#!/usr/bin/env bash
# Landing checks: function at both levels, the bank flow through placement with its equivalence check,
# early sign-off of every level, and the floorplan, scan and reset checks
set -uo pipefail
cd "$(dirname "$0")/.."

jobs=${CI_JOBS:-8}
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    local log=build/ci/$name.log
    local start=$SECONDS
    local ok=1
    echo "=== $name: $*"
    if "$@" > "$log" 2>&1; then
        passed=$((passed + 1))
        echo "--- $name: PASS ($((SECONDS - start)) s)"
    else
        ok=0
        failed=$((failed + 1))
        failures+=("$name")
        echo "--- $name: FAIL ($((SECONDS - start)) s)"
    fi
    grep -E "^(PASS|FAIL|OPEN|N/A|SIGNOFF|figures:|equivalence:|---|fault |RESET X)" "$log" | head -60 || true
    if [ "$ok" -eq 0 ]; then
        tail -25 "$log"
    fi
}

mkdir -p build/ci

# Function: bench on the RTL, coverage and mutants, the bank tested where it stands
step function-bank signoff run signoff/scache_bank.toml --only lock,design,bench,coverage,mutants -j "$jobs" --out build/signoff/ci_function_bank
step function-top signoff run signoff/scache.toml --only lock,design,bench,coverage,mutants -j "$jobs" --out build/signoff/ci_function_top

# Bank flow through placement, which stops on an unconstrained endpoint, a constraint that matches nothing,
# an illegal macro or an unconnected supply, then equivalence of its netlist with the RTL
step flow-bank make ci-bank THREADS="$jobs"
step equivalence-bank make eq-bank THREADS="$jobs"
step early-bank signoff run signoff/scache_bank.toml --early build/scache_bank/placed.def -j "$jobs" --out build/signoff/ci_early_bank

# Top through placement on the placed bank's views, and its early sign-off
step flow-top make abstract-bank place-top THREADS="$jobs"
step early-top signoff run signoff/scache.toml --early build/scache/placed.def -j "$jobs" --out build/signoff/ci_early_top

# Floorplan and scan targets, four-state reset simulation, and the faults each check must catch
step floorplan-bank make check-floorplan-bank
step floorplan-top make check-floorplan-top
step reset-x make check-reset-x
step check-faults make check-faults
step bench-faults make bench-faults

# The store queue's ready at depth 12, in a build of the bench of its own
step bench-queue-depth make bench-queue-depth

# The atomic unit's mutant that sign-off's proof leaves undecided, proved at the bank's boundary, and a
# mutant that changes an output, which the same proof must refuse
step mutant-proof make eq-mutant-alu eq-mutant-alu-fault THREADS="$jobs"

if [ "$failed" -ne 0 ]; then
    echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
