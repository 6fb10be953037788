#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/.."
export TMPDIR=/tmp

# Every level from a clean checkout: releases 1.0 and 1.1 of the 1.125 GHz
# part, the 1.25 GHz grade, its spare base and release 1.2, the metal-only
# ECO on the spare base, both revisions each, the half-width 10 derivative
# in its one outline, the grade's low-power build and its derivative with
# eight 256 x 256 row memories in both outlines, and the four levels of
# release 1.2's function again with the errata corrected: the grade, the
# low-power build and the eight-memory derivative in both outlines and the
# half-width 10 derivative in its own. The errata levels get the whole
# sign-off and the project's own checks. The released layouts (every other
# level) are rebuilt and their final layouts compared with the SHA-256 sums
# recorded at their release (runs/release_layouts.sha256), and their
# constraints and slack are judged again under the configurations as they
# stand; SIGNOFF_RELEASES=all gives them whole sign-off runs and their own
# checks as well, which takes this past eight hours.
scope=${SIGNOFF_RELEASES:-grade}
case $scope in
    grade | all) ;;
    *) echo "SIGNOFF_RELEASES must be grade or all, not $scope" >&2; exit 2 ;;
esac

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
        return 1
    fi
}

# the checks of a revision whose build failed would judge stale results, so
# they count as failed without running
skip() {
    echo "== $1: not run, the build of $2 failed"
    failed=$((failed + 1))
    failures+=("$1")
}

# make's settings of each level
declare -A level_args
level_args[1.0]="RELEASE=1.0"
level_args[1.1]="RELEASE=1.1"
level_args[1g25]="RELEASE=1.1 GRADE=1g25"
level_args[spare]="RELEASE=1.1 GRADE=1g25 SPARES=1"
level_args[1.2]="RELEASE=1.2 GRADE=1g25"
level_args[hw10]="DERIVATIVE=hw10"
level_args[lp]="RELEASE=1.2 GRADE=1g25 LOWPOWER=1"
level_args[m8]="DERIVATIVE=m8"
level_args[1.2e]="RELEASE=1.2 GRADE=1g25 ERRATA=1"
level_args[hw10e]="DERIVATIVE=hw10 ERRATA=1"
level_args[lpe]="RELEASE=1.2 GRADE=1g25 LOWPOWER=1 ERRATA=1"
level_args[m8e]="DERIVATIVE=m8 ERRATA=1"
declare -A level_build
level_build[1.0]=build
level_build[1.1]=build/eco
level_build[1g25]=build/1g25
level_build[spare]=build/1g25/spare
level_build[1.2]=build/1g25/metal
level_build[hw10]=build/hw10
level_build[lp]=build/1g25/lp
level_build[m8]=build/1g25/m8
level_build[1.2e]=build/1g25/errata
level_build[hw10e]=build/hw10/errata
level_build[lpe]=build/1g25/lp/errata
level_build[m8e]=build/1g25/m8/errata

# levels signed off in full by every run; the others are released
variants=(base narrow)
levels=(1.0 1.1 1g25 spare 1.2 hw10 lp m8 1.2e hw10e lpe m8e)
full_levels=(1.2e hw10e lpe m8e)
declare -A built

# whether a level gets the whole sign-off and its own checks in this run
in_full() {
    [[ " ${full_levels[*]} " == *" $1 "* ]] || [ "$scope" = all ]
}

# the derivative has one outline
level_variants() {
    if [ "$1" = hw10 ] || [ "$1" = hw10e ]; then echo base; else echo "${variants[@]}"; fi
}

# the netlists that both revisions of a level share come first, so that the
# two revisions can then be built side by side
run "synthesis 1.0" make synth
run "synthesis 1.1" make eco-synth
run "synthesis 1g25" make grade-source grade-synth ${level_args[1g25]}
run "synthesis 1.2" make metal-source metal-synth ${level_args[1.2]}
run "synthesis hw10" make hw10-source hw10-synth ${level_args[hw10]}
run "synthesis lp" make lp-source lp-synth ${level_args[lp]}
run "lp-patch-refusal" make lp-patch-broken ${level_args[lp]}
run "synthesis m8" make m8-source m8-synth ${level_args[m8]}
run "m8-patch-refusal" make m8-patch-broken ${level_args[m8]}
for level in 1.2e hw10e lpe m8e; do
    case $level in
        1.2e) targets="metal-source metal-synth" ;;
        hw10e) targets="hw10-source hw10-synth" ;;
        lpe) targets="lp-source lp-synth" ;;
        m8e) targets="m8-source m8-synth" ;;
    esac
    run "synthesis $level" make $targets ${level_args[$level]}
done

# release 1.0 of both revisions from the frozen netlist, release 1.1 of each
# by the functional ECO on its routed release 1.0 database, the grade and
# its spare base from the grade's frozen netlist in the outlines of release
# 1.1, and release 1.2 by the metal ECO on the routed spare base
mkdir -p build/logs
for level in "${levels[@]}"; do
    declare -A pids=()
    for variant in $(level_variants "$level"); do
        key=$level/$variant
        built[$key]=0
        needs=
        if [ "$level" = 1.1 ] && [ "${built[1.0/$variant]}" -eq 0 ]; then
            needs=1.0/$variant
        elif [[ " 1g25 spare lp m8 1.2e lpe m8e " == *" $level "* ]]; then
            if [ "${built[1.1/base]}" -eq 0 ] || [ "${built[1.1/narrow]}" -eq 0 ]; then
                needs="1.1/base or 1.1/narrow"
            fi
        elif [ "$level" = 1.2 ] && [ "${built[spare/$variant]}" -eq 0 ]; then
            needs=spare/$variant
        fi
        if [ -n "$needs" ]; then
            skip "build $key" "$needs"
            continue
        fi
        make final views VARIANT="$variant" ${level_args[$level]} > "build/logs/build_${level}_$variant.log" 2>&1 &
        pids[$variant]=$!
    done
    for variant in "${!pids[@]}"; do
        key=$level/$variant
        wait "${pids[$variant]}"
        status=$?
        echo "== build $key"
        grep -h "^outline\|^worst slack\|^tns\|^functional ECO\|^metal ECO: [0-9]\|^spare\|^recover: [0-9]\|^hold ECO\|^all \|^FAIL\|^pass" \
            "build/logs/build_${level}_$variant.log"
        if [ "$status" -eq 0 ]; then
            passed=$((passed + 1))
            built[$key]=1
        else
            tail -20 "build/logs/build_${level}_$variant.log"
            failed=$((failed + 1))
            failures+=("build $key")
        fi
    done
    unset pids
done

# the released levels stand as released: their final layouts are the ones
# whose sums were recorded at their release
run "release layouts" sha256sum --check runs/release_layouts.sha256

# the sign-off command on each, into its own folder
declare -A config
config[1.0/base]=signoff/dea.toml
config[1.0/narrow]=signoff/dea_narrow.toml
config[1.1/base]=signoff/dea_eco_base.toml
config[1.1/narrow]=signoff/dea_eco_narrow.toml
config[1g25/base]=signoff/dea_1g25.toml
config[1g25/narrow]=signoff/dea_1g25_narrow.toml
config[spare/base]=signoff/dea_1g25_spare.toml
config[spare/narrow]=signoff/dea_1g25_spare_narrow.toml
config[1.2/base]=signoff/dea_1g25_metal.toml
config[1.2/narrow]=signoff/dea_1g25_metal_narrow.toml
config[hw10/base]=signoff/dea_hw10.toml
config[lp/base]=signoff/dea_1g25_lp.toml
config[lp/narrow]=signoff/dea_1g25_lp_narrow.toml
config[m8/base]=signoff/dea_1g25_m8.toml
config[m8/narrow]=signoff/dea_1g25_m8_narrow.toml
config[1.2e/base]=signoff/dea_1g25_errata.toml
config[1.2e/narrow]=signoff/dea_1g25_errata_narrow.toml
config[hw10e/base]=signoff/dea_hw10_errata.toml
config[lpe/base]=signoff/dea_1g25_lp_errata.toml
config[lpe/narrow]=signoff/dea_1g25_lp_errata_narrow.toml
config[m8e/base]=signoff/dea_1g25_m8_errata.toml
config[m8e/narrow]=signoff/dea_1g25_m8_errata_narrow.toml
for level in "${levels[@]}"; do
    for variant in $(level_variants "$level"); do
        key=$level/$variant
        if [ "${built[$key]}" -ne 1 ]; then
            skip "signoff $key" "$key"
        elif in_full "$level"; then
            run "signoff $key" signoff run "${config[$key]}" --record
        else
            run "signoff sdc,slack $key" signoff run "${config[$key]}" --only sdc,slack \
                --out "build/signoff-constraints/$level-$variant"
        fi
    done
done

# the project's own checks on the rtl of each level and on the final
# netlists and layouts, and the power report of each whole run
for level in "${levels[@]}"; do
    in_full "$level" || continue
    run "four-state $level" make four-state ${level_args[$level]}
    for variant in $(level_variants "$level"); do
        key=$level/$variant
        if [ "${built[$key]}" -eq 1 ]; then
            run "power $key" make power VARIANT="$variant" ${level_args[$level]}
        else
            skip "power $key" "$key"
        fi
    done
done
if [ "${built[m8e/base]}" -eq 1 ]; then
    run power-refusal make power-broken ${level_args[m8e]}
else
    skip power-refusal m8e/base
fi
if [ "$scope" = all ]; then
    if [ "${built[1.2/base]}" -eq 1 ]; then
        run metal-eco-refusal make metal-eco-broken VARIANT=base ${level_args[1.2]}
    else
        skip metal-eco-refusal 1.2/base
    fi
    if [ "${built[1.1/base]}" -eq 1 ]; then
        run functional-eco-refusal make functional-eco-broken VARIANT=base RELEASE=1.1
    else
        skip functional-eco-refusal 1.1/base
    fi
fi
for level in "${levels[@]}"; do
    in_full "$level" || continue
    for variant in $(level_variants "$level"); do
        key=$level/$variant
        netlist=${level_build[$level]}/$variant/final.v
        for check in frozen-equivalence frozen-equivalence-broken scan-shift check-vt check-floorplan; do
            if [ "${built[$key]}" -eq 1 ]; then
                run "$check $key" make "$check" VARIANT="$variant" ${level_args[$level]} \
                    CHECK_NETLIST="$netlist" CHECK_LAYOUT=final
            else
                skip "$check $key" "$key"
            fi
        done
    done
done

# spare reach of the layouts with spares and its refusal of the grade's and
# of the derivative's without its spares, and the changes of release 1.2
# against its spare base, from the DEFs
for level in spare 1.2 hw10 lp m8 1.2e hw10e lpe m8e; do
    in_full "$level" || continue
    for variant in $(level_variants "$level"); do
        key=$level/$variant
        if [ "${built[$key]}" -eq 1 ]; then
            run "check-spares $key" make check-spares VARIANT="$variant" ${level_args[$level]}
        else
            skip "check-spares $key" "$key"
        fi
    done
done
for variant in "${variants[@]}"; do
    for level in spare lp m8 1.2e lpe m8e; do
        in_full "$level" || continue
        if [ "${built[$level/$variant]}" -eq 1 ] && [ "${built[1g25/$variant]}" -eq 1 ]; then
            run "spares-refusal $level/$variant" make check-spares-broken VARIANT="$variant" ${level_args[$level]}
        else
            skip "spares-refusal $level/$variant" "$level/$variant or 1g25/$variant"
        fi
    done
    in_full 1.2 || continue
    if [ "${built[1.2/$variant]}" -eq 1 ]; then
        run "metal-changes $variant" make metal-changes VARIANT="$variant" ${level_args[1.2]}
    else
        skip "metal-changes $variant" "1.2/$variant"
    fi
done

for level in hw10 hw10e; do
    if ! in_full $level; then
        :
    elif [ "${built[$level/base]}" -eq 1 ]; then
        run "spares-refusal $level" make check-spares-broken ${level_args[$level]}
        run "half-width-refusal $level" make check-floorplan-half-width-broken ${level_args[$level]}
    else
        skip "spares-refusal $level" $level/base
        skip "half-width-refusal $level" $level/base
    fi
done

# the gated row memory clocks: edges against chip enables on the workload
# and the refusal of a bypassed gate, and the lead, transition and input
# hold at each corner
for level in lp m8 lpe m8e; do
    in_full "$level" || continue
    for variant in "${variants[@]}"; do
        key=$level/$variant
        for check in sram-clock sram-clock-broken memory-clocks memory-clocks-broken; do
            if [ "${built[$key]}" -eq 1 ]; then
                run "$check $key" make "$check" VARIANT="$variant" ${level_args[$level]} \
                    CHECK_NETLIST=${level_build[$level]}/$variant/final.v
            else
                skip "$check $key" "$key"
            fi
        done
    done
done

# the grade's floorplan check must refuse the other revision's slot
for level in 1g25 spare 1.2 lp m8 1.2e lpe m8e; do
    in_full "$level" || continue
    for variant in "${variants[@]}"; do
        if [ "${built[$level/$variant]}" -eq 1 ]; then
            run "slot-refusal $level/$variant" make check-floorplan-slot-broken VARIANT="$variant" ${level_args[$level]}
        else
            skip "slot-refusal $level/$variant" "$level/$variant"
        fi
    done
done

for name in "${failures[@]}"; do
    echo "failed: $name"
done
echo "signoff: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
