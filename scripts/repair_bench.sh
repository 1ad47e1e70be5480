#!/bin/sh
# Register port, MBIST handshake, power-up, TAP reset and swap decode cases of fsu_top
# (tb/fsu_repair_tb.sv), on Verilator as sign-off builds a bench: --binary --timing. Every run must end
# in BENCH PASS.
# usage: scripts/repair_bench.sh [RTL_DIR]
# RTL_DIR, as an argument or in the environment, replaces rtl/ (for example a copy exported from an
# earlier commit); models/ still come from the checkout.
set -u

say_fail() {
  echo "REPAIR BENCH FAIL $1"
  exit 1
}

root=$(cd "$(dirname "$0")/.." && pwd)
rtl=${1:-${RTL_DIR:-$root/rtl}}
out=${REPAIR_BENCH_DIR:-$root/build/repair_bench}
jobs=${REPAIR_BENCH_JOBS:-4}
kit=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}/verilog/stdcell
mkdir -p "$out"
cd "$root" || say_fail "cannot enter $root"

for tool in verilator python3 timeout xargs; do
  command -v $tool > /dev/null || say_fail "$tool not found"
done
[ -d "$kit" ] || say_fail "missing $kit"
[ -d "$rtl" ] || say_fail "missing $rtl"
[ "$jobs" -ge 1 ] && [ "$jobs" -le 4 ] || say_fail "REPAIR_BENCH_JOBS must be 1 to 4"

# every file of the RTL copy, package first, so that a copy may add or drop modules
[ -f "$rtl/fsu_pkg.sv" ] || say_fail "missing $rtl/fsu_pkg.sv"
sources=$rtl/fsu_pkg.sv
for file in "$rtl"/*.sv; do
  [ "$file" = "$rtl/fsu_pkg.sv" ] || sources="$sources $file"
done

# kit cells in the RTL: the combinational ones from gl_cell_models.py, the clock gate from here, as in
# scripts/gating_bench.sh
cells=$(cat $sources | grep -o '\b[A-Za-z0-9]*_ASAP7_75t_[LR]\b' | sort -u)
[ -n "$cells" ] || say_fail "no kit cell found in the RTL"
: > "$out/cells_used.v"
gate_model=0
for cell in $cells; do
  case $cell in
    ICGx1_ASAP7_75t_L) gate_model=1 ;;
    ICG*) say_fail "no model of $cell" ;;
    *) echo "  $cell u_cell ();" >> "$out/cells_used.v" ;;
  esac
done
: > "$out/cells.v"
if [ -s "$out/cells_used.v" ]; then
  python3 scripts/gl_cell_models.py "$out/cells.v" "$kit" "$out/cells_used.v" > "$out/cells.log" 2>&1 || {
    cat "$out/cells.log"
    say_fail "cell models"
  }
fi
if [ $gate_model = 1 ]; then
  cat >> "$out/cells.v" << 'END'
module ICGx1_ASAP7_75t_L (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg state;

  always_latch if (!CLK) state = ENA | SE;
  assign GCLK = CLK & state;
endmodule
END
fi

# flops start from values that +verilator+rand+reset chooses at run time
objects=$out/obj
rm -rf "$objects"
build_start=$(date +%s)
timeout 900 verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --x-assign unique --x-initial unique --top-module fsu_repair_tb -j "$jobs" -Mdir "$objects" \
  -o fsu_repair_tb "$out/cells.v" models/*.v $sources tb/fsu_repair_tb.sv > "$out/compile.log" 2>&1 || {
  tail -40 "$out/compile.log"
  say_fail "compile"
}
[ -x "$objects/fsu_repair_tb" ] || say_fail "no model built, see $out/compile.log"
echo "built in $(($(date +%s) - build_start)) s"

# directed runs start from zeros, so that only the power-up runs depend on the start state
runs="test=reg_reset_reserve
test=slow_reader reader=tap period_ns=0 resume=100
test=slow_reader reader=tap period_ns=0 resume=1000
test=slow_reader reader=tap period_ns=0 resume=3000
test=slow_reader reader=tap period_ns=20
test=slow_reader reader=tap period_ns=500
test=slow_reader reader=tap period_ns=2000
test=slow_reader reader=tap period_ns=4000
test=slow_reader reader=tap period_ns=6000
test=slow_reader reader=reg period_ns=10
test=slow_reader reader=reg period_ns=4000
test=slow_reader reader=reg period_ns=6000
test=tlr_withdraw
test=swap_term"
seed=1
while [ $seed -le 100 ]; do
  if [ $seed -le 2 ]; then
    runs="$runs
test=powerup seed=$seed first_run"
  else
    runs="$runs
test=powerup seed=$seed"
  fi
  seed=$((seed + 1))
done
while [ $seed -le 120 ]; do
  runs="$runs
test=powerup seed=$seed core_last"
  seed=$((seed + 1))
done
echo "$runs" > "$out/runs.txt"

# one run: its log and a result line in NAME.result
cat > "$out/run_one.sh" << 'END'
out=$1
shift
name=$(echo "$*" | tr ' ' ',')
args=""
start_state=+verilator+rand+reset+0
for word in "$@"; do
  args="$args +$word"
  case $word in
    seed=*) start_state="+verilator+rand+reset+2 +verilator+seed+${word#seed=}" ;;
  esac
done
start=$(date +%s)
timeout 300 "$out/obj/fsu_repair_tb" $args $start_state > "$out/$name.log" 2>&1
status=$?
seconds=$(($(date +%s) - start))
last=$(grep -v '^\s*$' "$out/$name.log" | grep -v '^- ' | tail -1)
if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$out/$name.log"; then
  echo "PASS  $name  (${seconds} s)" > "$out/$name.result"
else
  reason=$(grep -m1 "BENCH FAIL" "$out/$name.log")
  [ -n "$reason" ] || reason="exit $status, last line: $last"
  [ $status -eq 124 ] && reason="timed out after 300 s"
  echo "FAIL  $name  (${seconds} s)  $reason" > "$out/$name.result"
fi
END

rm -f "$out"/*.result
run_start=$(date +%s)
xargs -P "$jobs" -L 1 sh "$out/run_one.sh" "$out" < "$out/runs.txt"

failed=0
total=0
while read -r run; do
  total=$((total + 1))
  name=$(echo "$run" | tr ' ' ',')
  if [ -f "$out/$name.result" ]; then
    cat "$out/$name.result"
    grep -q '^PASS' "$out/$name.result" || failed=$((failed + 1))
  else
    echo "FAIL  $name  no result"
    failed=$((failed + 1))
  fi
done < "$out/runs.txt"
echo "runs took $(($(date +%s) - run_start)) s on $jobs jobs"

if [ $failed -ne 0 ]; then
  say_fail "$failed of $total runs; logs in $out"
fi
echo "REPAIR BENCH PASS $total of $total runs"
