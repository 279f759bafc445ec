#!/bin/bash
# ---------------------------------------------------------------------------
# check_four_state.sh : four-state reset check of bfw_top in Icarus
# ---------------------------------------------------------------------------
set -euo pipefail
cd "$(dirname "$0")/.."

out=${1:-build/four_state}
mkdir -p "$out"
stdcell=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

command -v iverilog >/dev/null
test -f "$stdcell"

# the kit's sequential models supply the ICG cell
iverilog -g2012 -o "$out/four_state.vvp" -s four_state_tb \
  rtl/common/*.sv rtl/lane/*.sv rtl/analog/*.sv rtl/top/*.sv \
  sim/models/*.v "$stdcell" tests/four_state/four_state_tb.sv \
  > "$out/compile.log" 2>&1 || { cat "$out/compile.log"; exit 1; }

timeout 600 vvp -n "$out/four_state.vvp" > "$out/sim.log" 2>&1 || { tail -20 "$out/sim.log"; exit 1; }
tail -12 "$out/sim.log"
grep -q '^FOUR-STATE PASS' "$out/sim.log"
