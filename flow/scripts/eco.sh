#!/bin/bash
# -----------------------------------------------------------------------------
# eco.sh : ECO rounds on the routed database until its own extraction is clean
# -----------------------------------------------------------------------------
# Round 1 reads 6_route.odb with 6_route.spef. A round that edits writes
# 6_eco_N.odb, which is extracted and judged by the next round. The first
# round that finds nothing to fix ends the stage: its input becomes
# 6_eco.odb. Round ECO_ROUNDS + 1 may only judge; misses left there, or a
# round that finds no edit, fail the stage (exit 1).
# Called by flow.mk with OPENROAD, RESULTS, REPORTS, LOGS and SCRIPTS_DIR set.
set -euo pipefail

rounds=${ECO_ROUNDS:?}
input=6_route.odb
spef=$RESULTS/6_route.spef
rm -f "$RESULTS"/6_eco.odb "$REPORTS"/6_eco_*.status

for (( round = 1; round <= rounds + 1; round++ )); do
  started=$SECONDS
  ECO_ROUND=$round ECO_IN=$input ECO_SPEF=$spef \
    $OPENROAD -log "$LOGS/6_3_eco_$round.log" "$SCRIPTS_DIR/eco.tcl"
  status_file=$REPORTS/6_eco_$round.status
  [[ -f $status_file ]] || { echo "ECO round $round: no status written"; exit 1; }
  status=$(cat "$status_file")
  echo "ECO round $round: $status ($(( SECONDS - started )) s)"
  case $status in
    clean)
      cp "$RESULTS/$input" "$RESULTS/6_eco.odb"
      exit 0 ;;
    edited)
      input=6_eco_$round.odb
      EXTRACT_IN=$input $OPENROAD -log "$LOGS/6_2_extract_eco_$round.log" "$SCRIPTS_DIR/extract.tcl"
      spef=$RESULTS/6_eco_$round.spef ;;
    failed)
      grep -h "^ECO" "$LOGS/6_3_eco_$round.log" || true
      exit 1 ;;
    *)
      echo "ECO round $round: unknown status '$status'"
      exit 1 ;;
  esac
done
echo "ECO: no verdict after $(( rounds + 1 )) rounds"
exit 1
