#!/usr/bin/env bash
# the checks of every landing, in order; each step passes or fails on its exit code
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    echo "=== $name: $*"
    local start=$SECONDS
    if "$@"; then
        passed=$((passed + 1))
        echo "=== $name: pass ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "=== $name: FAIL ($((SECONDS - start)) s)"
    fi
}

# function at both levels
step pipe_function signoff run signoff/eic_pipe.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_pipe_function
step top_function signoff run signoff/eic_top.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_top_function

# drop counters past bit 24, a directed run too long for the sign-off's short set
step drop_count make drop_count_bench

# partition through global placement, then equivalence
step pipe_flow make ci-flow

# constraints before routing, every level, with the memories' derived views that the configurations name
step sram_views make sram-views
step pipe_early signoff run signoff/eic_pipe.toml --early build/eic_pipe/3_3_place_gp.def --out build/signoff/ci_pipe_early
step top_synth make synth-top
step top_early signoff run signoff/eic_top.toml --early build/eic_top/1_synth.v --out build/signoff/ci_top_early

# floorplan and scan targets on the placed partition
step pipe_floorplan make check-floorplan-pipe

# the hold cell count must fail a top with one scan shift hold cell over its limit, and a chain report
# that differs from the layout
step hold_cells_case bash -c 'out=$(make hold_cells_case); grep -q "^FAIL hold_cells: 51 hold cells on scan shift" <<< "$out" &&
    grep -q "^FAIL hold_cells: 3 links of tests/cases/hold_cells_top_chains_swapped.txt" <<< "$out"'

# the instance count refuses a spare cell that is not fixed
step spare_not_fixed bash -c 'python3 checks/count_instances.py --pipe-def tests/cases/spare_not_fixed.def \
    --top-def tests/cases/spare_not_fixed.def | grep -qx "FAIL count_instances: the spare cell spare_c00_nand2 .* is not fixed"'

# the memories' derived views must refuse a changed timing value, and the IR split a solver's figure
# that its own segments do not give
step sram_view_case make check_sram_views_case
step ir_layers_case make ir_layers_case

for name in "${failures[@]}"; do
    echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
