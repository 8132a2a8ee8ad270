#!/usr/bin/env bash
# flow/handoff/sdc.sh LEVEL DATABASE SPEF OUT, from the repository's root:
# each mode's SDC of LEVEL for each corner, with that corner's reference
# registers named, written to OUT as LEVEL_MODE_CORNER.sdc, then timed
# against the original, each corner in a session of its own as sign-off
# times it; MACRO_LIBS_SS, _TT and _FF as for write_sdc.tcl. The three
# corners run side by side.
set -euo pipefail
level=$1
export DATABASE=$2 SPEF=$3
out=$4

# one corner of one mode: the copy, then the original and the copy timed
corner_run() {
  local mode=$1 corner=$2 sdc which
  CORNER=$corner SDC_IN=constraints/${level}_$mode.sdc SDC_OUT=$out/${level}_${mode}_$corner.sdc \
    openroad -no_init -no_splash -exit flow/handoff/write_sdc.tcl > $out/write_sdc_${mode}_$corner.log 2>&1 ||
    { tail -20 $out/write_sdc_${mode}_$corner.log; return 1; }
  for which in original copy; do
    if [ $which = original ]; then sdc=constraints/${level}_$mode.sdc; else sdc=$out/${level}_${mode}_$corner.sdc; fi
    CORNER=$corner SDC=$sdc openroad -no_init -no_splash -exit flow/handoff/check_sdc.tcl \
      > $out/check_${mode}_${corner}_$which.log 2>&1 ||
      { tail -20 $out/check_${mode}_${corner}_$which.log; return 1; }
    grep -E "^(SS|TT|FF) (setup|hold) (worst|from inputs worst|to outputs worst) " \
      $out/check_${mode}_${corner}_$which.log > $out/slack_${mode}_${corner}_$which.txt || true
  done
}

for mode in func shift; do
  pids=()
  for corner in ss tt ff; do
    corner_run $mode $corner & pids+=($!)
  done
  failed=0
  for pid in "${pids[@]}"; do
    wait $pid || failed=1
  done
  test $failed -eq 0 || { echo "SDC FAIL $mode: a corner's run failed"; exit 1; }
  for corner in ss tt ff; do
    grep -A2 "budgets from" $out/write_sdc_${mode}_$corner.log
  done
  for which in original copy; do
    cat $out/slack_${mode}_{ss,tt,ff}_$which.txt > $out/slack_${mode}_$which.txt
  done
  test "$(grep -c " ps" $out/slack_${mode}_original.txt)" -eq 18 ||
    { echo "SDC FAIL $mode: the original's slacks were not all reported"; exit 1; }
  diff $out/slack_${mode}_original.txt $out/slack_${mode}_copy.txt ||
    { echo "SDC FAIL $mode: the hand-off copy times the layout differently"; exit 1; }
  cat $out/slack_${mode}_original.txt
done
