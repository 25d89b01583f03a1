#!/bin/bash
# Clock arrival tables of one run at every corner and mode, written by the
# project's scripts/clock_tree.tcl on sign-off's final database and extraction
# usage: arrivals.sh RUN_DIR OUT_DIR, with INTEGRATION_LEVEL and INTEGRATION_MACROS set
set -euo pipefail
run=$1
out=$2
root=$(realpath --relative-base=. "$(dirname "$0")/../..")
platform=${FLOW_HOME:?arrivals: FLOW_HOME is not set}/platforms/ihp-sg13g2/lib
sram=${PDK_ROOT:?arrivals: PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/lib
macros=${INTEGRATION_MACROS:?arrivals: INTEGRATION_MACROS is not set}
signoff=$run/signoff/${INTEGRATION_LEVEL:?arrivals: INTEGRATION_LEVEL is not set}
mkdir -p "$out"
test -s "$signoff/layout/final.odb"

job() {
  local mode=$1 corner=$2 spef_corner sram_corner libs macro
  case $corner in
    slow) spef_corner=slow_1p08V_125C; sram_corner=slow_1p08V_125C ;;
    typ) spef_corner=typ_1p20V_25C; sram_corner=typ_1p20V_25C ;;
    fast) spef_corner=fast_1p32V_m40C; sram_corner=fast_1p32V_m55C ;;
  esac
  test -s "$signoff/parasitics/$spef_corner.spef"
  libs=$platform/sg13g2_stdcell_$spef_corner.lib
  for macro in $macros; do
    libs="$libs $sram/${macro}_$sram_corner.lib"
  done
  CLOCK_DB=$signoff/layout/final.odb CLOCK_SDC=$root/constraints/srp_$mode.sdc \
    CLOCK_MODE=$mode CLOCK_CORNER=$corner CLOCK_LIBS="$libs" \
    CLOCK_TABLE=$out/${mode}_$corner.txt CLOCK_PARASITICS=$signoff/parasitics/$spef_corner.spef \
    CLOCK_RC=none CLOCK_ARRIVALS=1 CLOCK_SLEWS=0 CLOCK_MACRO_PINS="A_CLK B_CLK" \
    timeout 1800 openroad -no_init -exit -threads 2 $root/scripts/clock_tree.tcl > $out/${mode}_$corner.log 2>&1
  grep -q "clock table written" $out/${mode}_$corner.log
  echo "arrivals: $mode $corner done"
}

# Two sessions of two threads at a time. Each job runs under -e in a shell of
# its own, since a function exported to bash -c does not inherit it.
export -f job
export out root platform sram macros signoff
for mode in func shift; do for corner in slow typ fast; do echo "$mode $corner"; done; done | \
  xargs -P 2 -L 1 bash -euo pipefail -c 'job $0 $1' || { echo "arrivals: a session failed, see $out/*.log"; exit 1; }
