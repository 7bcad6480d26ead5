#!/usr/bin/env bash
# Checks run on every landing
set -u
cd "$(dirname "$0")/.."
out=build/ci
mkdir -p "$out"
rm -f "$out"/*.status

source scripts/lib/steps.sh

# run signoff, which exits non-zero on SIGNOFF FAIL or ERROR
verdict() {
  signoff run "$@"
}

# function checks at both levels, beside the flow
function_checks() {
  step function_chan verdict signoff/chan_cal.toml -j 5 \
    --only lock,design,bench,coverage,mutants --out build/signoff_ci/chan_cal_function
  step function_top verdict signoff/batur_cal.toml -j 5 \
    --only lock,design,bench,coverage,mutants --out build/signoff_ci/batur_cal_function
}

# flow through placement and the checks on its results
flow_checks() {
  step place_chan make place-chan_cal NUM_CORES=4
  step early_chan verdict signoff/chan_cal.toml -j 4 \
    --early build/flow/chan_cal/3_3_place_gp.odb --out build/signoff_ci/chan_cal_early
  step place_top make place-batur_cal NUM_CORES=4 CHAN_VIEW_SOURCE=3_place
  step early_top verdict signoff/batur_cal.toml -j 4 \
    --early build/flow/batur_cal/1_synth.v --out build/signoff_ci/batur_cal_early
  step floorplan make check-floorplan CHAN_VIEW_SOURCE=3_place
  step floorplan_bad_input make check-floorplan-bad-input CHAN_VIEW_SOURCE=3_place
}

step model python3 -m pytest -q tests/model
# the strict antenna check, which runs on final layouts, on its bad input
mkdir -p "$out/antenna"
step antenna_bad_input expect_fail_with "FAIL ANTENNA: 12 markers" bash -c \
  "\"\${PYTHON_EXE:-python3}\" scripts/antenna_bad_layout.py $out/antenna/antenna_bad.gds &&
   \"\${PYTHON_EXE:-python3}\" scripts/antenna_check.py --gds $out/antenna/antenna_bad.gds --top antenna_bad --work $out/antenna/check"
function_checks &
flow_checks &
wait

for name in function_chan function_top early_chan early_top; do
  [ -f "$out/$name.log" ] && grep -h "^SIGNOFF\|^figures" "$out/$name.log" | sed "s/^/$name: /"
done
summary
