#!/usr/bin/env bash
# Four-state reset run
#
# scripts/four_state.sh
# Environment: FOUR_STATE_WORK (work folder), SKIP_CLEAR=1 (hold channel 2's clear pass off), PDK_ROOT
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
work=${FOUR_STATE_WORK:-$root/build/four_state}
pdk_root=${PDK_ROOT:-/opt/pdk}
sram=$pdk_root/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$pdk_root/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
start=$SECONDS

fail() {
  echo "four_state: FAIL $*"
  exit 1
}

# check the inputs and tools
for tool in iverilog vvp; do
  command -v $tool >/dev/null || fail "$tool not found"
done
shopt -s nullglob
rtl=("$root/rtl/batur_pkg.sv" "$root"/rtl/lib/*.sv "$root"/rtl/chan/*.sv "$root"/rtl/top/*.sv)
bench=("$root/tb/batur_tb_pkg.sv" "$root/tb/four_state_tb.sv" "$root/tb/ring_master.sv")
models=("$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v")
for file in "${rtl[@]}" "${bench[@]}" "${models[@]}"; do
  [ -s "$file" ] || fail "missing $file"
done
mkdir -p "$work" || fail "can't make $work"

# Compile with the kit's functional memory model, whose arrays start unknown.
# The packages go first, because the bench imports them.
echo "== compile"
defines=(-DFUNCTIONAL)
if [ "${SKIP_CLEAR:-0}" = 1 ]; then
  defines+=(-DSKIP_CLEAR)
  echo "bad input: channel 2's clear pass is held off"
fi
iverilog -g2012 "${defines[@]}" -s four_state_tb -o "$work/four_state.vvp" \
  "$root/rtl/batur_pkg.sv" "${bench[@]}" "${rtl[@]:1}" "${models[@]}" >"$work/compile.log" 2>&1
compile_status=$?
grep -v "sorry: ifnone with an edge-sensitive path\|sorry: constant selects in always_\* processes" \
  "$work/compile.log"
[ "$compile_status" -eq 0 ] || fail "iverilog could not compile, see $work/compile.log"
echo "compiled; $(grep -c "sorry: constant selects" "$work/compile.log") wider always_* sensitivities noted in $work/compile.log"

# run
echo "== simulate"
timeout 900 vvp -n "$work/four_state.vvp" 2>&1 | tee "$work/run.log"
run_status=${PIPESTATUS[0]}

# verdict
[ "$run_status" -eq 124 ] && fail "the simulation timed out"
if grep -q "^FOUR-STATE FAIL" "$work/run.log"; then
  fail "$(grep "^FAIL" "$work/run.log" | head -n 1 | sed 's/^FAIL //')"
fi
[ "$run_status" -eq 0 ] || fail "vvp exited with $run_status"
grep -q "^FOUR-STATE PASS" "$work/run.log" || fail "the simulation ended without a verdict"
echo "four_state: PASS in $((SECONDS - start)) s"
