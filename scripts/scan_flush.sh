#!/bin/bash
# -----------------------------------------------------------------------------
# scan_flush.sh : scan shift simulation through every chain
# -----------------------------------------------------------------------------
set -euo pipefail
cd "$(dirname "$0")/.."

usage() {
  cat <<EOF
usage: scripts/scan_flush.sh [--netlist FILE] [--lane FILE] [--analog FILE] [--break CHAIN] [--out DIR] LEVEL

  LEVEL       inversion_lane, analog_weights or bfw_top
  --netlist   the level's gate netlist (build/LEVEL/6_final.v)
  --lane      bfw_top only: the lane netlist (build/inversion_lane/6_final.v)
  --analog    bfw_top only: the analog netlist (build/analog_weights/6_final.v)
  --break N   ties scan_in[N] to 0 in the run-time copy; the run must fail
  --out DIR   work folder (build/scan_flush/LEVEL)

B0 top:
  scripts/scan_flush.sh --netlist build/bfw_top/B0/6_final.v --out build/scan_flush/bfw_top_B0 bfw_top
A broken chain, which must end in SCAN FLUSH FAIL:
  scripts/scan_flush.sh --break 1 analog_weights
EOF
  exit 2
}

# -----------------------------------------------------------------------------
# Arguments
# -----------------------------------------------------------------------------
netlist=
lane=build/inversion_lane/6_final.v
analog=build/analog_weights/6_final.v
broken=
out=
while [ $# -gt 0 ]; do
  case $1 in
    --netlist) netlist=$2; shift 2 ;;
    --lane)    lane=$2; shift 2 ;;
    --analog)  analog=$2; shift 2 ;;
    --break)   broken=$2; shift 2 ;;
    --out)     out=$2; shift 2 ;;
    -h|--help) usage ;;
    -*)        usage ;;
    *)         break ;;
  esac
done
[ $# -eq 1 ] || usage
level=$1

case $level in
  inversion_lane|analog_weights)
    netlist=${netlist:-build/$level/6_final.v}
    netlists=("$netlist")
    defines=() ;;
  bfw_top)
    netlist=${netlist:-build/bfw_top/6_final.v}
    netlists=("$netlist" "$lane" "$analog")
    defines=(+define+TOP_LEVEL) ;;
  *)
    usage ;;
esac

for file in "${netlists[@]}"; do
  if [ ! -s "$file" ]; then
    echo "SCAN FLUSH FAIL  netlist $file missing"
    exit 1
  fi
done
for tool in yosys verilator python3; do
  command -v $tool > /dev/null || { echo "SCAN FLUSH FAIL  $tool not found"; exit 1; }
done

out=${out:-build/scan_flush/$level}
[ -z "$broken" ] || out=$out/broken
mkdir -p "$out"
(cd "$out" && rm -rf obj_dir netlists cells.v physical_cells.v partitions.vlt design.env ./*.log shift_*.txt result.txt)
started=$SECONDS

# -----------------------------------------------------------------------------
# Cell models
# -----------------------------------------------------------------------------
# The same SS views as the flow, read as logic. The clock gate has a state
# table that read_liberty cannot model, so it is skipped here and the
# hand-written model in sim/models takes its place.
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
read_libs=
for vt in L R SL; do
  for lib in AO_${vt}VT_SS_nldm_211120.lib.gz INVBUF_${vt}VT_SS_nldm_220122.lib.gz \
             OA_${vt}VT_SS_nldm_211120.lib.gz SEQ_${vt}VT_SS_nldm_220123.lib \
             SIMPLE_${vt}VT_SS_nldm_211120.lib.gz; do
    test -f "$lib_dir/asap7sc7p5t_$lib" || { echo "SCAN FLUSH FAIL  $lib_dir/asap7sc7p5t_$lib missing"; exit 1; }
    read_libs="$read_libs read_liberty -ignore_miss_func $lib_dir/asap7sc7p5t_$lib;"
  done
done
if ! yosys -q -l "$out/cells.log" -p "$read_libs write_verilog -noattr $out/cells.v" > /dev/null 2>&1; then
  tail -5 "$out/cells.log"
  echo "SCAN FLUSH FAIL  cell models could not be written"
  exit 1
fi

# -----------------------------------------------------------------------------
# Run-time netlists
# -----------------------------------------------------------------------------
models=(sim/models/ICGx1_ASAP7_75t_R.sv sim/models/fakeram_256x128.v sim/models/fakeram7_64x256.v)
if ! python3 tests/scan/scan_flush.py prepare --level "$level" --out "$out" ${broken:+--break "$broken"} \
    --models "$out/cells.v" "${models[@]}" -- "${netlists[@]}" > "$out/prepare.log" 2>&1; then
  cat "$out/prepare.log"
  echo "SCAN FLUSH FAIL  netlist preparation failed"
  exit 1
fi
cat "$out/prepare.log"
# shellcheck source=/dev/null
source "$out/design.env"

# Shift long enough for one chain to hold every scan flop, plus a window
# in which every output must repeat its input
window=512
cycles=$((SCAN_FLOPS + window))

# -----------------------------------------------------------------------------
# Build
# -----------------------------------------------------------------------------
# The partitions stay modules of their own, so the four lanes are compiled
# once rather than inlined four times into the top.
cat > "$out/partitions.vlt" <<EOF
\`verilator_config
no_inline -module "inversion_lane"
no_inline -module "analog_weights"
EOF

build_started=$SECONDS
if ! timeout 3600 verilator --binary --timing --timescale 1ns/1ps -j 3 \
    --top-module scan_flush_tb -GCHAINS="$CHAINS" -GCYCLES="$cycles" \
    +define+LEVEL="$level" "${defines[@]}" \
    --x-assign unique --x-initial unique \
    -Wno-fatal -Wno-PINMISSING \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    --Mdir "$out/obj_dir" -o scan_flush \
    "$out/partitions.vlt" "$out/cells.v" "$out/physical_cells.v" "${models[@]}" \
    $NETLISTS \
    tests/scan/scan_flush_tb.sv > "$out/build.log" 2>&1; then
  tail -20 "$out/build.log"
  echo "SCAN FLUSH FAIL  Verilator build failed, see $out/build.log"
  exit 1
fi
echo "build: $((SECONDS - build_started)) s, $(grep -c '%Warning' "$out/build.log" || true) warnings in $out/build.log"

# -----------------------------------------------------------------------------
# Shift
# -----------------------------------------------------------------------------
# Verilator has two states, so the flops start from random values under two
# seeds instead of X, and a chain must give the same result from both.
traces=()
for seed in 1 2; do
  if ! timeout 1800 "$out/obj_dir/scan_flush" +trace="$out/shift_$seed.txt" +seed="$seed" \
      +verilator+rand+reset+2 +verilator+seed+"$seed" > "$out/shift_$seed.log" 2>&1; then
    tail -20 "$out/shift_$seed.log"
    echo "SCAN FLUSH FAIL  simulation with seed $seed failed"
    exit 1
  fi
  traces+=("$out/shift_$seed.txt")
done

# -----------------------------------------------------------------------------
# Check
# -----------------------------------------------------------------------------
echo "$level: $netlist${broken:+, scan_in[$broken] tied to 0}"
status=0
python3 tests/scan/scan_flush.py check --chains "$CHAINS" --flops "$SCAN_FLOPS" --window "$window" \
  "${traces[@]}" > "$out/result.txt" 2>&1 || status=1
cat "$out/result.txt"
grep -q '^SCAN FLUSH' "$out/result.txt" || echo "SCAN FLUSH FAIL  the traces could not be checked"
echo "run time $((SECONDS - started)) s"
exit $status
