FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

export PLATFORM = ihp-sg13g2
export PLATFORM_DIR = $(KIT_DIR)
export LOAD_ADDITIONAL_FILES = 0
export DESIGN_NAME = mirabelle_sch
export DESIGN_NICKNAME = mirabelle_sch
export FLOW_VARIANT = frames$(FRAMES)

include $(FLOW_DIR)/mirabelle_sch/synth.mk

# every top net crosses part of a spine 4.4 mm long, and the weakest buffer and inverter were
# left driving 270 to 310 fF at 1.7 ns on the ingress FIFO's read select (run 11), so the top
# maps to drive strength 2 and up
export DONT_USE_CELLS = sg13g2_buf_1 sg13g2_inv_1

# floorplan
# the die holds two partitions a row with a 40 um channel, the spine between the rows at the
# top's starting utilization, and 20 um all round for the power ring (tcl/mirabelle_sch_outline.tcl)
export TOP_UTILIZATION ?= 0.52
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/tcl/mirabelle_sch_outline.tcl
export DIE_AREA = 0 0 4400 2200
export CORE_AREA = 20 20 4380 2180
export MAKE_TRACKS = $(FLOW_DIR)/tcl/make_tracks.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
export FASTROUTE_TCL = $(FLOW_DIR)/tcl/fastroute.tcl
export REMOVE_ABC_BUFFERS = 1
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/tcl/scan_replace.tcl

# macros and keep-outs
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/tcl/mirabelle_sch_macros.tcl
export MACRO_HALO_X = 10
export MACRO_HALO_Y = 40
export TAPCELL_TCL = $(FLOW_DIR)/tcl/cut_rows.tcl

# power grid
export PDN_TCL = $(FLOW_DIR)/tcl/mirabelle_sch_pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/tcl/check_pdn.tcl

# placement
# timing-driven global placement: on run 18's netlist the placed slack went from -0.050 to
# +0.683 ns at the slow corner, with the densest spine section at 0.642 against 0.689
export GPL_TIMING_DRIVEN = 1
# in the spine's thin strips between keep-outs, global placement diverged at the stock step
# (GPL-0324) with or without its routability mode, at densities of 0.60 to 0.85; a largest
# step of 1.02 converged in run 11 and diverged at iteration 990 in run 12 (overflow 0.26 to
# 0.61, HPWL up 126%), and 1.01 converged on the same input in 1,900 iterations; congestion is
# judged at global route
export GPL_ROUTABILITY_DRIVEN = 0
export PLACE_DENSITY ?= 0.60
export MAX_PLACE_STEP_COEF = 1.01
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/tcl/mirabelle_sch_global_place.tcl
# fences by unit for global placement (tcl/mirabelle_sch_regions.tcl) are off. The placer
# charges the core's whole area without rows (8.96 mm2 under the partitions and the flow table)
# to each fence, whose own area is far smaller, so every fence starts with negative free area,
# its target density becomes -0.01 (GPL-0302) and placement diverges at its first step
# (GPL-0304). This held at a fill of 0.55 as at 0.60, and with the partitions and the table
# hidden from the placer. Units gathered into their regions as the seed of a second placement
# were spread again by its first iterations (ingress FIFO over 31 to 2,387 um), and the placed
# slack fell from +0.451 to +0.102 ns on run 21's floorplan.
export TOP_FENCES ?= 0
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/tcl/mirabelle_sch_pins.tcl
# port buffers drive nets of 140 to 170 fF across the spine, where the stock buf_1 took 0.74 ns
export BUFFER_PORTS_ARGS = -buffer_cell sg13g2_buf_4
export IO_PLACER_H = Metal3 Metal5
export IO_PLACER_V = Metal2 Metal4
export PLACE_PINS_ARGS = -min_distance 2 -min_distance_in_tracks
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/tcl/mirabelle_sch_unfence.tcl
# the timing-driven placement diverges late (GPL-0324) and returns to its snapshot at 18%
# overflow, which left the spine's sections between 0.385 and 0.644 dense on run 21's floorplan;
# a second pass from the core's centre reached 5% overflow with every section between 0.520 and
# 0.588, and setup went from +0.451 to +0.699 ns placed and +0.216 to +0.305 ns at global route
# (run 22); it is off, because it spread the ingress FIFO's clk_pp pin registers over 1.3 mm, and
# the tree builder hung them on leaf nets whose clock slew broke sign-off's 150 ps at the typical
# corner (240 ps at 8 registers, run 22), with the stock tree as with the trunk
export TOP_SECOND_PLACEMENT ?= 0
export SCAN_CHAINS = clk_core:8 clk_core:9 clk_pp:10
# a scan hop longer than this leaves its flop through a buffer of its own (tcl/scan_hop_buffers.tcl)
export SCAN_HOP_LIMIT = 200
export POST_RESIZE_TCL = $(FLOW_DIR)/tcl/place_repair.tcl
export PLACE_REPAIR_TIMING ?= 1
export PLACE_REPAIR_ITERATIONS ?= 300
# the global-route estimate on the fitted RC agrees with sign-off's extraction within 0.3 ns
# (runs/14_run21.rst), so repair keeps that margin on setup slack, and margins on slew and
# capacitance; a hold margin of 0.15 ns cost 4,273 hold
# buffers and 0.47 ns of setup after the tree (run 8), so hold keeps 0.05 ns and the routed
# stragglers go to the ECO
export SETUP_SLACK_MARGIN = 0.3
export HOLD_SLACK_MARGIN = 0.05
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/tcl/mirabelle_sch_place_report.tcl
export SKIP_REPORT_METRICS ?= 1

# clock tree
# the kit's fanout limit of 8 binds the tree, so leaves are clustered by 8
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
# with the builder's own choice every tree buffer was a buf_16, 3,455 of them and 157,000 um2
# with the repair's, most in the trees of small gated clocks (run 13: -2.04 ns after the tree,
# global route not converged); with buf_8, -0.76 ns and 17 overflows (run 14)
export CTS_BUF_LIST = sg13g2_buf_8
export SKIP_CTS_REPAIR_TIMING = 1
# clk_core runs on the project's trunk, and the builder grows the leaves from its taps
export PRE_CTS_TCL = $(FLOW_DIR)/tcl/mirabelle_sch_trunk.tcl
export POST_CTS_TCL = $(FLOW_DIR)/tcl/mirabelle_sch_cts.tcl
export SCH_PORT_INSERTION = $(PORT_VIEWS)/sch_port_insertion.txt

# global route
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/tcl/mirabelle_sch_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/tcl/global_route_post.tcl

# detailed route and finishing
# no decap among the fillers, since decap placed after detailed routing breaks the Metal1 rules
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# targets held by the floorplan check
export MACRO_COUNT = 6
export PLACE_UTILIZATION_MAX = 0.70
export PIN_SIDES = deq_*:right *:left

# names that only the asynchronous resets' set_max_delay bounds, which check_setup lists as unconstrained
export MAX_DELAY_ONLY = rst_core_n rst_pp_n *request_sync.stage1* u_port*/rst_core_n
