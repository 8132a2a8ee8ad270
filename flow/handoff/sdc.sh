#!/usr/bin/env bash
# flow/handoff/sdc.sh LEVEL DATABASE SPEF OUT, from the repository's root:
# each mode's SDC of LEVEL with its reference registers named, written to
# OUT, then timed against the original; MACRO_LIBS_SS, _TT and _FF as for
# write_sdc.tcl
set -euo pipefail
level=$1
export DATABASE=$2 SPEF=$3
out=$4

for mode in func shift; do
  SDC_IN=constraints/${level}_$mode.sdc SDC_OUT=$out/${level}_$mode.sdc \
    openroad -no_init -no_splash -exit flow/handoff/write_sdc.tcl > $out/write_sdc_$mode.log 2>&1 ||
    { tail -20 $out/write_sdc_$mode.log; exit 1; }
  grep -A2 "budgets from" $out/write_sdc_$mode.log

  # the copy must time the layout exactly as the original
  for sdc in constraints/${level}_$mode.sdc $out/${level}_$mode.sdc; do
    SDC=$sdc openroad -no_init -no_splash -exit flow/handoff/check_sdc.tcl > $out/check_$mode.log 2>&1 ||
      { tail -20 $out/check_$mode.log; exit 1; }
    grep -E "^(SS|TT|FF) (setup|hold) (worst|from inputs worst|to outputs worst) " $out/check_$mode.log > $out/slack_${mode}_$(basename $(dirname $sdc)).txt
  done
  test "$(grep -c " ps" $out/slack_${mode}_constraints.txt)" -eq 18 ||
    { echo "SDC FAIL $mode: the original's slacks were not all reported"; exit 1; }
  diff $out/slack_${mode}_constraints.txt $out/slack_${mode}_$(basename $out).txt ||
    { echo "SDC FAIL $mode: the hand-off copy times the layout differently"; exit 1; }
  cat $out/slack_${mode}_constraints.txt
done
