#!/bin/bash
# ---------------------------------------------------------------------------
# reserved_bits.sh : reserved beam bits never reach the analog partition
# ---------------------------------------------------------------------------
# bash tests/unit/top/reserved_bits.sh [RTL_ROOT]   must end in "RESERVED BITS PASS"
# beam requests with every kind of stall, bits [31:22] set in each, on the
# bench built with its probe at the analog partition's inputs
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
export BENCH_CASE_BUILD=${RESERVED_BUILD:-$root/build/reserved_bits}
if ! bash "$root/tests/unit/top/bench_case.sh" --define BFW_TB_ANALOG_PROBE beam_rewrite "${1:-$root}"; then
  echo "RESERVED BITS FAIL"
  exit 1
fi
echo "RESERVED BITS PASS"
