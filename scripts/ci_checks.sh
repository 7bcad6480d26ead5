#!/usr/bin/env bash
# Checks run on every landing
set -u
cd "$(dirname "$0")/.."
jobs=${CI_JOBS:-8}
out=build/ci
mkdir -p "$out"
passed=0
failed=0
failures=()

# run one named step and keep its log
step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "== $name: $*"
  if "$@" >"$out/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "== $name: pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "== $name: FAIL ($((SECONDS - start)) s), last lines of $out/$name.log:"
    tail -n 30 "$out/$name.log"
  fi
  tail -n 3 "$out/$name.log" | sed 's/^/   /'
}

# check a signoff run's verdict, which is its last line
verdict() {
  local log=$1
  shift
  signoff run "$@" >"$log" 2>&1
  local status=$?
  cat "$log"
  if [ $status -ne 0 ]; then
    return $status
  fi
  tail -n 1 "$log" | grep -Eq 'SIGNOFF (PASS|PARTIAL|OPEN)'
}

# model
step model python3 -m pytest -q tests/model

# function at both levels
step function_chan verdict "$out/function_chan.txt" signoff/chan_cal.toml -j "$jobs" \
  --only lock,design,bench,mutants --out build/signoff_ci/chan_cal_function
step function_top verdict "$out/function_top.txt" signoff/batur_cal.toml -j "$jobs" \
  --only lock,design,bench,mutants --out build/signoff_ci/batur_cal_function

# partition through global placement
step place_chan make place-chan_cal

# early sign-off on the placed partition and the synthesized top
step early_chan verdict "$out/early_chan.txt" signoff/chan_cal.toml -j "$jobs" \
  --early build/flow/chan_cal/3_3_place_gp.odb --out build/signoff_ci/chan_cal_early
step synth_top make synth-batur_cal
step early_top verdict "$out/early_top.txt" signoff/batur_cal.toml -j "$jobs" \
  --early build/flow/batur_cal/1_synth.v --out build/signoff_ci/batur_cal_early

# floorplan and scan targets, and the check's own bad input
step floorplan make check-floorplan
step floorplan_bad_input make check-floorplan-bad-input

echo
echo "failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
