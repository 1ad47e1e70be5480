#!/usr/bin/env bash
# usage: scripts/flat_sta.sh [NAME=VALUE ...]
# names: SLICE_RESULTS TOP_RESULTS SLICE_NETLIST TOP_NETLIST SLICE_SPEF TOP_SPEF PARASITICS CLOCKS
#        MODES CORNERS JOBS OUT LIST_PS; a SPEF path may hold {corner}, which is replaced by slow or fast;
#        each mode and corner lists its hold endpoints within LIST_PS ps in hold_list.txt
set -uo pipefail
cd "$(dirname "$0")/.."

names="SLICE_RESULTS TOP_RESULTS SLICE_NETLIST TOP_NETLIST SLICE_SPEF TOP_SPEF PARASITICS CLOCKS MODES CORNERS JOBS OUT LIST_PS"
for argument in "$@"; do
  name=${argument%%=*}
  if [[ $argument != *=* || " $names " != *" $name "* ]]; then
    echo "FLAT STA FAIL: unknown argument $argument"
    exit 1
  fi
  export "$argument"
done

SLICE_RESULTS=${SLICE_RESULTS:-build/flow/slice/results/asap7/fsu_slice/eco2}
TOP_RESULTS=${TOP_RESULTS:-build/flow/top/results/asap7/fsu_top/eco2}
SLICE_NETLIST=${SLICE_NETLIST:-$SLICE_RESULTS/6_final.v}
TOP_NETLIST=${TOP_NETLIST:-$TOP_RESULTS/6_final.v}
SLICE_SPEF=${SLICE_SPEF:-$SLICE_RESULTS/6_final.spef}
TOP_SPEF=${TOP_SPEF:-$TOP_RESULTS/6_final.spef}
PARASITICS=${PARASITICS:-spef}
CLOCKS=${CLOCKS:-propagated}
MODES=${MODES:-func mbist shift}
CORNERS=${CORNERS:-slow fast}
JOBS=${JOBS:-4}
OUT=${OUT:-build/flat}
LIST_PS=${LIST_PS:-40}
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
platform=$FLOW_HOME/platforms/asap7

command -v sta > /dev/null || { echo "FLAT STA FAIL: sta not found"; exit 1; }
if (( JOBS < 1 || JOBS > 4 )); then
  echo "FLAT STA FAIL: JOBS must be 1 to 4"
  exit 1
fi

# libraries from the platform and both levels' flow settings; the slice's own views stay out,
# because the slice is timed from its netlist
library_list() {
  for config in flow/fsu_slice/config.mk flow/fsu_top/config.mk; do
    make --no-print-directory -s -f "$config" -f "$platform/config.mk" -f - PLATFORM_DIR="$platform" print << 'END'
print:
	@echo $(LIBRARIES)
END
  done | tr ' ' '\n' | grep -v '^$' | awk '!seen[$0]++' | tr '\n' ' '
}
macros=$(LIBRARIES='$(ADDITIONAL_LIBS)' library_list)
declare -A libraries
libraries[slow]="$(LIBRARIES='$(WC_NLDM_LIB_FILES)' library_list)"
libraries[fast]="$(LIBRARIES='$(BC_NLDM_LIB_FILES)' library_list)"
if [[ ${libraries[slow]} != *_SS_* || ${libraries[fast]} != *_FF_* ]]; then
  echo "FLAT STA FAIL: no standard cell Liberty from $platform/config.mk"
  exit 1
fi
libraries[slow]+=" $macros"
libraries[fast]+=" $macros"
for corner in $CORNERS; do
  if [[ -z ${libraries[$corner]+set} ]]; then
    echo "FLAT STA FAIL: unknown corner $corner"
    exit 1
  fi
done
if [[ $macros != *fakeram_256x64* || $macros != *fakeram_256x128* || $macros != *fakeregfile_128x64* ]]; then
  echo "FLAT STA FAIL: memory Liberty missing from the flow settings: $macros"
  exit 1
fi

# one session for each mode and corner, JOBS at a time
run() {
  local mode=$1 corner=$2
  local folder=$OUT/${mode}_$corner
  rm -rf "$folder"
  mkdir -p "$folder"
  FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_OUT=$folder FLAT_LIBS="${libraries[$corner]}" \
    FLAT_SLICE_NETLIST=$SLICE_NETLIST FLAT_TOP_NETLIST=$TOP_NETLIST \
    FLAT_SLICE_SPEF=${SLICE_SPEF//\{corner\}/$corner} FLAT_TOP_SPEF=${TOP_SPEF//\{corner\}/$corner} \
    FLAT_LIST_PS=$LIST_PS FLAT_PARASITICS=$PARASITICS FLAT_CLOCKS=$CLOCKS FLAT_SLICES="u_slice0 u_slice1 u_slice2 u_slice3" \
    sta -no_init -no_splash -exit -threads 1 scripts/flat_sta.tcl > "$folder/flat_sta.log" 2>&1
  echo $? > "$folder/status"
}

mkdir -p "$OUT"
start=$SECONDS
for mode in $MODES; do
  for corner in $CORNERS; do
    while (( $(jobs -rp | wc -l) >= JOBS )); do
      wait -n
    done
    echo "flat sta: $mode $corner"
    run "$mode" "$corner" &
  done
done
wait

# summary; every mode and corner must have its result
summary=$OUT/summary.txt
failed=0
{
  echo "flat timing of fsu_top with u_slice0 to u_slice3 from their netlists"
  echo "top $TOP_NETLIST, slice $SLICE_NETLIST"
  if [[ $PARASITICS == spef ]]; then
    echo "parasitics: top $TOP_SPEF, slice $SLICE_SPEF"
  else
    echo "parasitics: none, so every wire counts as zero"
  fi
  echo "clocks: $CLOCKS"
  echo
  printf '%-6s %-5s %10s %12s %6s %10s %12s %6s %8s\n' mode corner "setup ps" "setup tns" fail "hold ps" "hold tns" fail seconds
} > "$summary"
for mode in $MODES; do
  for corner in $CORNERS; do
    folder=$OUT/${mode}_$corner
    if [[ $(cat "$folder/status" 2> /dev/null) != 0 || ! -s $folder/result.txt ]]; then
      echo "FLAT STA FAIL: $mode $corner gave no result; last lines of $folder/flat_sta.log:"
      tail -n 15 "$folder/flat_sta.log" 2> /dev/null
      printf '%-6s %-5s no result\n' "$mode" "$corner" >> "$summary"
      failed=1
      continue
    fi
    read -r _ _ _ _ setup setup_tns setup_fail hold hold_tns hold_fail seconds < "$folder/result.txt"
    printf '%-6s %-5s %10s %12s %6s %10s %12s %6s %8s\n' "$mode" "$corner" \
      "$setup" "$setup_tns" "$setup_fail" "$hold" "$hold_tns" "$hold_fail" "$seconds" >> "$summary"
  done
done
for mode in $MODES; do
  for corner in $CORNERS; do
    folder=$OUT/${mode}_$corner
    [[ -s $folder/result.txt ]] || continue
    for check in setup hold; do
      echo
      echo "$mode $corner, worst $check endpoints by path group ($folder/$check.rpt has the paths)"
      grep -E '^(max|min)_delay/|\((MET|VIOLATED)\)$' "$folder/${check}_end.rpt"
    done
    echo
    echo "$mode $corner, check_setup ($folder/check_setup.rpt has the lists)"
    grep '^Warning' "$folder/check_setup.rpt"
  done >> "$summary"
done

cat "$summary"
echo "flat sta: $((SECONDS - start)) s"
if (( failed )); then
  echo "FLAT STA FAIL"
  exit 1
fi
echo "FLAT STA DONE"
