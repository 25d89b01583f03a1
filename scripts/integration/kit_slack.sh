#!/bin/bash
# Slow-corner slacks with the platform's cell views and with the kit's copy, and the register mean
# without the constraints' driving cell and load; usage: kit_slack.sh RUN_DIR OUT_DIR, with
# INTEGRATION_LEVEL and INTEGRATION_MACROS set
set -euo pipefail
run=$1
out=$2
here=$(realpath --relative-base=. "$(dirname "$0")")
root=$(realpath --relative-base=. "$here/../..")
sram_dir=${PDK_ROOT:?kit_slack: PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/lib
sram=
for macro in ${INTEGRATION_MACROS:?kit_slack: INTEGRATION_MACROS is not set}; do
  sram="${sram:+$sram }$sram_dir/${macro}_slow_1p08V_125C.lib"
done
signoff=$run/signoff/${INTEGRATION_LEVEL:?kit_slack: INTEGRATION_LEVEL is not set}
platform=${FLOW_HOME:?kit_slack: FLOW_HOME is not set}/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
kit=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
mkdir -p "$out"

# Functional constraints without driving cell and load, as make views strips them
sed -e '/^[[:space:]]*set_driv/d' -e '/^[[:space:]]*set_load/d' $root/constraints/srp_func.sdc > $out/srp_func_nodriver.sdc
if grep -n 'set_driv\|set_load' $out/srp_func_nodriver.sdc; then
  echo "kit_slack: driving cell or load left in $out/srp_func_nodriver.sdc"
  exit 1
fi

sessions=()
for source in platform kit; do
  libs="${!source} $sram"
  SLACK_LIBS="$libs" SLACK_DB=$signoff/layout/final.odb \
    SLACK_SPEF=$signoff/parasitics/slow_1p08V_125C.spef SLACK_SDC=$root/constraints/srp_func.sdc \
    timeout 1800 openroad -no_init -exit -threads 1 $here/kit_slack.tcl > $out/slack_$source.log 2>&1 &
  sessions+=($!)
done
CLOCK_DB=$signoff/layout/final.odb CLOCK_SDC=$out/srp_func_nodriver.sdc CLOCK_MODE=func CLOCK_CORNER=slow \
  CLOCK_LIBS="$platform $sram" CLOCK_TABLE=$out/func_slow_nodriver.txt \
  CLOCK_PARASITICS=$signoff/parasitics/slow_1p08V_125C.spef CLOCK_RC=none CLOCK_ARRIVALS=1 CLOCK_SLEWS=0 \
  CLOCK_MACRO_PINS="A_CLK B_CLK" timeout 1800 openroad -no_init -exit -threads 1 $root/scripts/clock_tree.tcl \
  > $out/func_slow_nodriver.log 2>&1
grep -q "clock table written" $out/func_slow_nodriver.log

# A bare wait returns 0 whatever the sessions returned
for session in "${sessions[@]}"; do
  wait $session
done
grep -h "^slack:" $out/slack_platform.log | sed 's/^/platform /'
grep -h "^slack:" $out/slack_kit.log | sed 's/^/kit /'
awk '$1 == "arrival" && $4 == "clk_core" && $5 == "register" {sum += ($7 + $8) / 2; n++}
  END {printf "register mean without driving cell %.4f ns over %d\n", sum / n, n}' $out/func_slow_nodriver.txt
awk '$1 == "arrival" && $4 == "clk_core" && $5 == "register" {sum += ($7 + $8) / 2; n++}
  END {printf "register mean with driving cell %.4f ns over %d\n", sum / n, n}' $out/../arrivals/func_slow.txt
