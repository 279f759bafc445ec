#!/bin/bash
# -----------------------------------------------------------------------------
# input_buffers.sh : the input-buffer ECO of one revision of the released top
# -----------------------------------------------------------------------------
# bash eco/input_buffers.sh A0|B0   (make eco-A0, make eco-B0)
#
# Starts from the frozen final database that the flow builds
# (build/bfw_top/6_final.odb, build/bfw_top/B0/6_final.odb) and its
# extraction, and writes into a folder of its own (build/bfw_top_eco,
# build/bfw_top_eco/B0; the flow's VARIANT=eco):
#   6_eco.odb     buffered, placed, routed and filled (eco/input_buffers.tcl)
#   6_eco.spef    its extraction (flow/scripts/extract.tcl)
#   then the closure ECO's judgement with no round left to edit
#   (flow/scripts/clock_slew.tcl, flow/scripts/eco.tcl): setup at SS, hold
#   at SS and FF, the boundary hold margin, slew and capacitance, clock slew
#   at TT and router markers; anything but "clean" fails the ECO
#   6_final.odb, .def, .v and .spef (flow/scripts/finish.tcl)
#   6_final.gds   (flow/scripts/gds.py)
# Nothing of the frozen flow is changed or rebuilt here.
set -euo pipefail
cd "$(dirname "$0")/.."

revision=${1:?revision A0 or B0}
case $revision in
  A0) frozen=build/bfw_top;    results=build/bfw_top_eco ;;
  B0) frozen=build/bfw_top/B0; results=build/bfw_top_eco/B0 ;;
  *)  echo "ECO: revision A0 or B0, not $revision"; exit 1 ;;
esac
threads=${THREADS:-6}
for file in 6_final.odb 6_final.spef 6_final.gds; do
  [[ -f $frozen/$file ]] || { echo "ECO: no frozen $frozen/$file"; exit 1; }
done

# A run starts empty: nothing of an earlier ECO is reused
rm -rf "$results"/6_* "$results"/logs "$results"/reports
mkdir -p "$results"/logs "$results"/reports
logs=$results/logs

# One flow session with the top's settings and this revision's folder
session() {
  local log=$1 script=$2
  shift 2
  env "$@" make -s --no-print-directory -f flow/flow.mk LEVEL=bfw_top LEVEL_MK=flow/top/top.mk \
    REVISION="$revision" VARIANT=eco THREADS="$threads" \
    OPENROAD="openroad -no_init -no_splash -exit -threads $threads -log $logs/$log" \
    SCRIPT="$script" script > "$logs/$log.out" 2>&1 || { tail -5 "$logs/$log.out"; return 1; }
}

started=$SECONDS
session eco_input.log eco/input_buffers.tcl \
  ECO_START="$frozen/6_final.odb" ECO_START_SPEF="$frozen/6_final.spef" \
  INPUT_SLEW="${INPUT_SLEW:-300}" ECO_FILLER_WINDOW="${ECO_FILLER_WINDOW:-5}" \
  ECO_INPUT_REPEATERS="${ECO_INPUT_REPEATERS:-4}" ECO_INPUT_SLEW_TARGET="${ECO_INPUT_SLEW_TARGET:-100}" \
  ECO_INPUT_BLOCK_MARGIN="${ECO_INPUT_BLOCK_MARGIN:-3}" \
  ECO_INPUT_BUFFERS="${ECO_INPUT_BUFFERS:-BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}"
grep -h "^ECO input" "$logs/eco_input.log"
session eco_extract.log flow/scripts/extract.tcl EXTRACT_IN=6_eco.odb

# The closure ECO's judgement: round 1 of 0, so it may only judge
session eco_judge_clock_slew.log flow/scripts/clock_slew.tcl \
  ECO_ROUND=1 ECO_IN=6_eco.odb ECO_SPEF="$results/6_eco.spef"
session eco_judge.log flow/scripts/eco.tcl \
  ECO_ROUND=1 ECO_ROUNDS=0 ECO_IN=6_eco.odb ECO_SPEF="$results/6_eco.spef"
status=$(cat "$results/reports/6_eco_1.status" 2>/dev/null || echo none)
grep -h "^ECO round" "$logs/eco_judge.log" || true
if [[ $status != clean ]]; then
  echo "ECO $revision: judgement '$status'"
  exit 1
fi

session eco_finish.log flow/scripts/finish.tcl
make -s --no-print-directory -f flow/flow.mk LEVEL=bfw_top LEVEL_MK=flow/top/top.mk \
  REVISION="$revision" VARIANT=eco -o "$results/6_final.odb" "$results/6_final.gds" > "$logs/eco_gds.log" 2>&1 \
  || { tail -5 "$logs/eco_gds.log"; exit 1; }
echo "ECO $revision: clean, $results/6_final.gds ($(( SECONDS - started )) s)"
