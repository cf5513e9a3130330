set corner $::env(FLAT_CORNER)
set kit $::env(FLAT_KIT)
set cell_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]

read_liberty $kit/lib/sg13g2_stdcell_$cell_corner.lib
foreach sram {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
    read_liberty $kit/lib/${sram}_$sram_corner.lib
}

# the partition by its netlist, so that its registers are timed with the top's
read_verilog $::env(FLAT_PORT_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design mirabelle_sch

set partitions {}
foreach inst [get_cells *] {
    if {[get_property $inst ref_name] eq "sch_port"} {
        lappend partitions [get_property $inst full_name]
    }
}
if {[llength $partitions] != 4} {
    error "expected four sch_port instances, found [llength $partitions]"
}

read_spef $::env(FLAT_TOP_SPEF)
foreach partition $partitions {
    read_spef -path $partition $::env(FLAT_PORT_SPEF)
}

set ::env(SIGNOFF_MODE) $::env(FLAT_MODE)
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# every driver with a load must carry parasitics; the clock tree's dummy loads and the flow
# table's unused read outputs drive nothing
report_parasitic_annotation -report_unannotated > $::env(FLAT_REPORTS)/$corner.annotation.rpt
set unannotated 0
set partial {}
set section ""
set driver ""
set channel [open $::env(FLAT_REPORTS)/$corner.annotation.rpt]
while {[gets $channel line] >= 0} {
    if {[regexp {^Found (\d+) unannotated drivers} $line]} {
        set section unannotated
    } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line -> count]} {
        set section partial
        set partial $count
    } elseif {$section eq "unannotated" && [regexp {^ (\S+)$} $line -> name]} {
        set driver $name
    } elseif {$section eq "unannotated" && $driver ne "" && [regexp {^  \S} $line]} {
        if {![string match *clkload* $driver]} {
            incr unannotated
        }
        set driver ""
    }
}
close $channel
if {$partial eq {}} {
    error "no annotation summary in $::env(FLAT_REPORTS)/$corner.annotation.rpt"
}

set setup [expr {[sta::worst_slack_cmd max] * 1e9}]
set hold [expr {[sta::worst_slack_cmd min] * 1e9}]
set tns [expr {[sta::total_negative_slack_cmd max] * 1e9}]
report_checks -path_delay max -group_path_count 10 -format end -digits 3 > $::env(FLAT_REPORTS)/$corner.setup.rpt
report_checks -path_delay min -group_path_count 10 -format end -digits 3 > $::env(FLAT_REPORTS)/$corner.hold.rpt
report_checks -path_delay max -digits 3 -fields {slew cap fanout} > $::env(FLAT_REPORTS)/$corner.setup_path.rpt
report_checks -path_delay min -digits 3 -fields {slew cap fanout} > $::env(FLAT_REPORTS)/$corner.hold_path.rpt

# insertion and skew of clk_core over the registers of both levels
report_clock_latency -clock clk_core -include_internal_latency -digits 3 > $::env(FLAT_REPORTS)/$corner.latency.rpt
set latency {}
set skew {}
set channel [open $::env(FLAT_REPORTS)/$corner.latency.rpt]
while {[gets $channel line] >= 0} {
    if {$latency eq {} && [regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency$} $line -> low high]} {
        set latency [list $low $high]
    }
    if {$skew eq {} && [regexp {^\s*(-?[0-9.]+)\s+skew$} $line -> value]} {
        set skew $value
    }
}
close $channel
if {$latency eq {} || $skew eq {}} {
    error "no clk_core latency in $::env(FLAT_REPORTS)/$corner.latency.rpt"
}
puts [format "flat %s %s clk_core insertion %s to %s skew %s" $::env(FLAT_MODE) $corner {*}$latency $skew]

# the clk_core arrival at each standard-cell register's clock pin, by level; the SRAMs' clock
# pins are taken early on purpose and stay out, and scripts/flat_timing/budgets.py holds the
# figures to the clock budgets of the specification
set top_arrivals {}
set port_arrivals {}
foreach pin [all_registers -clock clk_core -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[string match RM_IHPSG13_* [get_property $cell ref_name]]} {
        continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
        error "no clk_core arrival at [get_full_name $pin]"
    }
    set name [get_full_name $pin]
    set inside 0
    foreach partition $partitions {
        if {[string first "$partition/" $name] == 0} {
            set inside 1
            lappend copy_arrivals($partition) $arrival
            break
        }
    }
    if {$inside} {
        lappend port_arrivals $arrival
    } else {
        lappend top_arrivals $arrival
    }
}
# each copy of the partition on its own, since the top sets each one's clock pin
foreach partition $partitions {
    if {[info exists copy_arrivals($partition)]} {
        puts [format "flat %s %s clk_core registers %s %d %.3f %.3f" $::env(FLAT_MODE) $corner $partition \
            [llength $copy_arrivals($partition)] [tcl::mathfunc::min {*}$copy_arrivals($partition)] \
            [tcl::mathfunc::max {*}$copy_arrivals($partition)]]
    }
}
if {![llength $top_arrivals] || ![llength $port_arrivals]} {
    error "clk_core registers: [llength $top_arrivals] at the top, [llength $port_arrivals] in the partitions"
}
puts [format "flat %s %s clk_core registers top %d %.3f %.3f partitions %d %.3f %.3f" $::env(FLAT_MODE) $corner \
    [llength $top_arrivals] [tcl::mathfunc::min {*}$top_arrivals] [tcl::mathfunc::max {*}$top_arrivals] \
    [llength $port_arrivals] [tcl::mathfunc::min {*}$port_arrivals] [tcl::mathfunc::max {*}$port_arrivals]]

set verdict met
if {$setup < 0 || $hold < 0 || $unannotated > 0} {
    set verdict missed
}
puts [format "flat %s %s setup_wns %.3f setup_tns %.3f hold_wns %.3f unannotated %d partially %d verdict %s" \
    $::env(FLAT_MODE) $corner $setup $tns $hold $unannotated $partial $verdict]
