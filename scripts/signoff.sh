#!/bin/bash
# -----------------------------------------------------------------------------
# signoff.sh : every level to GDS, then sign-off and own checks
# -----------------------------------------------------------------------------
# Runs side by side where nothing waits on the other: the two partitions
# (8 and 7 threads), then the two revisions of the top (6 threads each),
# each followed by its late change (eco/input_buffers.sh), with the
# partitions' sign-off runs and own checks beside them; then the frozen
# top's sign-off runs, then the late change's sign-off runs, then the own
# checks of the late change's databases and its hand-off views. Each line of
# the results is in build/own_checks/chain_*.txt; the logs are in
# build/own_checks.
set -u
cd "$(dirname "$0")/.."

out=build/own_checks
mkdir -p "$out"
rm -f "$out"/chain_*.txt
source scripts/checks.sh

echo "make signoff at $(git rev-parse --short HEAD), started $(date -u '+%Y-%m-%d %H:%M:%S') UTC"

top() {
  make -f flow/flow.mk LEVEL=bfw_top LEVEL_MK=flow/top/top.mk "$@"
}

# -----------------------------------------------------------------------------
# Partitions
# -----------------------------------------------------------------------------
make lane-finish THREADS=8 > build/lane_flow.log 2>&1 &
lane=$!
make analog-finish THREADS=7 > build/analog_flow.log 2>&1
analog=$?
wait $lane
lane=$?
echo "partition layout ended $(date -u '+%H:%M:%S') UTC (lane $lane, analog $analog)"
if [ $lane -ne 0 ] || [ $analog -ne 0 ]; then
  echo "FAIL  partition layout (lane $lane, analog $analog)"
  exit 1
fi
top THREADS=4 views > build/top_views.log 2>&1 || { echo "FAIL  partition views"; exit 1; }

# -----------------------------------------------------------------------------
# Top layout, with the partitions' sign-off beside it
# -----------------------------------------------------------------------------
# Each sign-off run writes its figures to runs/signoff.csv (--record), to be
# committed. The top's levels check reads the partitions' runs, which end
# long before the top's layout.
partitions() {
  check signoff_inversion_lane signoff run signoff/inversion_lane.toml -j 3 --record
  check signoff_analog_weights signoff run signoff/analog_weights.toml -j 3 --record
  for level in inversion_lane analog_weights; do
    check "floorplan_$level" openroad -python -no_splash -exit scripts/check_floorplan.py build/$level/6_final.odb
    check "scan_flush_$level" bash scripts/scan_flush.sh $level
  done
  refuse scan_flush_broken bash scripts/scan_flush.sh --break 1 analog_weights
}
chain partitions partitions
# Each revision's frozen layout, then its late change on the final database
layout() {
  local revision=$1 log
  log=build/top_$(tr 'A-Z' 'a-z' <<< "$revision")
  top REVISION="$revision" THREADS=6 finish > "${log}_flow.log" 2>&1 || { echo "layout"; return 1; }
  echo "top $revision layout ended $(date -u '+%H:%M:%S') UTC"
  THREADS=6 bash eco/input_buffers.sh "$revision" > "${log}_eco.log" 2>&1 || { echo "ECO"; return 1; }
  echo "top $revision ECO ended $(date -u '+%H:%M:%S') UTC"
}
layout A0 > build/top_a0_status.txt &
a0=$!
layout B0 > build/top_b0_status.txt
b0=$?
wait $a0
a0=$?
cat build/top_a0_status.txt build/top_b0_status.txt
echo "top layout and ECO ended $(date -u '+%H:%M:%S') UTC (A0 $a0, B0 $b0)"
if [ $a0 -ne 0 ] || [ $b0 -ne 0 ]; then
  collect
  echo "FAIL  top layout or ECO (A0 $a0, B0 $b0)"
  exit 1
fi
collect
rm -f "$out"/chain_*.txt

# -----------------------------------------------------------------------------
# Top sign-off, both revisions side by side
# -----------------------------------------------------------------------------
chain top_a0 check signoff_bfw_top_A0 signoff run signoff/bfw_top.toml -j 7 --record
chain top_b0 check signoff_bfw_top_B0 signoff run signoff/bfw_top.toml -D revision=B0 \
  -D results=build/bfw_top/B0 -j 7 --record
collect
rm -f "$out"/chain_*.txt

# -----------------------------------------------------------------------------
# Sign-off of the late change, both revisions side by side
# -----------------------------------------------------------------------------
chain eco_a0 check signoff_bfw_top_eco_A0 signoff run signoff/bfw_top_eco.toml -j 7 --record
chain eco_b0 check signoff_bfw_top_eco_B0 signoff run signoff/bfw_top_eco.toml -D revision=B0 \
  -D results=build/bfw_top_eco/B0 -D frozen=build/bfw_top/B0 -j 7 --record
collect
rm -f "$out"/chain_*.txt

# -----------------------------------------------------------------------------
# Top's own checks and hand-off views, on the late change's databases
# -----------------------------------------------------------------------------
# The input check must fail on the frozen databases, whose test_mode input
# reads over 490 ps at its first pin with 300 ps at the port.
top_a0() {
  refuse input_slew_frozen_A0 bash scripts/input_slew.sh A0
  check input_slew_eco_A0 bash scripts/input_slew.sh eco-A0
  check floorplan_bfw_top_eco_A0 openroad -python -no_splash -exit scripts/check_floorplan.py \
    build/bfw_top_eco/6_final.odb
  check scan_flush_bfw_top_eco bash scripts/scan_flush.sh --netlist build/bfw_top_eco/6_final.v \
    --out build/scan_flush/bfw_top_eco bfw_top
  check flat_timing_eco_A0 env TOP_RESULTS=build/bfw_top_eco bash scripts/flat_timing.sh build/flat_timing/eco_A0
  check handoff_eco_A0 make handoff-eco-A0
}
top_b0() {
  refuse input_slew_frozen_B0 bash scripts/input_slew.sh B0
  check input_slew_eco_B0 bash scripts/input_slew.sh eco-B0
  check floorplan_bfw_top_eco_B0 openroad -python -no_splash -exit scripts/check_floorplan.py \
    build/bfw_top_eco/B0/6_final.odb --reference build/bfw_top_eco/6_final.odb
  check scan_flush_bfw_top_eco_B0 bash scripts/scan_flush.sh --netlist build/bfw_top_eco/B0/6_final.v \
    --out build/scan_flush/bfw_top_eco_B0 bfw_top
  check flat_timing_eco_B0 env TOP_RESULTS=build/bfw_top_eco/B0 bash scripts/flat_timing.sh build/flat_timing/eco_B0
  check handoff_eco_B0 make handoff-eco-B0
}
chain top_a0 top_a0
chain top_b0 top_b0
chain four_state check four_state bash scripts/check_four_state.sh "$out/four_state"
collect

# B0 against A0, pin by pin and partition by partition, on the hand-off views
check b0_views "$PYTHON_EXE" scripts/check_b0_gds.py

echo "make signoff ended $(date -u '+%Y-%m-%d %H:%M:%S') UTC: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
