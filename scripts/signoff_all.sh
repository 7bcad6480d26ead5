#!/usr/bin/env bash
# Sign-off of both levels
#
# Runs the machine's signoff on each level, then the project's own checks on
# the same layouts. SIGNOFF_ARGS passes more flags to signoff (--record).
set -u
cd "$(dirname "$0")/.."
out=build/signoff_checks
mkdir -p "$out"
rm -f "$out"/*.status
jobs=${SIGNOFF_JOBS:-8}
read -r -a signoff_args <<<"${SIGNOFF_ARGS:-}"

source scripts/lib/steps.sh

# Build the top while the partition is signed off. TOP_BUILD is the make
# command for the top's GDS and abstract; the top reads only the partition's
# views, which are built before this script starts.
top_build=""
if [ -n "${TOP_BUILD:-}" ]; then
  $TOP_BUILD >"$out/top_flow.log" 2>&1 &
  top_build=$!
fi

wait_top_build() {
  local status=0
  if [ -n "$top_build" ]; then
    wait "$top_build"
    status=$?
  fi
  tail -n 20 "$out/top_flow.log" 2>/dev/null
  return $status
}

chan=build/flow/chan_cal
top=build/flow/batur_cal
chan_signoff=build/signoff/chan_cal
top_signoff=build/signoff/batur_cal

# The strict antenna deck on each level's GDS, with the macros' metal and
# gates, runs beside the other steps (up to half an hour at the top).
antenna() {
  "${PYTHON_EXE:-python3}" scripts/antenna_check.py --gds "$1/6_final.gds" --top "$2" \
    --work "build/antenna/$2" --threads "${ANTENNA_THREADS:-4}"
}
background=()
step antenna_chan antenna $chan chan_cal &
background+=($!)

# partition; the timing scripts read the netlist that sign-off wrote
# beside its parasitics, whose names match them
step signoff_chan signoff run signoff/chan_cal.toml -j "$jobs" "${signoff_args[@]}"
step scan_chan env SCAN_WORK=build/scan_shift/chan_cal scripts/scan_shift.sh chan_cal $chan/6_final.v
step hold_area_chan env CHECK_ODB=$chan/6_final.odb openroad -exit -no_init scripts/hold_repair_area.tcl
step utilization_chan env CHECK_PLACED_ODB=$chan/3_3_place_gp.odb CHECK_FINAL_ODB=$chan/6_final.odb \
  openroad -exit -no_init scripts/utilization.tcl
step ir_chan python3 scripts/ir_split.py partition $chan_signoff
step flat_chan scripts/timing_run.py flat --level chan_cal --netlist $chan_signoff/layout/final.v \
  --spef-dir $chan_signoff/parasitics --report $chan_signoff/report.json --jobs 4 --out build/timing/chan_cal
step clocks_chan scripts/timing_run.py clocks --level chan_cal --netlist $chan_signoff/layout/final.v \
  --spef-dir $chan_signoff/parasitics --jobs 4 --out build/timing/chan_cal
step exceptions_chan env TIMING_LEVEL=chan_cal TIMING_CORNER=slow TIMING_MODE=shift \
  TIMING_OUT=build/timing/chan_cal/exceptions TIMING_NETLISTS=$chan_signoff/layout/final.v \
  TIMING_SPEF=$chan_signoff/parasitics/slow_1p08V_125C.spef sta -no_init -no_splash -exit scripts/shift_exceptions.tcl
# every shape of the GDS and of the abstract inside the die
step outline_chan "${PYTHON_EXE:-python3}" scripts/outline_check.py --level chan_cal --gds $chan/6_final.gds \
  --lef $chan/chan_cal.lef --def $chan/6_final.def

# top, on the partition's routed views
step build_top wait_top_build
step signoff_top signoff run signoff/batur_cal.toml -j "$jobs" "${signoff_args[@]}"
step scan_top env SCAN_WORK=build/scan_shift/batur_cal scripts/scan_shift.sh batur_cal $top/6_final.v $chan/6_final.v
step hold_area_top env CHECK_ODB=$top/6_final.odb openroad -exit -no_init scripts/hold_repair_area.tcl
step utilization_top env CHECK_PLACED_ODB=$top/3_3_place_gp.odb CHECK_FINAL_ODB=$top/6_final.odb \
  openroad -exit -no_init scripts/utilization.tcl
step ir_top python3 scripts/ir_split.py top $top_signoff $chan_signoff
step flat_top scripts/timing_run.py flat --level batur_cal --netlist $top_signoff/layout/final.v \
  --spef-dir $top_signoff/parasitics --partition-netlist $chan_signoff/layout/final.v \
  --partition-spef-dir $chan_signoff/parasitics --report $top_signoff/report.json --jobs 4 --out build/timing/batur_cal
step clocks_top scripts/timing_run.py clocks --level batur_cal --netlist $top_signoff/layout/final.v \
  --spef-dir $top_signoff/parasitics --partition-netlist $chan_signoff/layout/final.v \
  --partition-spef-dir $chan_signoff/parasitics --jobs 4 --out build/timing/batur_cal
step exceptions_top env TIMING_LEVEL=batur_cal TIMING_CORNER=slow TIMING_MODE=shift \
  TIMING_OUT=build/timing/batur_cal/exceptions \
  TIMING_NETLISTS="$top_signoff/layout/final.v $chan_signoff/layout/final.v" \
  TIMING_SPEF=$top_signoff/parasitics/slow_1p08V_125C.spef \
  TIMING_PARTITION_SPEF=$chan_signoff/parasitics/slow_1p08V_125C.spef \
  sta -no_init -no_splash -exit scripts/shift_exceptions.tcl

step antenna_top antenna $top batur_cal &
background+=($!)

# every shape of the GDS and of the abstract inside the die
step outline_top "${PYTHON_EXE:-python3}" scripts/outline_check.py --level batur_cal --gds $top/6_final.gds \
  --lef $top/batur_cal.lef --def $top/6_final.def

# the kit's deck on the two tap stores as placed, whose facing shapes the
# sign-off's drc does not count (it takes the kit's SRAMs as black boxes)
step store_pair_top "${PYTHON_EXE:-python3}" scripts/store_pair_drc.py $top/6_final.def build/store_pair --jobs 4

# RTL with the kit's uninitialised memories
step four_state scripts/four_state.sh

# the own checks on bad inputs
bad=build/bad_inputs
step bad_scan expect_fail env BREAK_CHAIN=1 SCAN_WORK=$bad/scan scripts/scan_shift.sh chan_cal $chan/6_final.v
step bad_hold_area expect_fail env HOLD_LIMIT_PERCENT=0.1 CHECK_ODB=$chan/6_final.odb \
  openroad -exit -no_init scripts/hold_repair_area.tcl
step bad_utilization expect_fail env UTILIZATION_TOLERANCE=0.1 CHECK_PLACED_ODB=$chan/3_3_place_gp.odb \
  CHECK_FINAL_ODB=$chan/6_final.odb openroad -exit -no_init scripts/utilization.tcl
step bad_ir expect_fail env IR_PARTITION_PCT=0.01 python3 scripts/ir_split.py partition $chan_signoff
step bad_flat expect_fail scripts/timing_run.py flat --level chan_cal --netlist $chan_signoff/layout/final.v \
  --spef-dir $bad/no_parasitics --report $chan_signoff/report.json --corners slow --modes func --out $bad/flat
# a netlist that really misses: every sg13g2_buf_* swapped for a delay cell
# with the same pins, on the partition's own parasitics
mkdir -p $bad/slow_buffers
sed -E 's/\bsg13g2_buf_[0-9]+ /sg13g2_dlygate4sd3_1 /' $chan_signoff/layout/final.v >$bad/slow_buffers/final.v
step bad_flat_slack expect_fail_with "FAIL NEGATIVE SLACK setup func slow" scripts/timing_run.py flat --level chan_cal --netlist $bad/slow_buffers/final.v \
  --spef-dir $chan_signoff/parasitics --corners slow --modes func --out $bad/flat_slack
step bad_clocks expect_fail env CLK_S_PARTITION_SKEW_LIMIT_NS=0.01 scripts/timing_run.py clocks --level chan_cal \
  --netlist $chan_signoff/layout/final.v --spef-dir $chan_signoff/parasitics --corners slow --modes func --out $bad/clocks
step bad_exceptions expect_fail env BREAK_SCAN_ENABLE=1 TIMING_LEVEL=chan_cal TIMING_CORNER=slow \
  TIMING_MODE=shift TIMING_OUT=$bad/exceptions TIMING_NETLISTS=$chan_signoff/layout/final.v \
  TIMING_SPEF=$chan_signoff/parasitics/slow_1p08V_125C.spef sta -no_init -no_splash -exit scripts/shift_exceptions.tcl
step bad_four_state expect_fail env SKIP_CLEAR=1 FOUR_STATE_WORK=$bad/four_state scripts/four_state.sh
step bad_store_pair expect_fail_with "markers at a gap of 0.000 um" "${PYTHON_EXE:-python3}" scripts/store_pair_drc.py \
  $top/6_final.def $bad/store_pair --gap 0 --jobs 4
step bad_outline expect_fail_with "prBoundary.boundary (189/4) past the die by 1.000 um east" \
  "${PYTHON_EXE:-python3}" scripts/outline_check.py --level chan_cal --gds $chan/6_final.gds \
  --def $chan/6_final.def --shift 1

# three gates under a long wire: one bare, one with a diode on Metal1 and
# one with a diode joined only on Metal3
mkdir -p $bad/antenna
"${PYTHON_EXE:-python3}" scripts/antenna_bad_layout.py $bad/antenna/antenna_bad.gds
step bad_antenna expect_fail_with "FAIL ANTENNA: 12 markers" "${PYTHON_EXE:-python3}" scripts/antenna_check.py \
  --gds $bad/antenna/antenna_bad.gds --top antenna_bad --work $bad/antenna/check

wait "${background[@]}"
for name in signoff_chan signoff_top; do
  [ -f "$out/$name.log" ] && grep -h "^SIGNOFF" "$out/$name.log" | sed "s/^/$name: /"
done
summary
