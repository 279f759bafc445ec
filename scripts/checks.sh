# -----------------------------------------------------------------------------
# checks.sh : pass and fail counting for the check scripts
# -----------------------------------------------------------------------------
# Sourced with $out set to the folder for the logs.
passed=0
failed=0

check() {
  local name=$1
  shift
  local started=$SECONDS
  if "$@" > "$out/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS  $name ($((SECONDS - started)) s)"
  else
    failed=$((failed + 1))
    echo "FAIL  $name ($((SECONDS - started)) s)"
    tail -15 "$out/$name.log"
    return 1
  fi
}

# A run that must fail, to show that the check can
refuse() {
  local name=$1
  shift
  if "$@" > "$out/$name.log" 2>&1; then
    failed=$((failed + 1))
    echo "FAIL  $name (passed a broken input)"
  else
    passed=$((passed + 1))
    echo "PASS  $name (refused a broken input)"
  fi
}

# Checks side by side: 'chain NAME FUNCTION' runs a function of checks in the
# background with its lines in $out/chain_NAME.txt; 'collect' waits for every
# chain, prints their lines and counts them into passed and failed.
chain() {
  local name=$1
  shift
  ( passed=0; failed=0; "$@" ) > "$out/chain_$name.txt" 2>&1 &
}

collect() {
  wait
  local file
  for file in "$out"/chain_*.txt; do
    [ -f "$file" ] || continue
    cat "$file"
    passed=$((passed + $(grep -c '^PASS ' "$file")))
    failed=$((failed + $(grep -c '^FAIL ' "$file")))
  done
}
