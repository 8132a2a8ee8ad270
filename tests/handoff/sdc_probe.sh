#!/usr/bin/env bash
# tests/handoff/sdc_probe.sh OUT, from the repository's root after make
# handoff: the tile's hand-off SDC of func with another register named as
# the reference must time the tile differently, so the comparison in
# flow/handoff/sdc.sh would stop on it
set -euo pipefail
out=$1
results=build/tile/results/asap7/ltm_tile/base
mkdir -p $out
sed 's#-reference_pin \[get_pins {[^}]*}\]#-reference_pin [get_pins {cfg_rdata\\[0\\]$_SDFFE_PN0P_/CLK}]#' \
  build/handoff/ltm_tile/ltm_tile_func.sdc > $out/ltm_tile_func.sdc
grep -q 'cfg_rdata.*SDFFE_PN0P_/CLK' $out/ltm_tile_func.sdc

DATABASE=$results/6_final.odb SPEF=$results/6_final.spef SDC=$out/ltm_tile_func.sdc \
  openroad -no_init -no_splash -exit flow/handoff/check_sdc.tcl > $out/check.log 2>&1
grep -E "^(SS|TT|FF) (setup|hold) worst" $out/check.log > $out/slack.txt
if diff build/handoff/ltm_tile/slack_func_constraints.txt $out/slack.txt; then
  echo "PROBE FAIL the comparison does not see another reference register"
  exit 1
fi
echo "PROBE PASS the comparison sees another reference register"
