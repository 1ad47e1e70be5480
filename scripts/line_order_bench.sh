#!/bin/sh
# Line fill against sample reads at the top (tb/fsu_line_order_tb.sv), built at LANES = 4 with Verilator
# as sign-off builds a bench: --binary --timing. Every run must end in BENCH PASS.
# usage: scripts/line_order_bench.sh [RTL_DIR]
# RTL_DIR replaces rtl/; it is copied and only the copy's fsu_pkg::LANES_DEFAULT is set to 4.
set -u

say_fail() {
  echo "LINE ORDER BENCH FAIL $1"
  exit 1
}

root=$(cd "$(dirname "$0")/.." && pwd)
rtl=$(cd "${1:-$root/rtl}" 2> /dev/null && pwd) || say_fail "missing ${1:-$root/rtl}"
out=${LINE_ORDER_BENCH_DIR:-$root/build/line_order_bench}
jobs=${LINE_ORDER_BENCH_JOBS:-2}
seeds=${LINE_ORDER_BENCH_SEEDS:-"1 2 3 4"}
rounds=${LINE_ORDER_BENCH_ROUNDS:-12}
kit=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}/verilog/stdcell
mkdir -p "$out"
cd "$root" || say_fail "cannot enter $root"

for tool in verilator python3 timeout sed; do
  command -v $tool > /dev/null || say_fail "$tool not found"
done
[ -d "$kit" ] || say_fail "missing $kit"
[ -f "$rtl/fsu_pkg.sv" ] || say_fail "missing $rtl/fsu_pkg.sv"
[ -f "$rtl/fsu_top.sv" ] || say_fail "missing $rtl/fsu_top.sv"
[ -f tb/fsu_line_order_tb.sv ] || say_fail "missing tb/fsu_line_order_tb.sv"
[ -f scripts/gl_cell_models.py ] || say_fail "missing scripts/gl_cell_models.py"
models=""
for name in fakeram_256x64 fakeram_256x128 fakeregfile_128x64; do
  [ -f "models/$name.v" ] || say_fail "missing models/$name.v"
  models="$models models/$name.v"
done

# scratch copy of the RTL at 4 lanes
copy=$out/rtl
rm -rf "$copy"
mkdir -p "$copy"
cp "$rtl"/*.sv "$copy"/ || say_fail "cannot copy $rtl"
sed -E 's/(localparam int LANES_DEFAULT = )[0-9]+;/\14;/' "$rtl/fsu_pkg.sv" > "$copy/fsu_pkg.sv"
[ "$(grep -c 'localparam int LANES_DEFAULT = 4;' "$copy/fsu_pkg.sv")" = 1 ] ||
  say_fail "cannot set LANES_DEFAULT to 4 in a copy of $rtl/fsu_pkg.sv"
sources="$copy/fsu_pkg.sv"
for file in "$copy"/*.sv; do
  [ "$file" = "$copy/fsu_pkg.sv" ] || sources="$sources $file"
done

# kit cells in the RTL, modelled as in scripts/gating_bench.sh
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

# build
objects=$out/obj
rm -rf "$objects"
start=$(date +%s)
timeout 300 verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --top-module fsu_line_order_tb -j "$jobs" -Mdir "$objects" -o fsu_line_order_tb \
  "$out/cells.v" $models $sources tb/fsu_line_order_tb.sv > "$out/compile.log" 2>&1 || {
  tail -40 "$out/compile.log"
  say_fail "compile"
}
echo "built in $(($(date +%s) - start)) s from $rtl at LANES = 4"

# runs
failed=0
total=0
for seed in $seeds; do
  total=$((total + 1))
  name=seed$seed
  start=$(date +%s)
  timeout 120 "$objects/fsu_line_order_tb" +seed=$seed +rounds=$rounds > "$out/$name.log" 2>&1
  status=$?
  seconds=$(($(date +%s) - start))
  last=$(grep -v '^\s*$' "$out/$name.log" | grep -v '^- \|^%\|^Aborting' | tail -1)
  figures=$(grep -m1 '^line words' "$out/$name.log")
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$out/$name.log"; then
    echo "PASS  $name  (${seconds} s)  $figures"
  else
    failed=$((failed + 1))
    reason=$(grep -m1 "BENCH FAIL" "$out/$name.log")
    [ -n "$reason" ] || reason="exit $status, last line: $last"
    echo "FAIL  $name  (${seconds} s)  $reason"
  fi
done

if [ $failed -ne 0 ]; then
  say_fail "$failed of $total runs; logs in $out"
fi
echo "LINE ORDER BENCH PASS $total of $total runs"
