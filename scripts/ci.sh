#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/.."

# sources, lock and testbench
signoff run signoff/dea.toml --only lock,design,bench --out build/signoff-ci

# synthesis and the flow through placement, which stops on an unconstrained
# endpoint, a constraint that matches nothing, a misplaced macro or an
# unconnected supply
make synth
make place
make equivalence

# constraints and taps of the placed design
make early

# floorplan and scan targets, and the check's own refusal of a turned memory
make check-floorplan
make check-floorplan-test

# the narrow outline from the same netlist
make place VARIANT=narrow
make check-floorplan VARIANT=narrow
