#!/usr/bin/env bash
# Scan shift simulation
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
level=${1:-chan_cal}
netlist=${2:-$root/build/flow/$level/6_final.v}
partition=${3:-$root/build/flow/chan_cal/6_final.v}
work=${SCAN_WORK:-$root/build/scan_shift/$level}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
liberty=$flow_home/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
jobs=${JOBS:-4}
start=$SECONDS

fail() {
  echo "scan_shift $level: FAIL $*"
  exit 1
}

# check the inputs and tools
case $level in
  chan_cal | batur_cal) ;;
  *) fail "unknown level '$level'; usage: scan_shift.sh chan_cal|batur_cal [NETLIST] [PARTITION_NETLIST]" ;;
esac
case ${BREAK_CHAIN:-} in
  "" | [0-3]) ;;
  *) fail "BREAK_CHAIN is '$BREAK_CHAIN', not a chain from 0 to 3" ;;
esac
for tool in verilator yosys python3; do
  command -v $tool >/dev/null || fail "$tool not found"
done
files=("$netlist" "$liberty" "$root/tb/scan_shift_cells.v" "$root/tb/scan_shift_tb.sv")
[ "$level" = batur_cal ] && files+=("$partition")
for file in "${files[@]}"; do
  [ -s "$file" ] || fail "missing $file"
done
mkdir -p "$work" || fail "can't make $work"
echo "scan_shift $level: $netlist"
[ "$level" = batur_cal ] && echo "scan_shift $level: partition $partition"

# Model the cells from the Liberty file. read_liberty leaves out the clock
# gate, whose model is in the cells file with the memory stubs.
echo "== cell models"
yosys -q -p "read_liberty -ignore_miss_func $liberty; write_verilog -noattr $work/liberty_cells.v" \
  >"$work/yosys.log" 2>&1 || fail "yosys could not read $liberty, see $work/yosys.log"
models=(--models "$work/liberty_cells.v" --models "$root/tb/scan_shift_cells.v")

# trace the chains in the netlist, and break one in a copy when asked
echo "== netlist trace"
trace=(python3 "$root/scripts/scan_chains.py" --level "$level" --netlist "$netlist" "${models[@]}"
  --lengths "$work/lengths.args")
[ "$level" = batur_cal ] && trace+=(--partition "$partition")
simulated=$netlist
if [ -n "${BREAK_CHAIN:-}" ]; then
  simulated=$work/$level.broken.v
  trace+=(--break-chain "$BREAK_CHAIN" --broken "$simulated")
fi
rm -f "$work/lengths.args"
"${trace[@]}" | tee "$work/trace.log"
trace_status=${PIPESTATUS[0]}
if [ "$trace_status" -ne 0 ] && [ "$trace_status" -ne 3 ]; then
  fail "the netlist could not be read, see $work/trace.log"
fi
[ -s "$work/lengths.args" ] || fail "the trace wrote no chain lengths"

# build the bench
echo "== verilator build"
sources=("$work/liberty_cells.v" "$root/tb/scan_shift_cells.v")
[ "$level" = batur_cal ] && sources+=("$partition")
sources+=("$simulated" "$root/tb/scan_shift_tb.sv")
defines=()
[ "$level" = batur_cal ] && defines+=(-DTOP_LEVEL)
build_start=$SECONDS
rm -rf "$work/obj"
timeout 1200 verilator --binary --timing -j "$jobs" --top-module scan_shift_tb -Mdir "$work/obj" -o scan_shift \
  --timescale 1ns/1ps --x-initial unique --x-assign unique \
  -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-UNOPTFLAT \
  "${defines[@]}" "${sources[@]}" >"$work/build.log" 2>&1 || fail "verilator build failed, see $work/build.log"
echo "built in $((SECONDS - build_start)) s"

# Shift. Random initial values stand for X in this two-state simulator.
echo "== shift"
mapfile -t lengths <"$work/lengths.args"
run_start=$SECONDS
timeout 600 "$work/obj/scan_shift" +verilator+rand+reset+2 +verilator+seed+7 "${lengths[@]}" 2>&1 | tee "$work/shift.log"
run_status=${PIPESTATUS[0]}
echo "simulated in $((SECONDS - run_start)) s"

# verdict
[ "$run_status" -eq 124 ] && fail "the simulation timed out"
if [ "$run_status" -ne 0 ] || ! grep -q "^SHIFT \(PASS\|FAIL\)" "$work/shift.log"; then
  fail "the simulation did not finish, see $work/shift.log"
fi
if ! grep -q "^SHIFT PASS" "$work/shift.log"; then
  fail "$(grep "^FAIL" "$work/shift.log" | head -n 1 | sed 's/^FAIL //')"
fi
[ "$trace_status" -eq 0 ] || fail "the simulation passed but the netlist trace did not, see $work/trace.log"
echo "scan_shift $level: PASS in $((SECONDS - start)) s"
