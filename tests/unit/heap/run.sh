#!/bin/sh
# usage, from the repository root: tests/unit/heap/run.sh [seed ...]
# HEAP_SIM=icarus runs the four-state simulator with one round of random
# traffic instead of six, because it runs far slower
set -e

root=$(cd "$(dirname "$0")/../../.." && pwd)
simulator=${HEAP_SIM:-verilator}
build=${HEAP_BUILD:-$root/build/heap/unit/$simulator}
rtl=${HEAP_RTL:-$root/rtl}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref

if [ -z "$PDK_ROOT" ] || [ ! -d "$kit" ]; then
    echo "HEAP TEST FAIL: PDK_ROOT does not point to the PDK"
    exit 1
fi

sources="$root/tests/unit/heap/sch_heap_tb.v
$rtl/sch_heap.v
$rtl/sch_sram_64x64.v
$rtl/sch_clock_gate.v
$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v
$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v
$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"

rm -rf "$build"
mkdir -p "$build"
case $simulator in
    verilator)
        command -v verilator >/dev/null || { echo "HEAP TEST FAIL: verilator not found"; exit 1; }
        verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
            --top-module sch_heap_tb --Mdir "$build/obj" -o sch_heap_tb $sources \
            > "$build/compile.log" 2>&1 || { tail -n 20 "$build/compile.log"; echo "HEAP TEST FAIL: compile"; exit 1; }
        run="$build/obj/sch_heap_tb"
        ;;
    icarus)
        command -v iverilog >/dev/null || { echo "HEAP TEST FAIL: iverilog not found"; exit 1; }
        iverilog -g2005 -DFUNCTIONAL -s sch_heap_tb -o "$build/sch_heap_tb.vvp" $sources \
            > "$build/compile.log" 2>&1 || { grep -v "sorry: ifnone" "$build/compile.log"; echo "HEAP TEST FAIL: compile"; exit 1; }
        run="vvp -n $build/sch_heap_tb.vvp +rounds=1"
        ;;
    *)
        echo "HEAP TEST FAIL: unknown simulator $simulator"
        exit 1
        ;;
esac

status=0
for seed in ${*:-1}; do
    log=$build/seed$seed.log
    timeout 3600 $run +seed=$seed > "$log" 2>&1 || true
    echo "seed $seed:"
    grep -E "^(ERROR|case|operations|pipeline|HEAP)" "$log" | head -40
    if ! grep -q "^HEAP TEST PASS" "$log" || grep -q "^ERROR\|^HEAP TEST FAIL" "$log"; then
        status=1
    fi
done
exit $status
