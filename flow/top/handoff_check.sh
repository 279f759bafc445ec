#!/bin/bash
# -----------------------------------------------------------------------------
# handoff_check.sh : hand-off views of one revision read back
# -----------------------------------------------------------------------------
# HANDOFF=FOLDER OPENROAD="openroad ..." bash flow/top/handoff_check.sh
set -u

handoff=${HANDOFF:?}
logs=$handoff/logs
mkdir -p "$logs"
failed=0

# -----------------------------------------------------------------------------
# Sessions
# -----------------------------------------------------------------------------
# The abstract and the netlist with physical cells in OpenROAD
HANDOFF=$handoff $OPENROAD -log "$logs/check_abstract.log" flow/top/handoff_check_abstract.tcl \
  > /dev/null 2>&1 || failed=1
sessions="abstract"

# Each Liberty view in OpenSTA, in a session of its own corner
if [ -s "$logs/${DESIGN}_instance.v" ]; then
  for corner in ss tt ff; do
    HANDOFF=$handoff HANDOFF_CORNER=$corner \
      sta -no_init -no_splash -exit flow/top/handoff_check_timing.tcl > "$logs/check_$corner.log" 2>&1 || failed=1
    sessions="$sessions $corner"
  done
fi

# -----------------------------------------------------------------------------
# Logs
# -----------------------------------------------------------------------------
# Taps and fillers are the only masters without a timing view.
expected='ORD-2011\] LEF master (TAPCELL|FILLER|DECAP)[A-Za-z0-9_]* has no liberty cell'

for session in $sessions; do
  log=$logs/check_$session.log
  problems=$(grep -E '^(\[)?(ERROR|WARNING|Error|Warning)|HANDOFF FAIL' "$log" | grep -Ev "$expected")
  if [ -n "$problems" ] || ! grep -q '^HANDOFF CHECK DONE' "$log"; then
    failed=1
    echo "$session: $log"
    if [ -n "$problems" ]; then
      head -20 <<< "$problems" | sed 's/^/    /'
    else
      tail -3 "$log" | sed 's/^/    /'
    fi
  fi
  grep -h '^HANDOFF:' "$log" | sed "s/^HANDOFF:/$session:/"
done

if [ "$failed" -ne 0 ]; then
  echo "HANDOFF CHECK FAIL: $handoff"
  exit 1
fi
echo "HANDOFF CHECK PASS: $handoff"
