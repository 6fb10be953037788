#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/.."
export TMPDIR=/tmp

passed=0
failed=0
failures=()

run() {
    local name=$1
    shift
    echo "== $name"
    if "$@"; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
        failures+=("$name")
    fi
}

# sources, lock, testbench and mutants, and the refusal of a model that never
# chooses the outer candidates
run bench signoff run signoff/dea.toml --only lock,design,bench,coverage,mutants --out build/signoff-ci
run candidates-refusal make candidates-broken

# release 1.1: the patch applied to a copy, and the same checks of its sources
# and testbench by the ECO's configuration
run eco-source make eco-source
run eco-bench signoff run signoff/dea_eco_base.toml --only lock,design,bench --out build/signoff-ci-eco

# the 1.25 GHz grade: its design description (release 1.1 with both clocks
# at the grade's periods) and the locked bench of release 1.1 at 0.8 ns
run grade-source make grade-source GRADE=1g25 RELEASE=1.1
run grade-bench signoff run signoff/dea_1g25.toml --only lock,design,bench --out build/signoff-ci-grade

# release 1.2 of the grade: both patches applied to a copy, and its bench at
# 0.8 ns with coverage and mutants of the patched rtl
run metal-source make metal-source GRADE=1g25 RELEASE=1.2
run metal-bench signoff run signoff/dea_1g25_metal.toml --only lock,design,bench,coverage,mutants \
    --out build/signoff-ci-metal

# the half-width 10 derivative: its copy with the derivative's patch, the
# bench at 10 with coverage and mutants of its rtl, and its flow through
# placement with the floorplan check, which must refuse a netlist at 8
run hw10-source make hw10-source
run hw10-bench signoff run signoff/dea_hw10.toml --only lock,design,bench,coverage,mutants --out build/signoff-ci-hw10
run hw10-placement make place DERIVATIVE=hw10
run hw10-early make early DERIVATIVE=hw10
run hw10-floorplan make check-floorplan DERIVATIVE=hw10
run hw10-floorplan-refusal make check-floorplan-half-width-broken DERIVATIVE=hw10

# the grade's low-power build: its copy with the low-power patch, the patch
# check's refusal of a bench change, the locked bench at 0.8 ns with coverage
# and mutants of its rtl, and its flow through placement in release 1.1's
# outlines, which are built first, with the floorplan check
lp="GRADE=1g25 RELEASE=1.2 LOWPOWER=1"
run lp-source make lp-source $lp
run lp-patch-refusal make lp-patch-broken $lp
run lp-bench signoff run signoff/dea_1g25_lp.toml --only lock,design,bench,coverage,mutants --out build/signoff-ci-lp
for variant in base narrow; do
    run "lp-placement $variant" make place VARIANT=$variant $lp
    run "lp-floorplan $variant" make check-floorplan VARIANT=$variant $lp
done

# the derivative with eight 256 x 256 row memories: its copy with the
# memory patch, the patch check's refusal of a bench change, the locked
# bench at 0.8 ns with coverage and mutants of its rtl, and its flow through
# placement in both outlines with the floorplan check and the constraints
# and taps of the placed layout, which must derate the new memory
m8="DERIVATIVE=m8"
run m8-source make m8-source $m8
run m8-patch-refusal make m8-patch-broken $m8
run m8-bench signoff run signoff/dea_1g25_m8.toml --only lock,design,bench,coverage,mutants --out build/signoff-ci-m8
for variant in base narrow; do
    run "m8-placement $variant" make place VARIANT=$variant $m8
    run "m8-floorplan $variant" make check-floorplan VARIANT=$variant $m8
    run "m8-early $variant" make early VARIANT=$variant $m8
done
run m8-floorplan-refusal make check-floorplan-test $m8

# release 1.2 with its errata corrected: each level's copy with the errata
# patches applied last, the bench with the corrected model and the errata
# tests at the level's clocks, coverage and mutants of the corrected rtl at
# both half-widths, the errata tests' refusal of release 1.2 as released,
# the pairing tests' refusal of the errata without the pairing patch,
# and the corrected eight-memory derivative through placement with the
# constraints and taps of the placed layout
errata="GRADE=1g25 RELEASE=1.2 ERRATA=1"
run errata-source make metal-source $errata
run errata-bench signoff run signoff/dea_1g25_errata.toml --only lock,design,bench,coverage,mutants \
    --out build/signoff-ci-errata
run errata-refusal make errata-broken $errata
run pairing-refusal make pairing-broken $errata
run hw10-errata-source make hw10-source DERIVATIVE=hw10 ERRATA=1
run hw10-errata-bench signoff run signoff/dea_hw10_errata.toml --only lock,design,bench,coverage,mutants \
    --out build/signoff-ci-hw10-errata
run lp-errata-source make lp-source $lp ERRATA=1
run lp-errata-bench signoff run signoff/dea_1g25_lp_errata.toml --only lock,design,bench --out build/signoff-ci-lp-errata
run m8-errata-source make m8-source $m8 ERRATA=1
run m8-errata-bench signoff run signoff/dea_1g25_m8_errata.toml --only lock,design,bench --out build/signoff-ci-m8-errata
for variant in base narrow; do
    run "m8-errata-placement $variant" make place VARIANT=$variant $m8 ERRATA=1
    run "m8-errata-early $variant" make early VARIANT=$variant $m8 ERRATA=1
done

# synthesis and the flow through placement, which stops on an unconstrained
# endpoint, a constraint that matches nothing, a misplaced macro or an
# unconnected supply
run synthesis make synth
run placement make place
run equivalence make equivalence

# constraints and taps of the placed design
run early make early

# floorplan and scan targets, and the check's own refusal of a turned memory
# and of unbalanced chains
run floorplan make check-floorplan
run floorplan-refusal make check-floorplan-test
run scan-balance-refusal make check-scan-balance-test

# the project's own checks on the placed netlist, each beside a case it
# must refuse
run vt-share make check-vt
run vt-share-refusal make check-vt-broken
run four-state make four-state
run four-state-refusal make four-state-broken
run scan-shift make scan-shift
run scan-shift-refusal make scan-shift-broken

# the narrow outline from the same netlist
run narrow-placement make place VARIANT=narrow
run narrow-floorplan make check-floorplan VARIANT=narrow

for name in "${failures[@]}"; do
    echo "failed: $name"
done
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
