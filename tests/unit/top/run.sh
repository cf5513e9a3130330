#!/bin/sh
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
build=${BUILD_DIR:-$root/build/top/unit}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$build"
port="-DSTANDIN $root/tests/unit/top/sch_port_standin.v"
if [ "$1" = "real" ]; then
    port="$rtl/sch_port*.v $rtl/sch_heap*.v $rtl/sch_sram_64x64.v $rtl/sch_sram_256x64.v $sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    shift
fi
iverilog -g2012 -DFUNCTIONAL -o "$build/tb_top.vvp" -s tb_top \
    "$root/tests/unit/top/tb_top.sv" \
    "$root/tests/unit/top/sg13g2_slgcp_1_model.v" \
    $port \
    "$rtl"/mirabelle_sch.v "$rtl"/sch_ingress_fifo.v "$rtl"/sch_rsp_fifo.v \
    "$rtl"/sch_reset_ctrl.v "$rtl"/sch_admit.v "$rtl"/sch_flow_table.v \
    "$rtl"/sch_stamp.v "$rtl"/sch_dispatch.v "$rtl"/sch_config.v \
    "$rtl"/sch_time_base.v "$rtl"/sch_deq_edge.v "$rtl"/sch_sync.v \
    "$rtl"/sch_reset_sync.v "$rtl"/sch_sram_2p_512x32.v "$rtl"/sch_clock_gate.v \
    "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
cd "$build"
vvp -n tb_top.vvp "$@"
