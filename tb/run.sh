#!/usr/bin/env bash
# Builds the testbench as the sign-off bench check does and runs every test from the project's root.
# Usage: [BENCH_BUILD=dir] [BENCH_RTL="files"] [BENCH_OPT=-O0] tb/run.sh [test ...]
set -euo pipefail
cd "$(dirname "$0")/.."

build=${BENCH_BUILD:-build/tb}
mkdir -p "$build"

tests=(workload small_sdu core_reset ahb_reset flag_points ploam_stop underrun drops big_grant contiguous_grants
       frame_interleave latency flag_next_burst underrun_next_burst flag_rewind_start ahb_core_reset
       fill_gaps chain_over_ring chain_arriving sdu_rates)
if [ $# -gt 0 ]; then
    tests=("$@")
fi

# Design files: BENCH_RTL if set, else in the order that design.json gives, else every RTL file
if [ -n "${BENCH_RTL:-}" ]; then
    read -r -a rtl <<< "$BENCH_RTL"
elif [ -f design.json ]; then
    mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
else
    rtl=(rtl/*.sv)
fi
bench_files=(tb/athenry_bpe_model_pkg.sv tb/athenry_bpe_tb.sv)

# Kit models: the OpenRAM macros quietened, as sign-off does, and the cell library for the clock gate and inverters
macros=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
{
    echo '`timescale 1ns/1ps'
    for macro in sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8; do
        sed 's/parameter VERBOSE = 1\b/parameter VERBOSE = 0/' "$macros/$macro.v"
    done
} > "$build/models.sv"

verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
    -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --Mdir "$build/obj" \
    --cc --main --exe --prefix Vbench --top-module athenry_bpe_tb -o bench \
    --x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000 \
    "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$build/models.sv" "${rtl[@]}" "${bench_files[@]}" \
    > "$build/build.log" 2>&1 || { grep -m5 '%Error' "$build/build.log"; echo "build failed, see $build/build.log"; exit 1; }
make -s -C "$build/obj" -f Vbench.mk -j "$(nproc)" OPT_FAST="${BENCH_OPT:--O1}" OPT_GLOBAL="${BENCH_OPT:--O1}" OBJCACHE= > "$build/compile.log" 2>&1 \
    || { tail -20 "$build/compile.log"; exit 1; }

# Runs side by side, each with its own log
for test in "${tests[@]}"; do
    ( prlimit --stack=1000000000 "$build/obj/bench" +verilator+seed+1 +test="$test" +period_ns=12 \
        > "$build/run.$test.log" 2>&1 || true ) &
done
wait

passed=0
failed=0
for test in "${tests[@]}"; do
    log=$build/run.$test.log
    seconds=$(sed -n 's/^- Verilator: cpu \([0-9.]*\) s.*/\1/p' "$log" | tail -1)
    figures=$(grep '^FIGURE' "$log" | tr '\n' ' ' || true)
    verdict=$(grep -v -e '^FIGURE' -e '^SIGNOFF' -e '^- ' -e '^$' "$log" | tail -1)
    if [ "$verdict" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' -e '%Fatal' "$log"; then
        passed=$((passed + 1))
        printf '%-12s pass  %6s s  %s\n' "$test" "${seconds:-?}" "$figures"
    else
        failed=$((failed + 1))
        printf '%-12s FAIL  %6s s  %s\n' "$test" "${seconds:-?}" "$(grep -m1 -e 'BENCH FAIL' -e '%Error' -e '%Fatal' "$log" || echo "$verdict")"
    fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
