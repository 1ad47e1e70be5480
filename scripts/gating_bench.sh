#!/bin/sh
# Directed clock-gating cases beside the locked bench (tb/fsu_gating_tb.sv), on Verilator as sign-off
# builds a bench: --binary --timing. Every run must end in BENCH PASS.
# usage: scripts/gating_bench.sh [RTL_DIR]
# RTL_DIR replaces rtl/ (for example a scratch copy with a broken enable); tests/cases and models/
# still come from the checkout.
set -u

say_fail() {
  echo "GATING BENCH FAIL $1"
  exit 1
}

root=$(cd "$(dirname "$0")/.." && pwd)
rtl=${1:-$root/rtl}
out=${GATING_BENCH_DIR:-$root/build/gating_bench}
jobs=${GATING_BENCH_JOBS:-2}
kit=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}/verilog/stdcell
mkdir -p "$out"
cd "$root" || say_fail "cannot enter $root"

for tool in verilator python3 timeout; do
  command -v $tool > /dev/null || say_fail "$tool not found"
done
[ -d "$kit" ] || say_fail "missing $kit"
[ -d "$rtl" ] || say_fail "missing $rtl"

files=$(python3 -c "import json; print(' '.join(json.load(open('designs/fsu_top.json'))['files']))") ||
  say_fail "cannot read designs/fsu_top.json"
sources=""
for file in $files; do
  case $file in
    rtl/*) file=$rtl/${file#rtl/} ;;
  esac
  [ -f "$file" ] || say_fail "missing $file"
  sources="$sources $file"
done

# kit cells in the RTL: the combinational ones from gl_cell_models.py, the clock gate from here,
# because that script models only flip-flops and latches among the sequential cells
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

# the kit's gate: a latch open while CLK is low holds ENA or SE, and GCLK is CLK and the latch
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

objects=$out/obj
rm -rf "$objects"
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --top-module fsu_gating_tb \
  +define+FSU_MEMORY_FAULTS -j "$jobs" -Mdir "$objects" -o fsu_gating_tb \
  "$out/cells.v" models/*.v $sources tb/fsu_gating_tb.sv > "$out/compile.log" 2>&1 || {
  tail -40 "$out/compile.log"
  say_fail "compile"
}

runs="test=model_check
test=mbist_kept
test=reset_kept
test=reset_line_kept
test=reset_held_start
test=mbist_fail_clear
test=mbist_last_read
test=grant_stress
test=grant_stress seed=7 samples=4000"

failed=0
total=0
echo "$runs" > "$out/runs.txt"
while read -r run; do
  total=$((total + 1))
  name=$(echo "$run" | tr ' ' ',')
  args=""
  for word in $run; do
    args="$args +$word"
  done
  start=$(date +%s)
  timeout 900 "$objects/fsu_gating_tb" $args +period_ns=0.943 > "$out/$name.log" 2>&1
  status=$?
  seconds=$(($(date +%s) - start))
  last=$(grep -v '^\s*$' "$out/$name.log" | grep -v '^- ' | tail -1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$out/$name.log"; then
    echo "PASS  $name  (${seconds} s)"
  else
    failed=$((failed + 1))
    reason=$(grep -m1 "BENCH FAIL" "$out/$name.log")
    [ -n "$reason" ] || reason="exit $status, last line: $last"
    echo "FAIL  $name  (${seconds} s)  $reason"
  fi
done < "$out/runs.txt"

if [ $failed -ne 0 ]; then
  say_fail "$failed of $total runs; logs in $out"
fi
echo "GATING BENCH PASS $total of $total runs"
