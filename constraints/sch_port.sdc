# modes: func and shift as signed off; flow leaves the test inputs free so that
# implementation repairs both the functional and the shift paths
set mode flow
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {flow func shift}} {
    error "sch_port.sdc: unknown mode $mode"
}

# clk_core
if {$mode eq "shift"} {
    set core_period 40.0
    set core_setup_uncertainty 1.2
} else {
    set core_period 8.695
    set core_setup_uncertainty 0.261
}
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup $core_setup_uncertainty [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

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
set outside [at_mean_arrival clk_core]

# spine interface
# every partition port is registered at its pin, and the top registers the other end
# along the spine, so 60% of the period is left to the top's wire and repeaters
set spine_budget [expr {0.60 * $core_period}]
set spine_inputs [get_ports {enq_valid enq_deadline[*] enq_data[*] deq_req_valid
    cfg_req_valid cfg_write cfg_addr[*] cfg_wdata[*] cfg_frame_shift[*] time_now[*]}]
set spine_outputs [get_ports {enq_ready deq_valid deq_data[*] deq_credit cfg_rsp_valid cfg_rdata[*]}]
set_input_delay {*}$outside -max $spine_budget $spine_inputs
set_input_delay {*}$outside -min 0.0 $spine_inputs
set_output_delay {*}$outside -max $spine_budget $spine_outputs
set_output_delay {*}$outside -min 0.0 $spine_outputs

# reset
# the top's synchronized reset leaves a register there and enters the partition's own reset
# synchronizer here; only in scan mode does it bypass that and reach every register
set reset_budget [expr {0.40 * $core_period}]
set_input_delay {*}$outside -max $reset_budget [get_ports rst_core_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_core_n]

# test interface
set test_budget [expr {0.40 * $core_period}]
set_input_delay {*}$outside -max $test_budget [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $test_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]
if {$mode eq "flow"} {
    set test_controls [get_ports {scan_en scan_mode}]
    set_input_delay {*}$outside -max $test_budget $test_controls
    set_input_delay {*}$outside -min 0.0 $test_controls
    # scan_en and scan_mode change only between test cycles of 40 ns, four functional cycles
    set_multicycle_path -setup 4 -from $test_controls
    set_multicycle_path -hold 3 -from $test_controls
}
