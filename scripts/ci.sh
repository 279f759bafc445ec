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

# Three chains side by side on the machine's 15 cores: the lane's flow (8
# threads) with its checks, the top's sign-off checks (4 jobs), and the
# partitions' sign-off checks with the synthesis and early runs (3 jobs).
lane_chain() {
  check lane_flow make ci-flow THREADS=8
  check early_inversion_lane signoff run signoff/inversion_lane.toml --early build/inversion_lane/4_2_scan.odb \
    -j 3 --out "$out/early_inversion_lane"
  # Global placement comes before the tree and hold repair, which added 6.5
  # points on this lane (47.0% placed, 53.5% after repair).
  check floorplan_inversion_lane openroad -python -no_splash -exit scripts/check_floorplan.py \
    build/inversion_lane/4_2_scan.odb --growth 6.5
}

top_chain() {
  check counter bash tests/unit/top/counter.sh
  check reserved_bits bash tests/unit/top/reserved_bits.sh
  check signoff_bfw_top signoff run signoff/bfw_top.toml --only lock,design,bench,mutants,coverage,faults \
    -j 4 --out "$out/signoff_bfw_top"
  # the late change's configuration, read with the top's limits (its checks
  # are those of bfw_top.toml, on the late change's databases)
  check signoff_bfw_top_eco signoff validate signoff/eco/bfw_top.toml
}

partition_chain() {
  # sources, bench, mutants and coverage of the partitions
  for level in inversion_lane analog_weights; do
    check "signoff_$level" signoff run "signoff/$level.toml" --only lock,design,bench,mutants,coverage \
      -j 3 --out "$out/signoff_$level"
  done
  # four-state reset check
  check four_state bash scripts/check_four_state.sh "$out/four_state"
  # netlists of the levels that CI does not place, and their early runs
  check analog_synth make analog-synth THREADS=3
  check early_analog_weights signoff run signoff/analog_weights.toml --early build/analog_weights/1_synth.v \
    -j 3 --out "$out/early_analog_weights"
  check top_synth env SYNTH_BLACKBOXES="inversion_lane analog_weights" \
    make -f flow/flow.mk LEVEL=bfw_top LEVEL_MK=flow/top/top.mk \
    BLOCK_LEFS= BLOCK_SS_LIBS= BLOCK_FF_LIBS= BLOCK_TT_LIBS= MACROS="fakeram_256x128 fakeram7_64x256" \
    RTL="rtl/common/*.sv rtl/lane/*.sv rtl/analog/*.sv rtl/top/*.sv" THREADS=3 synth
  check early_bfw_top signoff run signoff/bfw_top.toml --early build/bfw_top/1_synth.v \
    -j 3 --out "$out/early_bfw_top"
}

started=$SECONDS
chain lane lane_chain
chain top top_chain
chain partitions partition_chain
collect
echo "checks side by side: $((SECONDS - started)) s"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
