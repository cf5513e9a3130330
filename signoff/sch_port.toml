include = "signoff/sch_port.limits.toml"
design = "designs/sch_port.json"

[vars]
frames = "16"
build = "build/flow"          # build/flow/ci for the CI runs
eco = "_trim"                 # _eco after the timing ECO alone, empty for the routed database

[files]
synth = "$build/sch_port/results/ihp-sg13g2/sch_port/frames$frames$eco/1_2_yosys.v"
odb = "$build/sch_port/results/ihp-sg13g2/sch_port/frames$frames$eco/6_final.odb"
gds = "$build/sch_port/results/ihp-sg13g2/sch_port/frames$frames$eco/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sch_port.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sch_port.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# used by the top's bench only, which tests the partition where it stands (the flow table)
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# partition budgets, from the top's spine pipeline
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = ["enq_*", "deq_*", "cfg_*", "time_now*"]
input_pct = [0, 60]
output_pct = [0, 60]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = ["rst_core_n", "scan_in*", "scan_out*"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "sg13g2_buf_4"
load_ff = 20

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace plain ones at the floorplan and the chains are stitched after global placement"
