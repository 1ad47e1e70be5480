#!/bin/sh
# MBIST simulation of the final netlists (the top with its four slices).
# usage: scripts/gl_mbist.sh SLICE_NETLIST TOP_NETLIST [port tap|reg] [fault TEXT] [expect TEXT|none]
#        [sim verilator|icarus]
# A netlist is Verilog or an OpenROAD database (.odb). The run is started and first read back through
# the TAP (port tap, the default) or the register port. fault TEXT makes the memory model whose
# instance path contains TEXT read bit 0 of word 5 as 0, and exactly that memory must then read fail.
# expect names the memory that must fail when it is not the faulty one (none: every memory passes).
# Verilator (the default) is two-state and starts every flop at a random value; Icarus is four-state
# and starts them unknown, and takes about 15 minutes a run.
set -eu

say_fail() {
  echo "GL MBIST FAIL $1"
  exit 1
}

if [ $# -lt 2 ]; then
  echo "usage: $0 SLICE_NETLIST TOP_NETLIST [port tap|reg] [fault TEXT] [expect TEXT|none] [sim verilator|icarus]"
  say_fail "arguments"
fi
slice_netlist=$1
top_netlist=$2
shift 2
port=tap
fault=
expect=
sim=verilator
while [ $# -gt 0 ]; do
  [ $# -ge 2 ] || say_fail "option $1 without a value"
  case $1 in
    port) port=$2 ;;
    fault) fault=$2 ;;
    expect) expect=$2 ;;
    sim) sim=$2 ;;
    *) say_fail "unknown option $1" ;;
  esac
  shift 2
done
case $port in
  tap|reg) ;;
  *) say_fail "port $port, expected tap or reg" ;;
esac
case $sim in
  verilator) tools=verilator ;;
  icarus) tools="iverilog vvp" ;;
  *) say_fail "sim $sim, expected verilator or icarus" ;;
esac

root=$(cd "$(dirname "$0")/.." && pwd)
kit=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}/verilog/stdcell
out=${GL_MBIST_DIR:-$root/build/gl_mbist}
jobs=${GL_MBIST_JOBS:-3}
seed=${GL_MBIST_SEED:-1}
mkdir -p "$out"

for tool in $tools python3 make sha256sum; do
  command -v $tool > /dev/null || say_fail "$tool not found"
done
[ -d "$kit" ] || say_fail "missing $kit"
for file in "$slice_netlist" "$top_netlist" "$root/tb/gl_mbist_tb.sv" "$root/scripts/gl_cell_models.py"; do
  [ -f "$file" ] || say_fail "missing $file"
done
start=$(date +%s)

# a database is written out as a netlist first
netlist() {
  case $1 in
    *.odb)
      command -v openroad > /dev/null || { echo "GL MBIST FAIL openroad not found" >&2; exit 1; }
      target=$out/$(basename "$1" .odb)_$2.v
      printf 'read_db %s\nwrite_verilog %s\n' "$1" "$target" > "$out/write_$2.tcl"
      openroad -no_init -exit -threads 1 "$out/write_$2.tcl" > "$out/write_$2.log" 2>&1 || {
        cat "$out/write_$2.log" >&2
        echo "GL MBIST FAIL cannot write a netlist from $1" >&2
        exit 1
      }
      [ -s "$target" ] || { echo "GL MBIST FAIL no netlist written from $1" >&2; exit 1; }
      echo "$target"
      ;;
    *)
      echo "$1"
      ;;
  esac
}
slice_netlist=$(netlist "$slice_netlist" slice) || say_fail "slice netlist"
top_netlist=$(netlist "$top_netlist" top) || say_fail "top netlist"
grep -q '^module fsu_slice\b' "$slice_netlist" || say_fail "$slice_netlist holds no module fsu_slice"
grep -q '^module fsu_top\b' "$top_netlist" || say_fail "$top_netlist holds no module fsu_top"

python3 "$root/scripts/gl_cell_models.py" "$out/cells.v" "$kit" "$slice_netlist" "$top_netlist" \
  || say_fail "cell models"

sources="$out/cells.v $root/models/fakeram_256x128.v $root/models/fakeram_256x64.v \
  $root/models/fakeregfile_128x64.v $slice_netlist $top_netlist $root/tb/gl_mbist_tb.sv"
compile_start=$(date +%s)
set -- +port="$port"
if [ -n "$fault" ]; then
  set -- "$@" +mbist_fault="$fault"
fi
if [ -n "$expect" ]; then
  set -- "$@" +expect_fault="$expect"
fi

# the Verilator model is built again only when a source or a flag changes
if [ "$sim" = verilator ]; then
  flags="--binary --timing --top-module gl_mbist_tb --threads 1 -Wno-fatal -Wno-lint -Wno-style \
    --x-assign unique --x-initial unique"
  objects=$out/obj
  stamp=$( (cat $sources; echo "$flags"; verilator --version) | sha256sum | cut -d' ' -f1)
  if [ -x "$objects/Vgl_mbist_tb" ] && [ "$(cat "$objects/stamp" 2>/dev/null)" = "$stamp" ]; then
    echo "model up to date in $objects"
  else
    rm -rf "$objects"
    verilator $flags -j "$jobs" -Mdir "$objects" $sources > "$out/compile.log" 2>&1 || {
      grep -E '^%Error' "$out/compile.log" | head -40
      say_fail "compile, see $out/compile.log"
    }
    [ -x "$objects/Vgl_mbist_tb" ] || say_fail "no model built, see $out/compile.log"
    echo "$stamp" > "$objects/stamp"
  fi
  # every flop and memory word starts from a random value, so only the resets bring the design up
  set -- "$objects/Vgl_mbist_tb" "$@" +verilator+seed+"$seed" +verilator+rand+reset+2
  start_state="random start, seed $seed"
else
  iverilog -g2012 -o "$out/gl_mbist.vvp" -s gl_mbist_tb $sources > "$out/compile_icarus.log" 2>&1 || {
    head -40 "$out/compile_icarus.log"
    say_fail "compile, see $out/compile_icarus.log"
  }
  set -- vvp -n "$out/gl_mbist.vvp" "$@"
  start_state="four-state, unknown start"
fi

name=${sim}_$port
if [ -n "$fault" ]; then
  name=${name}_fault
fi
log=$out/$name.log
run_start=$(date +%s)
status=0
"$@" > "$log" 2>&1 || status=$?
end=$(date +%s)
grep -v '^- ' "$log" || true
echo "netlists and models $((compile_start - start)) s, compile $((run_start - compile_start)) s, simulation $((end - run_start)) s"

[ "$status" -eq 0 ] || say_fail "simulation exit status $status, see $log"
if grep -q '^GL MBIST FAIL' "$log"; then
  say_fail "$(grep '^GL MBIST FAIL' "$log" | tail -1 | sed 's/^GL MBIST FAIL //'), see $log"
fi
result=$(grep '^GL MBIST PASS' "$log" | tail -1)
[ -n "$result" ] || say_fail "no result line in $log"

# the fault must have reached exactly one memory model
faulty=$(grep -c 'bit 0 of word 5 stuck at 0 on reads' "$log" || true)
if [ -n "$fault" ] && [ "$faulty" -ne 1 ]; then
  say_fail "fault $fault reached $faulty memory models, one expected"
fi
if [ -z "$fault" ] && [ "$faulty" -ne 0 ]; then
  say_fail "$faulty memory models faulty without a fault"
fi
echo "$result, $sim, $start_state, $((end - start)) s"
