#!/bin/bash
# -----------------------------------------------------------------------------
# eco.sh : ECO rounds on the routed database until its own extraction is clean
# -----------------------------------------------------------------------------
# Round 1 reads 6_route.odb with 6_route.spef. A round that edits writes
# 6_eco_N.odb, which is extracted and judged by the next round. The first
# round that finds nothing to fix ends the stage: its input becomes
# 6_eco.odb. Round ECO_ROUNDS + 1 may only judge; misses left there, or a
# round that finds no edit, fail the stage (exit 1). ECO_FIRST_ROUND goes on
# from the edited database of the round before it. A session of its own
# measures clock slew at TT (clock_slew.tcl) before each round.
# Called by flow.mk with OPENROAD, RESULTS, REPORTS, LOGS and SCRIPTS_DIR set.
set -euo pipefail

rounds=${ECO_ROUNDS:?}
first=${ECO_FIRST_ROUND:-1}
rm -f "$RESULTS"/6_eco.odb

# A run may go on from a round whose edited database is on disk
if (( first == 1 )); then
  input=6_route.odb
  spef=$RESULTS/6_route.spef
  rm -f "$REPORTS"/6_eco_*.status
else
  previous=$(( first - 1 ))
  input=6_eco_$previous.odb
  spef=$RESULTS/6_eco_$previous.spef
  if [[ $(cat "$REPORTS/6_eco_$previous.status" 2>/dev/null) != edited || ! -f $RESULTS/$input ]]; then
    echo "ECO: round $previous left no edited database to go on from"
    exit 1
  fi
  if [[ ! -f $spef ]]; then
    EXTRACT_IN=$input $OPENROAD -log "$LOGS/6_2_extract_eco_$previous.log" "$SCRIPTS_DIR/extract.tcl"
  fi
fi

for (( round = first; round <= rounds + 1; round++ )); do
  started=$SECONDS
  ECO_ROUND=$round ECO_IN=$input ECO_SPEF=$spef \
    $OPENROAD -log "$LOGS/6_3_eco_${round}_clock_slew.log" "$SCRIPTS_DIR/clock_slew.tcl"
  # The router can stop on a pin without an access point on a net that the
  # edits did not touch (DRT-1231); the round is run again with that net
  # routed anew as well.
  stranded=${ECO_STRANDED_PINS:-}
  for attempt in 1 2 3; do
    ECO_ROUND=$round ECO_IN=$input ECO_SPEF=$spef ECO_STRANDED_PINS=$stranded \
      $OPENROAD -log "$LOGS/6_3_eco_$round.log" "$SCRIPTS_DIR/eco.tcl" && break
    found=$(sed -n 's/.*DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' "$LOGS/6_3_eco_$round.log" |
            sort -u | tr '\n' ' ')
    [[ -n $found ]] || { echo "ECO round $round stopped"; exit 1; }
    stranded="$stranded $found"
    echo "ECO round $round: no access point at $found; routing again"
  done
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
