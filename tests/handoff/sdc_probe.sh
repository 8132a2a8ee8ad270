#!/usr/bin/env bash
# tests/handoff/sdc_probe.sh OUT, from the repository's root after make
# handoff: the tile's hand-off SDC of func at SS with another register
# named as the reference must time the tile differently at SS, so that the
# comparison in flow/handoff/sdc.sh would stop on it. Two registers:
# cfg_rdata[0]'s flop at the inner edge, and a register of the class masks,
# whose clock arrives a few picoseconds from the reference. Each case also
# says whether the whole tile's worst and total slacks alone, without the
# port paths, would have seen it.
set -euo pipefail
out=$1
results=build/tile/results/asap7/ltm_tile/base
copy=build/handoff/ltm_tile/ltm_tile_func_ss.sdc
reference=build/handoff/ltm_tile/slack_func_ss_original.txt
test "$(grep -c " ps" $reference)" -eq 6
mkdir -p $out
status=0
n=0
for register in 'cfg_rdata\\[0\\]$_SDFFE_PN0P_/CLK' 'g_lane\\[0\\].u_rx_lane.class_mask\\[23\\]$_DFF_P_/CLK'; do
  n=$((n + 1))
  sed "s#-reference_pin \[get_pins {[^}]*}\]#-reference_pin [get_pins {$register}]#" \
    $copy > $out/ltm_tile_func_$n.sdc
  if cmp -s $out/ltm_tile_func_$n.sdc $copy; then
    echo "PROBE FAIL case $n: the copy names the same register"
    status=1
    continue
  fi
  CORNER=ss DATABASE=$results/6_final.odb SPEF=$results/6_final.spef SDC=$out/ltm_tile_func_$n.sdc \
    openroad -no_init -no_splash -exit flow/handoff/check_sdc.tcl > $out/check_$n.log 2>&1
  grep -E "^(SS|TT|FF) (setup|hold) (worst|from inputs worst|to outputs worst) " $out/check_$n.log > $out/slack_$n.txt
  if diff $reference $out/slack_$n.txt; then
    echo "PROBE FAIL case $n: the comparison does not see another reference register"
    status=1
  else
    # whether the whole tile's worst and total slacks alone would have seen it
    if diff -q <(grep " worst .*endpoints" $reference) <(grep " worst .*endpoints" $out/slack_$n.txt) > /dev/null; then
      whole="not seen by the whole tile's slacks alone"
    else
      whole="seen by the whole tile's slacks too"
    fi
    echo "PROBE PASS case $n: the comparison sees another reference register ($whole)"
  fi
done
exit $status
