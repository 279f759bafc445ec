#!/bin/bash
# ---------------------------------------------------------------------------
# bench_case.sh : one run of the top-level bench on a short build
# ---------------------------------------------------------------------------
# bash tests/unit/top/bench_case.sh [--define NAME] TEST [RTL_ROOT]
#   builds tb/bfw_tb.sv on the RTL of RTL_ROOT (default: this checkout) and
#   runs +test=TEST; prints the run's last BENCH line and exits 0 only on
#   "BENCH PASS". Any other end, a failed build or a time-out included,
#   prints "BENCH FAIL".
# The C++ is compiled without optimization: the build takes about a minute
# instead of about nine, and a directed run of a few thousand cycles still
# ends in seconds. The sign-off's bench check builds its own, optimized.
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
defines=""
if [ "${1:-}" = "--define" ]; then
  defines="+define+$2"
  shift 2
fi
test_name=${1:?usage: bench_case.sh [--define NAME] TEST [RTL_ROOT]}
rtl=${2:-$root}
work=${BENCH_CASE_BUILD:-$root/build/bench_case/$test_name}
rm -rf "$work"
mkdir -p "$work"

# the bench's RTL list, read from the design's own description
files=$(python3 -c "import json,sys; print(' '.join(sys.argv[1] + '/' + f for f in json.load(open(sys.argv[2]))['files']))" \
  "$rtl" "$root/designs/bfw_top.json") || { echo "BENCH FAIL: file list"; exit 1; }

# shellcheck disable=SC2086
if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    $defines --top-module bfw_tb -Mdir "$work/obj" -o bench \
    "$root/sim/models/ICGx1_ASAP7_75t_R.sv" "$root/sim/models/fakeram_256x128.v" \
    "$root/sim/models/fakeram7_64x256.v" $files "$root/tb/bfw_tb.sv" > "$work/build.log" 2>&1; then
  tail -5 "$work/build.log"
  echo "BENCH FAIL: bench not built"
  exit 1
fi

# the clock period of the design's description, as the sign-off's bench adds it
(cd "$root" && timeout 600 "$work/obj/bench" "+test=$test_name" +period_ns=1.01725 +verilator+quiet) > "$work/run.log" 2>&1
grep -m 3 "ERROR" "$work/run.log"
last=$(grep '^BENCH ' "$work/run.log" | tail -1)
if [ "$last" != "BENCH PASS" ]; then
  echo "BENCH FAIL (test $test_name): ${last:-no BENCH line}"
  exit 1
fi
echo "BENCH PASS (test $test_name)"
