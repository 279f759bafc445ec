#!/bin/sh
# ---------------------------------------------------------------------------
# counter.sh : the register file's event counters against plain counters
# ---------------------------------------------------------------------------
# bash tests/unit/top/counter.sh          must end in "counter_tb: PASS"
# bash tests/unit/top/counter.sh --break  drops one reference pulse and must fail
set -e

root=$(cd "$(dirname "$0")/../../.." && pwd)
work=${COUNTER_BUILD:-$root/build/counter}
mkdir -p "$work"
extra=""
[ "${1:-}" = "--break" ] && extra="+break=1"

verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --top-module counter_tb -Mdir "$work/obj" -o counter_tb \
  "$root/rtl/top/top_regs.sv" "$root/tests/unit/top/counter_tb.sv" > "$work/build.log"

"$work/obj/counter_tb" +seed="${SEED:-1}" $extra | tee "$work/run.log"
grep -q "^counter_tb: PASS" "$work/run.log"
