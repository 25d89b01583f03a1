#!/bin/bash
# Every hand-off figure of one run for the integration notes, then the notes themselves
# usage: run_all.sh RUN_DIR WORK_DIR RUN_NAME RELEASE [VIEWS_VALUES_JSON VIEWS_RUN_NAME]
# RUN_DIR is one level's build folder, as make writes it (flow/, signoff/LEVEL/, reports/, views/). The
# level comes from the environment: INTEGRATION_LEVEL, INTEGRATION_LEVEL_BUILD (its build folder in the
# repository), INTEGRATION_MACROS (its SRAM masters) and INTEGRATION_SRAM_PLAN (sram_early's planned offset, ns).
set -euo pipefail
if [ $# -ne 4 ] && [ $# -ne 6 ]; then
  echo "usage: run_all.sh RUN_DIR WORK_DIR RUN_NAME RELEASE [VIEWS_VALUES_JSON VIEWS_RUN_NAME]"
  exit 1
fi
run=$1
out=$2
name=$3
release=$4
test -n "$name" && test -n "$release" || { echo "run_all: the run name and the release must not be empty"; exit 1; }
: "${FLOW_HOME:?run_all: FLOW_HOME is not set}" "${PDK_ROOT:?run_all: PDK_ROOT is not set}"
: "${INTEGRATION_LEVEL:?run_all: INTEGRATION_LEVEL is not set}"
: "${INTEGRATION_LEVEL_BUILD:?run_all: INTEGRATION_LEVEL_BUILD is not set}"
: "${INTEGRATION_MACROS:?run_all: INTEGRATION_MACROS is not set}"
: "${INTEGRATION_SRAM_PLAN:?run_all: INTEGRATION_SRAM_PLAN is not set}"
export INTEGRATION_LEVEL INTEGRATION_LEVEL_BUILD INTEGRATION_MACROS INTEGRATION_SRAM_PLAN
here=$(realpath --relative-base=. "$(dirname "$0")")
results=$run/flow/results/ihp-sg13g2/srp/base_eco
signoff=$run/signoff/$INTEGRATION_LEVEL
for file in $results/6_final.odb $results/6_final.v $signoff/report.json \
  $signoff/layout/final.odb $run/reports/clock_report.rpt $run/reports/skew_schedule.rst \
  $run/reports/scan_flush.rpt $run/reports/top_metal2.rpt; do
  test -s "$file" || { echo "run_all: missing $file"; exit 1; }
done

# The sign-off report must belong to this database
hash=$(sha256sum < $results/6_final.odb | cut -c1-64)
grep -q "$hash" $signoff/report.json || { echo "run_all: report.json was not made from $results/6_final.odb"; exit 1; }
echo "run_all: report.json lists 6_final.odb $hash"

# Outputs of an earlier call would otherwise stand in for a step that writes nothing
mkdir -p "$out"
rm -rf "$out/arrivals" "$out/slack"
rm -f "$out"/{layout.txt,layout.log,srp.lef,abstract.log,scan_trace.txt,slack.txt,figures.txt,values.json,integration.rst}

LAYOUT_DB=$results/6_final.odb LAYOUT_OUT=$out/layout.txt \
  timeout 1800 openroad -no_init -exit -threads 1 $here/layout_figures.tcl > $out/layout.log 2>&1
grep -q "layout figures written" $out/layout.log
ABSTRACT_DB=$results/6_final.odb ABSTRACT_LEF=$out/srp.lef \
  timeout 1800 openroad -no_init -exit -threads 1 $here/abstract.tcl > $out/abstract.log 2>&1
grep -q "abstract written" $out/abstract.log
views_lef=$run/views/base/$INTEGRATION_LEVEL.lef
if [ -s $views_lef ]; then
  cmp $out/srp.lef $views_lef || { echo "run_all: abstract differs from the views' $(basename $views_lef)"; exit 1; }
  echo "run_all: abstract identical to the views' $(basename $views_lef)"
else
  echo "run_all: no views' $(basename $views_lef), abstract not compared"
fi
python3 $here/scan_trace.py $results/6_final.v > $out/scan_trace.txt
$here/arrivals.sh $run $out/arrivals
$here/kit_slack.sh $run $out/slack > $out/slack.txt 2>&1 || { tail -n 5 $out/slack.txt; exit 1; }
python3 $here/figures.py $run $out > $out/figures.txt || { sed -n '/^== result/,$p' $out/figures.txt; exit 1; }

# The notes are written and checked as reStructuredText even when fill.py
# finds a statement that the figures do not support, so that both can be read
fill=0
python3 $here/fill.py $out/values.json "$name" "$release" $out/integration.rst "${@:5}" || fill=$?
test -s $out/integration.rst
python3 -c "import docutils.core, sys; docutils.core.publish_doctree(open(sys.argv[1]).read(), settings_overrides={'report_level':2,'halt_level':2})" $out/integration.rst
echo "run_all: $out/integration.rst checked"
if [ $fill -ne 0 ]; then
  echo "run_all: FAIL, the notes state something that the figures of $name do not support (fill: CHECK lines above)"
  exit 1
fi
