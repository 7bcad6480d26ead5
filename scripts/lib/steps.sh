# Step runner for the check scripts

# Run one named step, keep its log in $out and record its result.
step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "== $name: start"
  if "$@" >"$out/$name.log" 2>&1; then
    echo pass >"$out/$name.status"
    echo "== $name: pass ($((SECONDS - start)) s)"
  else
    echo fail >"$out/$name.status"
    echo "== $name: FAIL ($((SECONDS - start)) s), last lines of $out/$name.log:"
    tail -n 30 "$out/$name.log"
  fi
}

# Count the recorded results, list the failures and fail if there is one.
summary() {
  local passed=0 failed=0 status name
  for status in "$out"/*.status; do
    [ -e "$status" ] || continue
    name=$(basename "$status" .status)
    if [ "$(cat "$status")" = pass ]; then
      passed=$((passed + 1))
    else
      failed=$((failed + 1))
      echo "failed: $name"
    fi
  done
  echo "$passed passed, $failed failed"
  [ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
}

# Run a check on a bad input: it must exit non-zero and print the given line.
expect_fail_with() {
  local wanted=$1
  shift
  local log
  log=$(mktemp)
  if "$@" >"$log" 2>&1; then
    echo "the check passed on a bad input"
    cat "$log"
    rm -f "$log"
    return 1
  fi
  cat "$log"
  grep -q -- "$wanted" "$log"
  local found=$?
  [ $found -eq 0 ] || echo "the check failed without printing '$wanted'"
  rm -f "$log"
  return $found
}

# Run a check on a bad input: it must exit non-zero and print a FAIL line.
expect_fail() {
  expect_fail_with "FAIL" "$@"
}
