# modes: func and shift as signed off; flow leaves the test inputs free so that
# implementation repairs both the functional and the shift paths
set mode flow
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {flow func shift}} {
    error "mirabelle_sch.sdc: unknown mode $mode"
}

# clocks
if {$mode eq "shift"} {
    set core_period 40.0
    set pp_period 40.0
    set core_setup_uncertainty 1.2
    set pp_setup_uncertainty 1.2
} else {
    set core_period 8.695
    set pp_period 8.0
    set core_setup_uncertainty 0.261
    set pp_setup_uncertainty 0.24
}
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_pp -period $pp_period [get_ports clk_pp]
set_clock_uncertainty -setup $core_setup_uncertainty [get_clocks clk_core]
set_clock_uncertainty -setup $pp_setup_uncertainty [get_clocks clk_pp]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_core clk_pp}]

# test mode
if {$mode eq "func"} {
    # the test controller holds scan_en and scan_mode low in functional operation
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports scan_mode]
} elseif {$mode eq "shift"} {
    # the test controller holds scan_en and scan_mode high while shifting
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports scan_mode]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# port drive and load
# timing views are written without the driving cell, which the model would count into every arc
if {![info exists ::sch_timing_view] || !$::sch_timing_view} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set pp_outside [at_mean_arrival clk_pp]

# ingress and configuration response on clk_pp, west edge
# cfg_rsp_ready enables the response output register directly, so it has 4.16 ns inside
set pp_inputs [get_ports {in_valid in_data[*] cfg_rsp_ready}]
set pp_outputs [get_ports {in_ready cfg_rsp_valid cfg_rsp_data[*]}]
set_input_delay {*}$pp_outside -max 3.6 $pp_inputs
set_input_delay {*}$pp_outside -min 0.0 $pp_inputs
set_output_delay {*}$pp_outside -max 3.6 $pp_outputs
set_output_delay {*}$pp_outside -min 0.0 $pp_outputs

# dequeue interface on clk_core, east edge
# deq_ready enables the east output registers directly, so it has 2.78 ns inside
set core_inputs [get_ports {deq_req_valid[*] deq_ready[*]}]
set core_outputs [get_ports {deq_req_ready[*] deq_valid[*] deq_data[*]}]
set_input_delay {*}$core_outside -max 5.65 $core_inputs
set_input_delay {*}$core_outside -min 0.0 $core_inputs
set_output_delay {*}$core_outside -max 5.65 $core_outputs
set_output_delay {*}$core_outside -min 0.0 $core_outputs

# test interface: chains 0 to 9 shift on clk_core, chain 10 on clk_pp
set core_test_budget [expr {0.40 * $core_period}]
set pp_test_budget [expr {0.40 * $pp_period}]
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]}]
set_input_delay {*}$core_outside -max $core_test_budget $core_scan_inputs
set_input_delay {*}$core_outside -min 0.0 $core_scan_inputs
set_output_delay {*}$core_outside -max $core_test_budget $core_scan_outputs
set_output_delay {*}$core_outside -min 0.0 $core_scan_outputs
set_input_delay {*}$pp_outside -max $pp_test_budget [get_ports {scan_in[10]}]
set_input_delay {*}$pp_outside -min 0.0 [get_ports {scan_in[10]}]
set_output_delay {*}$pp_outside -max $pp_test_budget [get_ports {scan_out[10]}]
set_output_delay {*}$pp_outside -min 0.0 [get_ports {scan_out[10]}]
if {$mode eq "flow"} {
    set test_controls [get_ports {scan_en scan_mode}]
    set_input_delay {*}$core_outside -max $core_test_budget $test_controls
    set_input_delay {*}$core_outside -min 0.0 $test_controls
    # scan_en and scan_mode change only between test cycles of 40 ns, four functional cycles
    set_multicycle_path -setup 4 -from $test_controls
    set_multicycle_path -hold 3 -from $test_controls
    # their input delay counts from clk_core, so the clock-crossing bound below would hold their
    # paths into clk_pp registers to one cycle; they get the same four cycles there
    set_max_delay [expr {4 * $pp_period}] -from $test_controls -to [get_clocks clk_pp]
}

# resets
# rst_core_n and rst_pp_n are asynchronous and reach the registers only through reset
# synchronizers (and their scan_mode bypass), so the wire is bounded to the faster period
# and has no hold check.
set reset_bound [expr {min($core_period, $pp_period)}]
set_max_delay $reset_bound -ignore_clock_latency -from [get_ports {rst_core_n rst_pp_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_pp_n}]

# clock crossings
# clk_pp and clk_core meet only in the Gray-pointer FIFOs and the synchronizers. Pointers,
# FIFO words and synchronizer inputs are bounded to the faster period, so that a pointer's
# bits skew by less than one cycle of either clock, and have no hold check.
set crossing_bound [expr {min($core_period, $pp_period)}]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_pp] -to [get_clocks clk_core]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_pp]
set_false_path -hold -from [get_clocks clk_pp] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_pp]
