#!/bin/bash
# -----------------------------------------------------------------------------
# ci.sh : checks of every landing
# -----------------------------------------------------------------------------
set -u
cd "$(dirname "$0")/.."

out=build/ci
rm -rf "$out"
mkdir -p "$out"
source scripts/checks.sh

# lane flow in the background
make ci-flow THREADS=8 > "$out/lane_flow.log" 2>&1 &
flow=$!

# sources, bench, mutants and coverage of every level
for level in inversion_lane analog_weights bfw_top; do
  check "signoff_$level" signoff run "signoff/$level.toml" --only lock,design,bench,mutants,coverage \
    -j 6 --out "$out/signoff_$level"
done

# four-state reset check
check four_state bash scripts/check_four_state.sh "$out/four_state"

# netlists of the levels that CI does not place
check analog_synth make analog-synth THREADS=4
check top_synth env SYNTH_BLACKBOXES="inversion_lane analog_weights" \
  make -f flow/flow.mk LEVEL=bfw_top LEVEL_MK=flow/top/top.mk \
  BLOCK_LEFS= BLOCK_SS_LIBS= BLOCK_FF_LIBS= BLOCK_TT_LIBS= MACROS="fakeram_256x128 fakeram7_64x256" \
  RTL="rtl/common/*.sv rtl/lane/*.sv rtl/analog/*.sv rtl/top/*.sv" THREADS=4 synth

check early_analog_weights signoff run signoff/analog_weights.toml --early build/analog_weights/1_synth.v \
  -j 4 --out "$out/early_analog_weights"
check early_bfw_top signoff run signoff/bfw_top.toml --early build/bfw_top/1_synth.v \
  -j 4 --out "$out/early_bfw_top"

# lane through global placement, then its early sign-off and floorplan check
started=$SECONDS
if wait $flow; then
  passed=$((passed + 1))
  echo "PASS  lane_flow ($((SECONDS - started)) s after the checks above)"
else
  failed=$((failed + 1))
  echo "FAIL  lane_flow"
  tail -15 "$out/lane_flow.log"
fi
check early_inversion_lane signoff run signoff/inversion_lane.toml --early build/inversion_lane/4_2_scan.odb \
  -j 8 --out "$out/early_inversion_lane"

# Global placement comes before the tree and hold repair, which added 6.5
# points on this lane (47.0% placed, 53.5% after repair).
check floorplan_inversion_lane openroad -python -no_splash -exit scripts/check_floorplan.py \
  build/inversion_lane/4_2_scan.odb --growth 6.5

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
