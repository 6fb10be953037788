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

# synthesis, every layout stage and the views of both revisions
variants=(base narrow)
declare -A built
for variant in "${variants[@]}"; do
    built[$variant]=0
    if run "build $variant" make final views VARIANT="$variant"; then
        built[$variant]=1
    fi
done

# the sign-off command on each revision, into its own default folder
for variant in "${variants[@]}"; do
    if [ "${built[$variant]}" -eq 1 ]; then
        run "signoff $variant" signoff run signoff/dea.toml -D variant="$variant" --record
    else
        skip "signoff $variant" "$variant"
    fi
done

# the project's own checks on the final netlists and layouts, and the power
# report of each whole run
run four-state make four-state
for variant in "${variants[@]}"; do
    if [ "${built[$variant]}" -eq 1 ]; then
        run "power $variant" make power VARIANT="$variant"
    else
        skip "power $variant" "$variant"
    fi
done
run power-refusal make power-broken
for variant in "${variants[@]}"; do
    netlist=build/$variant/final.v
    for check in eqcheck-frozen eqcheck-frozen-broken scan-shift check-vt check-floorplan; do
        if [ "${built[$variant]}" -eq 1 ]; then
            run "$check $variant" make "$check" VARIANT="$variant" CHECK_NETLIST="$netlist" CHECK_LAYOUT=final
        else
            skip "$check $variant" "$variant"
        fi
    done
done

for name in "${failures[@]}"; do
    echo "failed: $name"
done
echo "signoff: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
