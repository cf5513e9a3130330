{
 "top": "sch_port",
 "files": [
  "rtl/sch_reset_sync.v",
  "rtl/sch_clock_gate.v",
  "rtl/sch_sram_64x64.v",
  "rtl/sch_sram_256x64.v",
  "rtl/sch_heap.v",
  "rtl/sch_port_free_bank.v",
  "rtl/sch_port_free_map.v",
  "rtl/sch_port_store.v",
  "rtl/sch_port_ring.v",
  "rtl/sch_port_drain.v",
  "rtl/sch_port_enq.v",
  "rtl/sch_port_deq.v",
  "rtl/sch_port_cfg.v",
  "rtl/sch_port.v"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk_core",
   "period_ns": 8.695,
   "target_ns": 8.695
  }
 ],
 "reset": {
  "port": "rst_core_n",
  "active": "low",
  "sync": false
 },
 "bench": {
  "top": "mirabelle_sch_tb",
  "files": [
   "rtl/sch_sync.v",
   "rtl/sch_sram_2p_512x32.v",
   "rtl/sch_reset_ctrl.v",
   "rtl/sch_ingress_fifo.v",
   "rtl/sch_rsp_fifo.v",
   "rtl/sch_time_base.v",
   "rtl/sch_admit.v",
   "rtl/sch_flow_table.v",
   "rtl/sch_stamp.v",
   "rtl/sch_dispatch.v",
   "rtl/sch_config.v",
   "rtl/sch_deq_edge.v",
   "rtl/mirabelle_sch.v",
   "tb/mirabelle_sch_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "instance": "dut.u_port0",
  "plusargs": [
   "+test=workload",
   "+test=traffic",
   "+test=stamp",
   "+test=config",
   "+test=reset_core",
   "+test=reset_pp",
   "+test=store_full",
   "+test=heap",
   "+test=frames",
   "+test=paused",
   "+test=backpressure",
   "+test=bank_conflict"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/partition.py",
 "macros": [
  "RM_IHPSG13_1P_256x64_c2_bm_bist",
  "RM_IHPSG13_1P_64x64_c2_bm_bist"
 ],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": "flow/sch_port/config.mk",
  "sdc": [
   "constraints/sch_port.sdc"
  ]
 },
 "goal": null,
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
