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

# release 1.0 of both revisions from the frozen netlist, then release 1.1 of
# each by the functional ECO on its routed release 1.0 database
variants=(base narrow)
releases=(1.0 1.1)
declare -A built
for release in "${releases[@]}"; do
    for variant in "${variants[@]}"; do
        key=$release/$variant
        built[$key]=0
        if [ "$release" = 1.1 ] && [ "${built[1.0/$variant]}" -eq 0 ]; then
            skip "build $key" "1.0/$variant"
            continue
        fi
        if run "build $key" make final views VARIANT="$variant" RELEASE="$release"; then
            built[$key]=1
        fi
    done
done

# the sign-off command on each, into its own default folder; the narrow
# revision's pins are held to the base layout, so it needs that too
declare -A config
config[1.0/base]=signoff/dea.toml
config[1.0/narrow]=signoff/dea_narrow.toml
config[1.1/base]=signoff/dea_eco_base.toml
config[1.1/narrow]=signoff/dea_eco_narrow.toml
for release in "${releases[@]}"; do
    for variant in "${variants[@]}"; do
        key=$release/$variant
        if [ "${built[$key]}" -eq 1 ] && [ "${built[1.0/base]}" -eq 1 ]; then
            run "signoff $key" signoff run "${config[$key]}" --record
        else
            skip "signoff $key" "$key or 1.0/base"
        fi
    done
done

# the project's own checks on the rtl of each release and on the final
# netlists and layouts, and the power report of each whole run
for release in "${releases[@]}"; do
    run "four-state $release" make four-state RELEASE="$release"
    for variant in "${variants[@]}"; do
        key=$release/$variant
        if [ "${built[$key]}" -eq 1 ]; then
            run "power $key" make power VARIANT="$variant" RELEASE="$release"
        else
            skip "power $key" "$key"
        fi
    done
done
run power-refusal make power-broken
if [ "${built[1.1/base]}" -eq 1 ]; then
    run functional-eco-refusal make functional-eco-broken VARIANT=base RELEASE=1.1
else
    skip functional-eco-refusal 1.1/base
fi
for release in "${releases[@]}"; do
    for variant in "${variants[@]}"; do
        key=$release/$variant
        if [ "$release" = 1.1 ]; then
            netlist=build/eco/$variant/final.v
        else
            netlist=build/$variant/final.v
        fi
        for check in frozen-equivalence frozen-equivalence-broken scan-shift check-vt check-floorplan; do
            if [ "${built[$key]}" -eq 1 ]; then
                run "$check $key" make "$check" VARIANT="$variant" RELEASE="$release" \
                    CHECK_NETLIST="$netlist" CHECK_LAYOUT=final
            else
                skip "$check $key" "$key"
            fi
        done
    done
done

for name in "${failures[@]}"; do
    echo "failed: $name"
done
echo "signoff: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
