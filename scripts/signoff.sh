#!/bin/bash
# -----------------------------------------------------------------------------
# signoff.sh : every level to GDS, the late change, sign-off and own checks
# -----------------------------------------------------------------------------
# Runs side by side where nothing waits on the other: the two partitions
# (8 and 7 threads); then each revision of the top in a chain of its own
# (6 threads): its frozen layout, its late change (eco/input_buffers.sh),
# the late change's sign-off run and its own checks, with the partitions'
# sign-off runs and own checks beside them; then B0's views against A0's.
# Each line of the results is in build/own_checks/chain_*.txt; the logs are
# in build/own_checks.
#
# The sign-off runs use SIGNOFF_BAR: --release (unless set), which judges
# every check and compares the figures with runs/signoff.csv, so a run
# whose databases differ from the recorded ones fails; --record writes the
# figures instead, to be committed. The frozen top's configuration
# (signoff/bfw_top.toml) is not run here: the late change's [frozen] table
# compares its database with the frozen one.
set -u
cd "$(dirname "$0")/.."

out=build/own_checks
mkdir -p "$out"
rm -f "$out"/chain_*.txt
source scripts/checks.sh
bar=${SIGNOFF_BAR:---release}

echo "make signoff at $(git rev-parse --short HEAD) with $bar, started $(date -u '+%Y-%m-%d %H:%M:%S') UTC"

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
# Partitions' sign-off, beside the top
# -----------------------------------------------------------------------------
# The top's levels check reads the partitions' runs, and a run empties its
# folder when it starts: each late change's sign-off waits for this flag.
# With the partitions already built, the late changes end before the
# partitions' runs do.
partitions() {
  check signoff_inversion_lane signoff run signoff/inversion_lane.toml -j 3 "$bar"
  check signoff_analog_weights signoff run signoff/analog_weights.toml -j 3 "$bar"
  touch "$out/partitions_signed.ended"
  for level in inversion_lane analog_weights; do
    check "floorplan_$level" openroad -python -no_splash -exit scripts/check_floorplan.py build/$level/6_final.odb
    check "scan_flush_$level" bash scripts/scan_flush.sh $level
  done
  refuse scan_flush_broken bash scripts/scan_flush.sh --break 1 analog_weights
}
rm -f "$out/partitions_signed.ended"
chain partitions partitions

# -----------------------------------------------------------------------------
# Each revision: frozen layout, late change, its sign-off and own checks
# -----------------------------------------------------------------------------
# The input check must fail on the frozen database, whose test_mode input
# reads over 490 ps at its first pin with 300 ps at the port, and pass on
# the late change's.
revision() {
  local revision=$1 eco reference=""
  eco=build/bfw_top_eco
  if [ "$revision" = B0 ]; then
    eco=build/bfw_top_eco/B0
    reference="--reference build/bfw_top_eco/6_final.odb"
  fi
  # A0's late change is B0's floorplan reference: B0 waits for this flag
  check "layout_$revision" top REVISION="$revision" THREADS=6 finish || { touch "$out/eco_$revision.ended"; return 1; }
  echo "top $revision layout ended $(date -u '+%H:%M:%S') UTC"
  check "eco_$revision" env THREADS=6 bash eco/input_buffers.sh "$revision"
  local status=$?
  touch "$out/eco_$revision.ended"
  [ $status -eq 0 ] || return 1
  echo "top $revision late change ended $(date -u '+%H:%M:%S') UTC"
  while [ ! -f "$out/partitions_signed.ended" ]; do sleep 60; done
  check "signoff_bfw_top_eco_$revision" signoff run signoff/eco/bfw_top.toml -D revision="$revision" \
    -D results="$eco" -D frozen="${eco/_eco/}" -j 7 "$bar"
  refuse "input_slew_frozen_$revision" bash scripts/input_slew.sh "$revision"
  check "input_slew_eco_$revision" bash scripts/input_slew.sh "eco-$revision"
  if [ "$revision" = B0 ]; then
    while [ ! -f "$out/eco_A0.ended" ]; do sleep 60; done
  fi
  # shellcheck disable=SC2086
  check "floorplan_bfw_top_eco_$revision" openroad -python -no_splash -exit scripts/check_floorplan.py \
    "$eco/6_final.odb" $reference
  check "scan_flush_bfw_top_eco_$revision" bash scripts/scan_flush.sh --netlist "$eco/6_final.v" \
    --out "build/scan_flush/bfw_top_eco_$revision" bfw_top
  check "flat_timing_eco_$revision" env TOP_RESULTS="$eco" bash scripts/flat_timing.sh "build/flat_timing/eco_$revision"
  check "handoff_eco_$revision" make "handoff-eco-$revision"
  echo "top $revision ended $(date -u '+%H:%M:%S') UTC"
}
rm -f "$out"/eco_*.ended
chain top_a0 revision A0
chain top_b0 revision B0
chain four_state check four_state bash scripts/check_four_state.sh "$out/four_state"
collect

# B0 against A0, pin by pin and partition by partition, on the hand-off views
check b0_views "$PYTHON_EXE" scripts/check_b0_gds.py

echo "make signoff ended $(date -u '+%Y-%m-%d %H:%M:%S') UTC: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
