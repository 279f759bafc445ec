#!/bin/bash
# -----------------------------------------------------------------------------
# flat_timing.sh : flat timing of the top across its partitions
# -----------------------------------------------------------------------------
# bash scripts/flat_timing.sh [OUT]
set -u
cd "$(dirname "$0")/.."

# -----------------------------------------------------------------------------
# Levels and files
# -----------------------------------------------------------------------------

# The top's files can be named in the environment. Partitions are given as
# INSTANCE=LEVEL, and each level's own netlist and SPEF are read from
# PARTITION_DIR/LEVEL.
top=${TOP:-bfw_top}
top_results=${TOP_RESULTS:-build/$top}
top_netlist=${TOP_NETLIST:-$top_results/6_final.v}
top_spef=${TOP_SPEF:-$top_results/6_final.spef}
func_sdc=${FUNC_SDC:-constraints/bfw_top_func.sdc}
shift_sdc=${SHIFT_SDC:-constraints/bfw_top_shift.sdc}
partitions=${PARTITIONS-u_lane0=inversion_lane u_lane1=inversion_lane u_lane2=inversion_lane u_lane3=inversion_lane u_analog=analog_weights}
partition_dir=${PARTITION_DIR:-build}
out=${1:-build/flat_timing}

path_count=${PATHS:-5}
# offset between the clk and aclk pins (Integration Notes, section 4)
clock_offset=${CLOCK_OFFSET:-50}
jobs=${JOBS:-2}
limit=${FLAT_TIMEOUT:-7200}

level_mk() {
  if [ -f "flow/levels/$1.mk" ]; then echo "flow/levels/$1.mk"; else echo flow/top/top.mk; fi
}

netlists="$top_netlist"
block_spefs=""
levels="$top"
for entry in $partitions; do
  instance=${entry%%=*}
  level=${entry#*=}
  case " $levels " in
    *" $level "*) ;;
    *) levels="$levels $level"; netlists="$netlists $partition_dir/$level/6_final.v" ;;
  esac
  block_spefs="$block_spefs $instance $partition_dir/$level/6_final.spef"
done

# -----------------------------------------------------------------------------
# Libraries from the flow's own lists
# -----------------------------------------------------------------------------

ss_libs=""
ff_libs=""
sram_libs=""
cell_lefs=""
for level in $levels; do
  lists=$(make -s --no-print-directory -f flow/flow.mk LEVEL="$level" LEVEL_MK="$(level_mk "$level")" \
    --eval='flat-libs: ; @echo "ss $(SS_LIBS)"; echo "ff $(FF_LIBS)"; echo "sram $(MACRO_LIBS)"; echo "lef $(CELL_LEFS)"' \
    flat-libs) || { echo "FLAT FAIL: library lists of $level"; exit 1; }
  ss_libs="$ss_libs $(sed -n 's/^ss //p' <<< "$lists")"
  ff_libs="$ff_libs $(sed -n 's/^ff //p' <<< "$lists")"
  sram_libs="$sram_libs $(sed -n 's/^sram //p' <<< "$lists")"
  cell_lefs="$cell_lefs $(sed -n 's/^lef //p' <<< "$lists")"
done

unique() { tr ' ' '\n' <<< "$1" | awk 'NF && !seen[$0]++' | tr '\n' ' '; }
ss_libs=$(unique "$ss_libs")
ff_libs=$(unique "$ff_libs")
sram_libs=$(unique "$sram_libs")
cell_lefs=$(unique "$cell_lefs")

# -----------------------------------------------------------------------------
# Sessions
# -----------------------------------------------------------------------------

# Each corner and mode is timed in a session of its own, as at sign-off
mkdir -p "$out"
rm -f "$out/summary.txt"
sessions=${SESSIONS:-ss:func ss:shift ff:func ff:shift}

run_session() {
  local corner=$1 mode=$2
  local reports=$out/${corner}_$mode
  local libs sdc
  if [ "$corner" = ss ]; then libs=$ss_libs; else libs=$ff_libs; fi
  if [ "$mode" = func ]; then sdc=$func_sdc; else sdc=$shift_sdc; fi
  rm -rf "$reports"
  mkdir -p "$reports"
  FLAT_CORNER=$corner FLAT_MODE=$mode FLAT_TOP=$top FLAT_REPORTS=$reports FLAT_PATHS=$path_count \
  FLAT_CLOCK_OFFSET=$clock_offset \
  FLAT_NETLISTS="$netlists" FLAT_TOP_SPEF=$top_spef FLAT_BLOCK_SPEFS="$block_spefs" FLAT_SDC=$sdc \
  FLAT_LIBS="$libs" FLAT_SRAM_LIBS="$sram_libs" FLAT_CELL_LEFS="$cell_lefs" \
    timeout "$limit" sta -no_init -no_splash -exit scripts/flat_timing.tcl > "$reports/sta.log" 2>&1
  echo $? > "$reports/exit_code"
}

started=$SECONDS
for session in $sessions; do
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do wait -n; done
  run_session "${session%:*}" "${session#*:}" &
done
wait

# -----------------------------------------------------------------------------
# Summary
# -----------------------------------------------------------------------------

failed=0
{
  echo "Flat timing of $top: $netlists"
  echo "Slack and TNS in ps; WNS is the worst slack, positive when met."
  echo
  printf "%-6s %-6s %10s %10s %10s %10s %13s  %s\n" corner mode setup_wns setup_tns hold_wns hold_tns unconstrained result
  for session in $sessions; do
    reports=$out/${session%:*}_${session#*:}
    code=$(cat "$reports/exit_code" 2>/dev/null || echo none)
    if [ -s "$reports/summary.txt" ]; then
      cat "$reports/summary.txt"
    else
      printf "%-6s %-6s %10s %10s %10s %10s %13s  %s\n" "${session%:*}" "${session#*:}" - - - - - "FAIL (exit $code)"
    fi
    if [ "$code" != 0 ] || ! grep -q ' PASS$' "$reports/summary.txt" 2>/dev/null; then
      failed=1
      if grep -q '^FLAT FAIL' "$reports/sta.log"; then
        grep -h '^FLAT FAIL' "$reports/sta.log" | sed 's/^/    /'
      else
        tail -3 "$reports/sta.log" | sed 's/^/    /'
      fi
      [ "$code" = 124 ] && echo "    FLAT FAIL: time-out after $limit s"
    fi
  done
  # Worst paths between clk and aclk, from each func session
  echo
  echo "Paths between clk and aclk with the $clock_offset ps pin offset, worst slack in ps:"
  printf "%-6s %-6s %-6s %-8s %10s  %s\n" corner launch capture check slack endpoint
  for session in $sessions; do
    reports=$out/${session%:*}_${session#*:}
    [ -s "$reports/crossings.txt" ] && cat "$reports/crossings.txt"
  done
  # Clock insertion and skew by level, from each session
  for session in $sessions; do
    reports=$out/${session%:*}_${session#*:}
    if [ -s "$reports/insertion.rpt" ]; then
      echo
      cat "$reports/insertion.rpt"
    fi
  done
} > "$out/summary.txt"

cat "$out/summary.txt"
echo "$(( SECONDS - started )) s"
if [ "$failed" -ne 0 ]; then
  echo "FLAT TIMING FAIL"
  exit 1
fi
echo "FLAT TIMING PASS"
