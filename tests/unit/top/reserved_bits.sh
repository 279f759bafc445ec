#!/bin/bash
# ---------------------------------------------------------------------------
# reserved_bits.sh : reserved beam bits never reach the analog partition
# ---------------------------------------------------------------------------
# bash tests/unit/top/reserved_bits.sh [RTL_ROOT]   must end in "RESERVED BITS PASS"
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
rtl=${1:-$root}
work=${RESERVED_BUILD:-$root/build/reserved_bits}
rm -rf "$work"
mkdir -p "$work"

# the bench's RTL list, read from the design's own description
files=$(python3 -c "import json,sys; print(' '.join(sys.argv[1] + '/' + f for f in json.load(open(sys.argv[2]))['files']))" \
  "$rtl" "$root/designs/bfw_top.json") || { echo "RESERVED BITS FAIL: file list"; exit 1; }

# shellcheck disable=SC2086
if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
    +define+BFW_TB_ANALOG_PROBE --top-module bfw_tb -Mdir "$work/obj" -o bench \
    "$root/sim/models/ICGx1_ASAP7_75t_R.sv" "$root/sim/models/fakeram_256x128.v" \
    "$root/sim/models/fakeram7_64x256.v" $files "$root/tb/bfw_tb.sv" > "$work/build.log" 2>&1; then
  tail -5 "$work/build.log"
  echo "RESERVED BITS FAIL: bench not built"
  exit 1
fi

# beam requests with every kind of stall, bits [31:22] set in each
(cd "$root" && timeout 600 "$work/obj/bench" +test=beam_rewrite +period_ns=1.01725 +verilator+quiet) > "$work/run.log" 2>&1
if [ "$(grep '^BENCH ' "$work/run.log" | tail -1)" != "BENCH PASS" ]; then
  grep -m 3 "ERROR" "$work/run.log"
  echo "RESERVED BITS FAIL"
  exit 1
fi
echo "RESERVED BITS PASS"
