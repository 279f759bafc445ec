#!/bin/bash
# -----------------------------------------------------------------------------
# signoff.sh : every level to GDS, then sign-off and own checks
# -----------------------------------------------------------------------------
set -u
cd "$(dirname "$0")/.."

out=build/own_checks
mkdir -p "$out"
source scripts/checks.sh

top() {
  make -f flow/flow.mk LEVEL=bfw_top LEVEL_MK=flow/top/top.mk "$@"
}

# -----------------------------------------------------------------------------
# Layout
# -----------------------------------------------------------------------------

# Partitions side by side, then both revisions of the top
make lane-finish THREADS=8 > build/lane_flow.log 2>&1 &
lane=$!
make analog-finish THREADS=4 > build/analog_flow.log 2>&1
analog=$?
wait $lane
lane=$?
if [ $lane -ne 0 ] || [ $analog -ne 0 ]; then
  echo "FAIL  partition layout (lane $lane, analog $analog)"
  exit 1
fi

top THREADS=4 views > build/top_views.log 2>&1 || { echo "FAIL  partition views"; exit 1; }
top REVISION=A0 THREADS=4 finish > build/top_a0_flow.log 2>&1 &
a0=$!
top REVISION=B0 THREADS=4 finish > build/top_b0_flow.log 2>&1
b0=$?
wait $a0
a0=$?
if [ $a0 -ne 0 ] || [ $b0 -ne 0 ]; then
  echo "FAIL  top layout (A0 $a0, B0 $b0)"
  exit 1
fi

# -----------------------------------------------------------------------------
# Sign-off, partitions first: the top's levels check reads their runs
# -----------------------------------------------------------------------------

# Each run writes its figures to runs/signoff.csv (--record), to be committed
check signoff_inversion_lane signoff run signoff/inversion_lane.toml -j 8 --record
check signoff_analog_weights signoff run signoff/analog_weights.toml -j 8 --record
check signoff_bfw_top_A0 signoff run signoff/bfw_top.toml -j 8 --record
check signoff_bfw_top_B0 signoff run signoff/bfw_top.toml -D revision=B0 -D results=build/bfw_top/B0 -j 8 --record

# -----------------------------------------------------------------------------
# Own checks
# -----------------------------------------------------------------------------

for level in inversion_lane analog_weights; do
  check "floorplan_$level" openroad -python -no_splash -exit scripts/check_floorplan.py build/$level/6_final.odb
done
check floorplan_bfw_top_A0 openroad -python -no_splash -exit scripts/check_floorplan.py build/bfw_top/6_final.odb
check floorplan_bfw_top_B0 openroad -python -no_splash -exit scripts/check_floorplan.py build/bfw_top/B0/6_final.odb \
  --reference build/bfw_top/6_final.odb

for level in inversion_lane analog_weights bfw_top; do
  check "scan_flush_$level" bash scripts/scan_flush.sh $level
done
check scan_flush_bfw_top_B0 bash scripts/scan_flush.sh --netlist build/bfw_top/B0/6_final.v --out build/scan_flush/bfw_top_B0 bfw_top
refuse scan_flush_broken bash scripts/scan_flush.sh --break 1 analog_weights

check flat_timing_A0 bash scripts/flat_timing.sh build/flat_timing/A0
check flat_timing_B0 env TOP_RESULTS=build/bfw_top/B0 bash scripts/flat_timing.sh build/flat_timing/B0
check four_state bash scripts/check_four_state.sh "$out/four_state"

# -----------------------------------------------------------------------------
# Hand-off views of both revisions
# -----------------------------------------------------------------------------

check handoff_A0 top REVISION=A0 THREADS=4 handoff
check handoff_B0 top REVISION=B0 THREADS=4 handoff

# B0 against A0, pin by pin and partition by partition, on the hand-off views
check b0_views "$PYTHON_EXE" scripts/check_b0_gds.py

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
