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

# A step in the background writes its own log, shown when it is collected. The sign-off runs below are
# mostly one process each and share no output folder, so they run side by side.
declare -A pids
background() {
    local name=$1
    shift
    mkdir -p build/ci
    echo "=== $name: $* (in the background)"
    ( "$@" ) > "build/ci/$name.log" 2>&1 &
    pids[$name]=$!
}

collect() {
    local name
    for name in "$@"; do
        if wait "${pids[$name]}"; then
            passed=$((passed + 1))
            cat "build/ci/$name.log"
            echo "=== $name: pass"
        else
            failed=$((failed + 1))
            failures+=("$name")
            cat "build/ci/$name.log"
            echo "=== $name: FAIL"
        fi
    done
}

# function at both levels; the top's twelve runs must log what release 2.1's bench logged on release 2.1's
# RTL. The top's planted faults of the lost-request flag run in its sign-off, which make signoff runs.
background pipe_function signoff run signoff/eic_pipe.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_pipe_function
background top_function signoff run signoff/eic_top.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_top_function
collect pipe_function top_function
step bench_logs make bench_logs BENCH_RUN=build/signoff/ci_top_function
step bench_logs_case make bench_logs_case

# the registers behind the clock gates of release 2.2, each against a shadow loaded as in release 2.1,
# in the twelve runs; the case with a gate that misses its load must fail
step gate_shadow make gate_shadow
step gate_shadow_case make gate_shadow_case

# The partition's planted faults, each to be caught by the bench, which the function run leaves out. The
# check copies the project and its build, so it runs alone.
step pipe_faults signoff run signoff/eic_pipe.toml --only faults --out build/signoff/ci_pipe_faults

# drop counters past bit 24 and the status count wrapping to 0 with the lost-request flag set, directed
# runs too long for the sign-off's short set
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

# the derivative's partition through placement, its netlist against the RTL, its constraints before
# routing and its floorplan targets, with the header pins on M4 and M6
step wide_pipe_flow make PRODUCT=wide ci-flow
step wide_pipe_early signoff run signoff/eic_pipe_wide.toml --early build/eic_pipe_wide/3_3_place_gp.def --out build/signoff/ci_wide_pipe_early
step wide_pipe_floorplan make PRODUCT=wide check-floorplan-pipe

# the partition's utilization floor must refuse the placed partition under a floor raised to 60%
step utilization_floor_case make utilization_floor_case

# the hold cell count must fail a top with one scan shift hold cell over its limit, and a chain report
# that differs from the layout
step hold_cells_case bash -c 'out=$(make hold_cells_case); grep -q "^FAIL hold_cells: 51 hold cells on scan shift" <<< "$out" &&
    grep -q "^FAIL hold_cells: 3 links of tests/cases/hold_cells_top_chains_swapped.txt" <<< "$out"'

# the instance count refuses a spare cell that is not fixed
step spare_not_fixed bash -c 'python3 checks/count_instances.py --pipe-def tests/cases/spare_not_fixed.def \
    --top-def tests/cases/spare_not_fixed.def | grep -qx "FAIL count_instances: the spare cell spare_c00_nand2 .* is not fixed"'

# The checks tell a used spare by its connections. Each must refuse the spare case whose used flop is
# left on its tie net, and take the case whose flop is clocked, enabled and stitched like any other.
# That case is too small for the utilization target, on which alone both floorplan checks fail.
export tied="used spare flop spare_c00_flop has CLK, SE and SI on its tie net spare_c00_low"
step spare_tied_count_instances bash -c 'make -s spare_tied_count_instances |
    grep -qxF "FAIL count_instances: $tied in tests/cases/spare_tied_pipe.def"'
step spare_used_count_instances bash -c 'out=$(make -s spare_used_count_instances) &&
    grep -qx "used spares of eic_pipe, counted as logic: 1 HB1xp67, 1 NAND2x1, 1 NOR2x1, 1 SDFHx1" <<< "$out" &&
    grep -qx "PASS count_instances" <<< "$out"'
step spare_tied_check_floorplan bash -c 'make -s spare_tied_check_floorplan | grep -qxF "floorplan check: $tied"'
step spare_used_check_floorplan bash -c 'out=$(make -s spare_used_check_floorplan);
    grep -qx "scan: 9 flops in 8 chains of 2 1 1 1 1 1 1 1, 1 spare flops left out" <<< "$out" &&
    grep -q "floorplan check: 1 failures" <<< "$out" && grep -q "^floorplan check: utilization" <<< "$out"'
step spare_tied_check_floorplan_targets bash -c 'make -s spare_tied_check_floorplan_targets |
    grep -qxF "FAIL check_floorplan_targets: $tied"'
step spare_used_check_floorplan_targets bash -c 'out=$(make -s spare_used_check_floorplan_targets);
    grep -qx "used spares: 4 of those cells, 0.6 um2, counted as logic" <<< "$out" &&
    grep -q "^FAIL check_floorplan_targets: utilization" <<< "$out"'
step spare_tied_check_rules bash -c 'make -s spare_tied_check_rules | grep -qxF "FAIL check_rules: $tied"'
step spare_used_check_rules make -s spare_used_check_rules
step spare_tied_hold_cells bash -c 'make -s spare_tied_hold_cells | grep -qxF "FAIL hold_cells: $tied"'
step spare_used_hold_cells bash -c 'make -s spare_used_hold_cells |
    grep -qx "PASS hold_cells: 1 hold cells on scan shift paths in eic_pipe"'
step spare_tied_pipe_latency bash -c 'make -s spare_tied_pipe_latency | grep -qxF "pipe latency: $tied"'
step spare_used_pipe_latency bash -c 'out=$(make -s spare_used_pipe_latency) &&
    [ "$(grep -c "over 19 registers" <<< "$out")" -eq 10 ]'

# Every free spare must keep dont_touch, told free by its connections: the used spare case with all free
# spares held but cluster 01's tie cell must fail on that cell alone.
step spares_dont_touch_case bash -c 'out=$(make -s spares_dont_touch_case) && grep -qxF \
    "FAIL check_spares_dont_touch: 1 of 18 free spares of eic_pipe without dont_touch, the first spare_c01_tielo (TIELOx1_ASAP7_75t_R)" <<< "$out"'

# The top's LEF must keep release 1.2's outline and pins: a LEF with one pin moved must fail on that pin.
step top_pins_case bash -c 'out=$(make -s top_pins_case) && grep -qxF \
    "FAIL check_top_pins: 1 difference in tests/cases/top_pins_moved.lef, the first pin clk_cpu rectangle 1: expected M5 103.632 276.666 103.656 276.750, found M5 103.728 276.666 103.752 276.750" <<< "$out"'

# the metal-only change's wiring must refuse a branch above its layers, a moved component and a lost pin
# that no wire reaches
step eco_wires_case make eco_wires_case

# the comparison of a partition with its release must fail on a changed file
step release_files_case make release_files_case

# the memories' derived views must refuse a changed timing value, and the IR split a solver's figure
# that its own segments do not give
step sram_view_case make check_sram_views_case
step ir_layers_case make ir_layers_case

for name in "${failures[@]}"; do
    echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
