#!/bin/sh
# Builds and runs the top's unit bench in Verilator: run.sh [BUILD_DIR]
set -e

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$(mkdir -p "${1:-$root/build/unit/top}" && cd "${1:-$root/build/unit/top}" && pwd)
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

cd "$root"
verilator --binary --timing -j 2 --Mdir "$build/obj" -DFUNCTIONAL \
    -Wno-fatal -Wno-lint -Wno-style --top-module sdt_top_tb \
    rtl/sdt_sync.sv rtl/sdt_reset_sync.sv rtl/sdt_timestamp.sv \
    rtl/sdt_sram_512x64.sv rtl/sdt_merge.sv rtl/sdt_sequencer.sv \
    rtl/sdt_trigger.sv rtl/sdt_record_queue.sv rtl/sdt_lane_bus.sv \
    rtl/sdt_top_registers.sv rtl/sdt_handshake.sv rtl/sdt_ahb_slave.sv \
    rtl/sdt_top.sv tests/unit/top/sdt_lane_stub.sv tests/unit/top/sdt_top_tb.sv \
    "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" > "$build/build.log" 2>&1 \
    || { tail -n 20 "$build/build.log"; exit 1; }

# The marker run covers 2^24 cycles and takes about a minute.
status=0
for run in "+seed=1" "+seed=2" "+seed=3" "+test=marker"; do
    result=$("$build/obj/Vsdt_top_tb" $run 2>&1 | tee "$build/run_${run#+}.log" | grep "BENCH" | tail -n 1)
    echo "$run: $result"
    case "$result" in
        "BENCH PASS") ;;
        *) status=1 ;;
    esac
done
exit $status
