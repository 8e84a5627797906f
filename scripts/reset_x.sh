#!/usr/bin/env bash
# Four-state reset simulation of the RTL in Icarus
# Usage: scripts/reset_x.sh BUILD_FOLDER [+fault=NAME]
set -uo pipefail
cd "$(dirname "$0")/.."

build=${1:-build/simtest/reset}
shift || true
mkdir -p "$build"
rm -f "$build/reset.log"

# Elaboration
# Icarus cannot elaborate the RTL's packed arrays of vectors or its constant
# functions, so Yosys elaborates the design.json file list and writes it back
# as plain Verilog with the hierarchy kept and no optimization.
mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
macros=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog
yosys -q -l "$build/yosys.log" -p "
    read_verilog -lib $cells/sky130_fd_sc_hd__blackbox.v
    read_verilog -lib $macros/sky130_sram_2kbyte_1rw1r_32x512_8.v $macros/sky130_sram_1kbyte_1rw1r_32x256_8.v
    read_slang --keep-hierarchy --ignore-assertions --top athenry_bpe ${rtl[*]}
    hierarchy -top athenry_bpe
    proc
    bwmuxmap
    memory_collect
    write_verilog -noattr $build/athenry_bpe_rtl.v" > /dev/null \
    || { tail -20 "$build/yosys.log"; echo "RESET X FAIL: elaboration"; exit 1; }

# Simulation
# The kit's cell models cover the clock gates and pin drivers, and the SRAM
# macros run on the behavioural models in tests/.
iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 -o "$build/reset.vvp" -s reset_x_tb \
    "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" tests/sram_sim_models.v "$build/athenry_bpe_rtl.v" \
    tests/reset_x_tb.v > "$build/build.log" 2>&1 \
    || { grep -v 'warning:' "$build/build.log" | head -20; echo "RESET X FAIL: build"; exit 1; }
vvp -n "$build/reset.vvp" "$@" | tee "$build/reset.log"

if ! grep -q '^reset X pass' "$build/reset.log"; then
    echo "RESET X FAIL"
    exit 1
fi
echo "RESET X PASS"
