#!/usr/bin/env bash
# Builds the testbench as the sign-off bench check does and runs each of its runs from the project's root.
# Usage: [BENCH_BUILD=dir] [BENCH_RTL="files"] [BENCH_OPT=-O0] [BENCH_JOBS=4] tb/run.sh [test[,test...] ...]
set -euo pipefail
cd "$(dirname "$0")/.."

build=${BENCH_BUILD:-build/tb}
mkdir -p "$build"

# A run is one simulation of a list of tests: each entry of design.json's bench.plusargs, or each argument
mapfile -t runs < <(python3 -c 'import json; print("\n".join(p.removeprefix("+test=") for p in json.load(open("design.json"))["bench"]["plusargs"]))')
if [ $# -gt 0 ]; then
    runs=("$@")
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

# At most BENCH_JOBS runs side by side, each with its own log
jobs=${BENCH_JOBS:-4}
for run in "${runs[@]}"; do
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
        sleep 0.2
    done
    ( prlimit --stack=1000000000 "$build/obj/bench" +verilator+seed+1 +test="$run" +period_ns=12 \
        > "$build/run.$run.log" 2>&1 || true ) &
done
wait

passed=0
failed=0
for run in "${runs[@]}"; do
    log=$build/run.$run.log
    seconds=$(sed -n 's/^- Verilator: cpu \([0-9.]*\) s.*/\1/p' "$log" | tail -1)
    figures=$(grep '^FIGURE' "$log" | tr '\n' ' ' || true)
    verdict=$(grep -v -e '^FIGURE' -e '^SIGNOFF' -e '^- ' -e '^$' "$log" | tail -1)
    if [ "$verdict" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' -e '%Fatal' "$log"; then
        passed=$((passed + 1))
        printf '%-48s pass  %6s s  %s\n' "$run" "${seconds:-?}" "$figures"
    else
        failed=$((failed + 1))
        printf '%-48s FAIL  %6s s  %s\n' "$run" "${seconds:-?}" "$(grep -m1 -e 'BENCH FAIL' -e '%Error' -e '%Fatal' "$log" || echo "$verdict")"
    fi
    sed -n 's/^test \([a-z_]*\) \(passed\|failed\) at cycle \([0-9]*\)$/    \1: \2 at cycle \3/p' "$log"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
