#!/usr/bin/env bash
# checks run on every landing; each step must pass
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=""

step() {
    local name="$1"
    shift
    local log="build/ci/$name.log"
    local start=$SECONDS
    echo "ci: $name"
    if "$@" >"$log" 2>&1; then
        passed=$((passed + 1))
        echo "ci: $name passed ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures="$failures $name"
        echo "ci: $name FAILED ($((SECONDS - start)) s); last lines of $log:"
        tail -n 30 "$log"
    fi
}

verdict() {
    # a signoff run passes here only with no failed check
    local log="$1"
    grep -q '^SIGNOFF \(PASS\|PARTIAL\|OPEN\)' "$log" && ! grep -q '^FAIL ' "$log"
}

signoff_step() {
    local log="$1"
    shift
    signoff run "$@" >"$log" 2>&1
    local status=$?
    cat "$log"
    [ $status -eq 0 ] && verdict "$log"
}

# model and generated cases
step model-test python3 model/test_model.py
step cases-current bash -c 'python3 model/gen_cases.py && git diff --exit-code --stat -- tests/cases'

# the memories' views that the sign-off configurations name
step macro-views python3 scripts/macro_views.py build/macro_views

# bench, coverage and mutants on the RTL, both levels
step top-bench signoff_step build/ci/top-bench.out signoff/fsu_top.toml --only lock,design,bench,coverage,mutants --out build/ci/so-top-bench
step mbist-cycles python3 scripts/check_targets.py mbist build/ci/so-top-bench/bench
step slice-bench signoff_step build/ci/slice-bench.out signoff/fsu_slice.toml --only lock,design,bench --out build/ci/so-slice-bench

# four-state reset check
step reset-x bash scripts/reset_x_check.sh

# directed clock-gating cases beside the locked bench
step gating-bench sh scripts/gating_bench.sh

# the slice through global placement, the top through synthesis
step slice-place make --no-print-directory -f flow/flow.mk slice-gp NUM_CORES=8
step top-netlist make --no-print-directory -f flow/flow.mk top-netlist NUM_CORES=8

# constraints against the limits on the placed slice and the synthesized top
step slice-early signoff_step build/ci/slice-early.out signoff/fsu_slice.toml --early build/flow/slice/results/asap7/fsu_slice/base/3_3_place_gp.odb
step top-early signoff_step build/ci/top-early.out signoff/fsu_top.toml --early build/flow/top/results/asap7/fsu_top/base/1_2_yosys.v

# floorplan, scan and layer targets on the placed slice
step floorplan-check openroad -exit -no_init -python scripts/check_floorplan.py build/flow/slice/results/asap7/fsu_slice/base/3_3_place_gp.odb

echo "ci: $passed passed, $failed failed"
[ $failed -eq 0 ] || { echo "ci: failed steps:$failures"; exit 1; }
