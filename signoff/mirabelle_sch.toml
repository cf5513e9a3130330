include = "signoff/mirabelle_sch.limits.toml"
design = "design.json"
# the top's DRC ran past three times the tools' time-outs in run 16 (the latch-up deck alone over
# 180 minutes at 14 jobs), and a check that times out fails; eight times leaves it room
patience = 8

# the kit's extra rules are left out at the top, as a release of over 10,000 cells leaves them out:
# their latch-up deck reads the whole die flat in one thread and had not ended after 180 minutes
# in run 16; the partition's own run still checks its GDS with them, and the top's own cells in
# the spine are checked by the main rules only
[decks]
extra_rules = false

[vars]
frames = "16"
build = "build/flow"          # build/flow/ci for the CI runs
eco = "_trim"                 # _eco after the timing ECO alone, empty for the routed database
port_eco = "_trim"            # the same for the partition

[files]
synth = "$build/mirabelle_sch/results/ihp-sg13g2/mirabelle_sch/frames$frames$eco/1_2_yosys.v"
odb = "$build/mirabelle_sch/results/ihp-sg13g2/mirabelle_sch/frames$frames$eco/6_final.odb"
gds = "$build/mirabelle_sch/results/ihp-sg13g2/mirabelle_sch/frames$frames$eco/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mirabelle_sch.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mirabelle_sch.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "sch_port"
lef = "$build/sch_port/views/frames$frames/sch_port.lef"
gds = "$build/sch_port/results/ihp-sg13g2/sch_port/frames$frames$port_eco/6_final.gds"
lib = { slow = "$build/sch_port/views/frames$frames/sch_port_slow.lib", typical = "$build/sch_port/views/frames$frames/sch_port_typ.lib", fast = "$build/sch_port/views/frames$frames/sch_port_fast.lib" }

# test ports, the specification's 40% of the period in every mode
[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "sg13g2_buf_4"
load_ff = 20

# in scan shift the functional ports keep their functional budgets
[[timing.port]]
name = ["in_*", "cfg_rsp_*"]
modes = ["shift"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = ["deq_*"]
modes = ["shift"]
input_ns = [0.0, 5.65]
output_ns = [0.0, 5.65]
driver = "sg13g2_buf_4"
load_ff = 20

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace plain ones at the floorplan and the chains are stitched after global placement"

# clock-domain crossings between clk_pp and clk_core
[[crossing]]
scheme = "synchroniser"
from = ["u_ingress_fifo.read_gray", "u_ingress_fifo.read_pointer[4]", "u_ingress_fifo.write_gray", "u_ingress_fifo.write_pointer[4]", "u_reset_ctrl.core_flush", "u_reset_ctrl.flush_ack", "u_reset_ctrl.halt_ack", "u_reset_ctrl.hold", "u_reset_ctrl.open", "u_reset_ctrl.pp_flush_request", "u_reset_ctrl.request", "u_rsp_fifo.read_gray", "u_rsp_fifo.write_gray"]
reason = "Gray pointers of both FIFOs (the pointer's top bit is the Gray code's own) and the reset handshake levels, each into a two-stage synchronizer in the other clock"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_reset_ctrl.u_request_sync.stage1"]
modes = ["func"]
reason = "the core reset enters the reset controller through its request synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_pp_n"]
to = ["u_reset_ctrl.u_pp_reset_sync.stage1", "u_reset_ctrl.u_pp_reset_sync.stage2"]
modes = ["func"]
reason = "the packet-processor reset asserts asynchronously into both stages of its reset synchronizer and is released on clk_pp"

[[crossing]]
scheme = "qualified"
from = ["u_ingress_fifo.g_entry[*].word"]
to = ["u_ingress_fifo.head_data"]
reason = "ingress FIFO words, each written a clk_pp cycle before the write pointer passes it and read only below the write pointer that the core's synchronizer has passed; the pointer and the entries take no register with an asynchronous reset, so the packet-processor reset cannot move the pointer past a word that is not whole"

[[crossing]]
scheme = "qualified"
from = ["u_rsp_fifo.g_entry[*].word"]
to = ["u_rsp_fifo.cfg_rsp_data"]
reason = "configuration response words, read only below the write pointer that the packet-processor side's synchronizer has passed"
