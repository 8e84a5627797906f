#!/usr/bin/env bash
# Scan shift simulation of a gate-level netlist through every chain
# Usage: scripts/scan_shift.sh NETLIST BUILD_FOLDER
set -uo pipefail
cd "$(dirname "$0")/.."

netlist=${1:-build/flow/6_final.v}
build=${2:-build/simtest/scan}
mkdir -p "$build"
rm -f "$build/chains.args" "$build/trace.log" "$build/shift.log"
if [ ! -f "$netlist" ]; then
    echo "no netlist $netlist"
    echo "SCAN SHIFT FAIL"
    exit 1
fi

# Chains
python3 scripts/scan_chains.py "$netlist" --plusargs "$build/chains.args" --members "$build/members.txt" \
    | tee "$build/trace.log"
trace=${PIPESTATUS[0]}
if [ ! -s "$build/chains.args" ]; then
    echo "SCAN SHIFT FAIL: the netlist could not be traced"
    exit 1
fi

# Shift
# UNIT_DELAY gives every kit register 1 ns from clock to Q, so data cannot
# race the zero-delay clock tree.
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
start=$SECONDS
iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 -o "$build/shift.vvp" -s scan_shift_tb \
    "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" tests/scan_sram_stub.v "$netlist" tests/scan_shift_tb.v \
    > "$build/build.log" 2>&1 || { grep -v 'warning:' "$build/build.log" | head -20; echo "SCAN SHIFT FAIL: build"; exit 1; }
read -r -a lengths < "$build/chains.args"
vvp -n "$build/shift.vvp" "${lengths[@]}" | tee "$build/shift.log"
echo "simulation $((SECONDS - start)) s"

if [ "$trace" -ne 0 ] || ! grep -q '^shift pass' "$build/shift.log"; then
    echo "SCAN SHIFT FAIL"
    exit 1
fi
echo "SCAN SHIFT PASS: trace and shift"
