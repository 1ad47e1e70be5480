#!/bin/sh
# Unit bench of the gather (tb/fsu_gather_tb.sv) at 4 and at 2 lanes, on the slice's memory wrappers and
# the project's macro models, built with Verilator as sign-off builds a bench: --binary --timing. Every
# run must end in BENCH PASS.
# usage: scripts/gather_bench.sh [RTL_DIR]
# RTL_DIR replaces rtl/ (for example a scratch copy with a broken write-through); models/ still comes
# from the checkout.
set -u

say_fail() {
  echo "GATHER BENCH FAIL $1"
  exit 1
}

root=$(cd "$(dirname "$0")/.." && pwd)
rtl=${1:-$root/rtl}
out=${GATHER_BENCH_DIR:-$root/build/gather_bench}
jobs=${GATHER_BENCH_JOBS:-2}
mkdir -p "$out"
cd "$root" || say_fail "cannot enter $root"

for tool in verilator timeout; do
  command -v $tool > /dev/null || say_fail "$tool not found"
done
[ -d "$rtl" ] || say_fail "missing $rtl"
[ -f tb/fsu_gather_tb.sv ] || say_fail "missing tb/fsu_gather_tb.sv"
sources=""
for name in fsu_pkg fsu_clock_gate fsu_sram_256x64 fsu_regfile_128x64 fsu_gather; do
  [ -f "$rtl/$name.sv" ] || say_fail "missing $rtl/$name.sv"
  sources="$sources $rtl/$name.sv"
done
models=""
for name in fakeram_256x64 fakeregfile_128x64; do
  [ -f "models/$name.v" ] || say_fail "missing models/$name.v"
  models="$models models/$name.v"
done

# the clock gate is the only kit cell in these modules; it is modelled as in scripts/gating_bench.sh
cells=$(cat $sources | grep -o '\b[A-Za-z0-9]*_ASAP7_75t_[LR]\b' | sort -u)
[ "$cells" = ICGx1_ASAP7_75t_L ] || say_fail "kit cells other than the clock gate: $cells"
cat > "$out/cells.v" << 'END'
module ICGx1_ASAP7_75t_L (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg state;

  always_latch if (!CLK) state = ENA | SE;
  assign GCLK = CLK & state;
endmodule
END

for lanes in 4 2; do
  objects=$out/obj$lanes
  rm -rf "$objects"
  timeout 300 verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --top-module fsu_gather_tb -GLANES=$lanes -j "$jobs" -Mdir "$objects" -o fsu_gather_tb \
    "$out/cells.v" $models $sources tb/fsu_gather_tb.sv > "$out/compile$lanes.log" 2>&1 || {
    tail -40 "$out/compile$lanes.log"
    say_fail "compile at $lanes lanes"
  }
done

runs="4 test=directed
4 test=random seed=1
4 test=random seed=2 samples=40000
4 test=reset seed=3
2 test=directed
2 test=random seed=1
2 test=reset seed=3"

failed=0
total=0
echo "$runs" > "$out/runs.txt"
while read -r lanes run; do
  total=$((total + 1))
  name=lanes$lanes,$(echo "$run" | tr ' ' ',')
  args=""
  for word in $run; do
    args="$args +$word"
  done
  start=$(date +%s)
  timeout 120 "$out/obj$lanes/fsu_gather_tb" $args > "$out/$name.log" 2>&1
  status=$?
  seconds=$(($(date +%s) - start))
  last=$(grep -v '^\s*$' "$out/$name.log" | grep -v '^- ' | tail -1)
  figures=$(grep -m1 '^moved kept words' "$out/$name.log")
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$out/$name.log"; then
    echo "PASS  $name  (${seconds} s)  $figures"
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
echo "GATHER BENCH PASS $total of $total runs"
