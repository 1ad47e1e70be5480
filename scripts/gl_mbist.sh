#!/bin/sh
# MBIST simulation of the final netlists (the top with its four slices) on Verilator.
# usage: scripts/gl_mbist.sh SLICE_NETLIST TOP_NETLIST [port tap|reg] [fault TEXT] [expect TEXT|none]
# A netlist is Verilog or an OpenROAD database (.odb). The run is started and first read back through
# the TAP (port tap, the default) or the register port. fault TEXT makes the memory model whose
# instance path contains TEXT read bit 0 of word 5 as 0, and exactly that memory must then read fail.
# expect names the memory that must fail when it is not the faulty one (none: every memory passes).
set -eu

say_fail() {
  echo "GL MBIST FAIL $1"
  exit 1
}

if [ $# -lt 2 ]; then
  echo "usage: $0 SLICE_NETLIST TOP_NETLIST [port tap|reg] [fault TEXT] [expect TEXT|none]"
  say_fail "arguments"
fi
slice_netlist=$1
top_netlist=$2
shift 2
port=tap
fault=
expect=
while [ $# -gt 0 ]; do
  [ $# -ge 2 ] || say_fail "option $1 without a value"
  case $1 in
    port) port=$2 ;;
    fault) fault=$2 ;;
    expect) expect=$2 ;;
    *) say_fail "unknown option $1" ;;
  esac
  shift 2
done
case $port in
  tap|reg) ;;
  *) say_fail "port $port, expected tap or reg" ;;
esac

root=$(cd "$(dirname "$0")/.." && pwd)
kit=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}/verilog/stdcell
out=${GL_MBIST_DIR:-$root/build/gl_mbist}
jobs=${GL_MBIST_JOBS:-3}
seed=${GL_MBIST_SEED:-1}
mkdir -p "$out"

for tool in verilator python3 make sha256sum; do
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

# the model is built again only when a source or a flag changes
sources="$out/cells.v $root/models/fakeram_256x128.v $root/models/fakeram_256x64.v \
  $root/models/fakeregfile_128x64.v $slice_netlist $top_netlist $root/tb/gl_mbist_tb.sv"
flags="--binary --timing --top-module gl_mbist_tb --threads 1 -Wno-fatal -Wno-lint -Wno-style \
  --x-assign unique --x-initial unique"
objects=$out/obj
stamp=$( (cat $sources; echo "$flags"; verilator --version) | sha256sum | cut -d' ' -f1)
compile_start=$(date +%s)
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
name=$port
if [ -n "$fault" ]; then
  name=${port}_fault
fi
log=$out/$name.log
run_start=$(date +%s)
set -- +port="$port" +verilator+seed+"$seed" +verilator+rand+reset+2
if [ -n "$fault" ]; then
  set -- "$@" +mbist_fault="$fault"
fi
if [ -n "$expect" ]; then
  set -- "$@" +expect_fault="$expect"
fi
status=0
"$objects/Vgl_mbist_tb" "$@" > "$log" 2>&1 || status=$?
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
echo "$result, seed $seed, $((end - start)) s"
