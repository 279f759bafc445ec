#!/bin/sh
# ---------------------------------------------------------------------------
# run.sh : build and run the inversion lane testbench
# ---------------------------------------------------------------------------
set -e

root=$(cd "$(dirname "$0")/../../.." && pwd)
work=${LANE_BUILD:-$root/build/lane}
mkdir -p "$work"

python3 "$root/tests/unit/lane/gen_vectors.py" --out "$work/vectors" --seed "${SEED:-1}"

verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_lane -Mdir "$work/obj" -o tb_lane \
  "$root/sim/models/ICGx1_ASAP7_75t_R.sv" \
  "$root/sim/models/fakeram_256x128.v" \
  "$root/rtl/common/clock_gate.sv" \
  "$root/rtl/common/pipe_stage.sv" \
  "$root/rtl/common/sram_256x128.sv" \
  "$root"/rtl/lane/*.sv \
  "$root/tests/unit/lane/tb_lane.sv" > "$work/build.log"

status=0
for mode in "0 0" "20 50" "5 90"; do
  set -- $mode
  "$work/obj/tb_lane" +vectors="$work/vectors" +est_pause="$1" +pc_stall="$2" +seed="${SEED:-1}" \
    | tee "$work/run_$1_$2.log"
  grep -q "tb_lane: PASS" "$work/run_$1_$2.log" || status=1
done
exit $status
