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
