#!/bin/bash
# -----------------------------------------------------------------------------
# input_slew.sh : the top's inputs at 300 ps (scripts/input_slew.tcl)
# -----------------------------------------------------------------------------
# bash scripts/input_slew.sh A0|B0|eco-A0|eco-B0 [OUT]
# Ends in INPUT SLEW PASS or INPUT SLEW FAIL; the table is in OUT
# (build/input_slew/NAME unless given).
set -euo pipefail
cd "$(dirname "$0")/.."

name=${1:?A0, B0, eco-A0 or eco-B0}
case $name in
  A0)     results=build/bfw_top;        revision=A0 ;;
  B0)     results=build/bfw_top/B0;     revision=B0 ;;
  eco-A0) results=build/bfw_top_eco;    revision=A0 ;;
  eco-B0) results=build/bfw_top_eco/B0; revision=B0 ;;
  *) echo "INPUT SLEW FAIL: no database named $name"; exit 1 ;;
esac
out=${2:-build/input_slew/$name}
mkdir -p "$out"
INPUT_SLEW_ODB=$results/6_final.odb INPUT_SLEW_SPEF=$results/6_final.spef INPUT_SLEW_OUT=$out/input_slew.txt \
  make -s --no-print-directory -f flow/flow.mk LEVEL=bfw_top LEVEL_MK=flow/top/top.mk REVISION=$revision \
  THREADS=2 OPENROAD="openroad -no_init -no_splash -exit -threads 2 -log $out/input_slew.log" \
  SCRIPT=scripts/input_slew.tcl script > "$out/input_slew.out" 2>&1 || true
grep -h "^INPUT SLEW\|OVER$" "$out/input_slew.log" || true
grep -q "^INPUT SLEW PASS" "$out/input_slew.log"
