#!/usr/bin/env bash
# runs every check of a landing and ends on the count of passed and failed steps
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=""

step() {
    local name=$1
    shift
    echo "== $name: $*"
    if "$@"; then
        passed=$((passed + 1))
        echo "PASS $name"
    else
        failed=$((failed + 1))
        failures="$failures $name"
        echo "FAIL $name"
    fi
}

# function checks of the sign-off command
step function signoff run signoff/htt.toml --only lock,design,bench,mutants,coverage --out build/signoff/ci

# the same on the respin's RTL, patched from the frozen one
step respin-function bash -c 'make respin_rtl && signoff run signoff/htt_respin.toml --only design,bench,mutants,coverage --out build/signoff/ci-respin'

# flow through placement, gate after global placement, equivalence
step flow make place report
step gate make gate
step equivalence make equiv equiv_place

# constraints and taps on the placed layout
step early signoff run signoff/htt.toml --early build/flow/place.def --out build/signoff/ci-early

# floorplan and scan targets, and the check's own failing case
step floorplan make check_floorplan test_floorplan_check

# scan shift through every chain and the four-state reset check, with their failing cases
step scan make scan_shift xcheck test_dft_checks

# the reset run from random, all-ones and all-zeros starts, before routing
step random-starts make random_starts_early

# the reset control alone from every start state of its sequence registers
step reset-starts make reset_starts

# the failing cases of the clock, utilization, spare-cell and respin gate-count checks
step layout-checks make test_backend_checks test_views_check test_respin_gates test_timing_correlation

# the memory test with faulty macros at both bank counts, and its failing case
step memfault make memfault test_memfault
step order-queue make order_queue_bound test_order_queue_bound

# the eight-bank derivative
step htt8-function signoff run signoff/htt8.toml --only lock,design,bench,mutants,coverage --out build/htt8/signoff/ci
step htt8-respin-function bash -c 'make LEVEL=htt8 respin_rtl && signoff run signoff/htt8_respin.toml --only design,bench,mutants,coverage --out build/htt8/signoff/ci-respin'
step htt8-flow make LEVEL=htt8 place report
step htt8-gate make LEVEL=htt8 gate
step htt8-equivalence make LEVEL=htt8 equiv equiv_place
step htt8-early signoff run signoff/htt8.toml --early build/htt8/flow/place.def --out build/htt8/signoff/ci-early
step htt8-floorplan make LEVEL=htt8 check_floorplan
step htt8-scan make LEVEL=htt8 scan_shift xcheck test_dft_checks
step htt8-reset-starts make LEVEL=htt8 reset_starts

echo
if [ "$failed" -ne 0 ]; then
    echo "failed steps:$failures"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
