#!/usr/bin/env bash
# checks run on every landing; each step must pass
#
# The steps run in two lanes side by side: the top's bench, coverage and
# mutants (the longest step, about 21 minutes alone at stop 17's 23.5) with
# the MBIST cycle count that reads its report, and everything else. Each step
# writes its verdict to build/ci/NAME.status; the count at the end reads those
# files, and a step that wrote none counts as failed.
set -uo pipefail
SELF="$(readlink -f "$0")"
cd "$(dirname "$SELF")/.."
rm -rf build/ci
mkdir -p build/ci
# cores for each lane's signoff and flow steps; 6 + 8 of the machine's 15
BENCH_CORES=${CI_BENCH_CORES:-6}
FLOW_CORES=${CI_FLOW_CORES:-8}
STEPS=""

step() {
    local name="$1"
    shift
    local log="build/ci/$name.log"
    local start=$SECONDS
    echo "ci: $name"
    if "$@" >"$log" 2>&1; then
        echo passed >"build/ci/$name.status"
        echo "ci: $name passed ($((SECONDS - start)) s)"
    else
        echo failed >"build/ci/$name.status"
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

# before the lanes part, since the benches read the cases and the views:
# model and generated cases
step model-test python3 model/test_model.py
step cases-current bash -c 'python3 model/gen_cases.py && git diff --exit-code --stat -- tests/cases'

# the memories' views that the sign-off configurations name
step macro-views python3 scripts/macro_views.py build/macro_views

# bench lane: bench, coverage and mutants on the top's RTL, and the MBIST
# cycle count from that bench's report
bench_lane() {
    step top-bench signoff_step build/ci/top-bench.out signoff/fsu_top.toml -j "$BENCH_CORES" \
        --only lock,design,bench,coverage,mutants --out build/ci/so-top-bench
    step mbist-cycles python3 scripts/check_targets.py mbist build/ci/so-top-bench/bench
}
STEPS="$STEPS top-bench mbist-cycles"
bench_lane &
bench_pid=$!

# main lane

# the slice's bench on its RTL
step slice-bench signoff_step build/ci/slice-bench.out signoff/fsu_slice.toml --only lock,design,bench --out build/ci/so-slice-bench

# four-state reset check
step reset-x bash scripts/reset_x_check.sh

# directed clock-gating cases beside the locked bench
step gating-bench sh scripts/gating_bench.sh

# the arbiter alone at 4 and 2 lanes
step arbiter-bench sh scripts/arbiter_bench.sh

# the gather alone at 4 and 2 lanes
step gather-bench sh scripts/gather_bench.sh

# line fill against sample reads at the top, at 4 lanes
step line-order-bench sh scripts/line_order_bench.sh

# register port reset, MBIST readers, power-up, Test-Logic-Reset and swap decode
step repair-bench sh scripts/repair_bench.sh

# the slice through global placement, the top through synthesis
step slice-place make --no-print-directory -f flow/flow.mk slice-gp NUM_CORES="$FLOW_CORES"
step top-netlist make --no-print-directory -f flow/flow.mk top-netlist NUM_CORES="$FLOW_CORES"

# constraints against the limits on the placed slice and the synthesized top
step slice-early signoff_step build/ci/slice-early.out signoff/fsu_slice.toml --early build/flow/slice/results/asap7/fsu_slice/base/3_3_place_gp.odb
step top-early signoff_step build/ci/top-early.out signoff/fsu_top.toml --early build/flow/top/results/asap7/fsu_top/base/1_2_yosys.v

# floorplan, scan and layer targets on the placed slice
step floorplan-check openroad -exit -no_init -python scripts/check_floorplan.py build/flow/slice/results/asap7/fsu_slice/base/3_3_place_gp.odb

# the top's floorplan on the placed slice's abstract: outline, keep-out, pin
# sides, macros and layers
step top-floorplan make --no-print-directory ci-top-floorplan NUM_CORES="$FLOW_CORES"
step top-floorplan-check openroad -exit -no_init -python scripts/check_floorplan.py --floorplan \
    build/ci/top-floorplan/top/results/asap7/fsu_top/base/2_floorplan.odb

wait "$bench_pid"

# the verdicts; every step named in this file counts
STEPS="$STEPS $(sed -n 's/^ *step \([a-z0-9-]*\) .*/\1/p' "$SELF" | grep -v -x -e top-bench -e mbist-cycles | tr '\n' ' ')"
passed=0
failed=0
failures=""
for name in $STEPS; do
    if [ "$(cat "build/ci/$name.status" 2>/dev/null)" = passed ]; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
        failures="$failures $name"
    fi
done
echo "ci: $passed passed, $failed failed"
[ $failed -eq 0 ] || { echo "ci: failed steps:$failures"; exit 1; }
