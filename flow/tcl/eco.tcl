# timing ECO on a routed database, timed on the sign-off extraction of each corner
source [file join [file dirname [info script]] eco_session.tcl]

source [file join [file dirname [info script]] fastroute.tcl]
source [file join [file dirname [info script]] global_route_layers.tcl]
remove_fillers

# chains of single-load rebuffers that timing repair strung along a path and then gave up on
# (run 11: 0.11 to 0.14 ns each) are taken out before new buffers go in, but only where the
# chain's driver and loads lie within 200 um; a longer chain carries a long net, and on the
# partition of run 16 the ECO took out 177 rebuffers, among them the chain on a net of 740 um
# in the worst path, and sign-off then read -1.034 ns where the ECO had estimated -0.441 ns;
# the same ECO keeping chains over 200 um (3 of 28) gave -0.135 ns at sign-off
source [file join [file dirname [info script]] rebuffer_chains.tcl]
set chain_nets [::sch_remove_rebuffer_chains $block 200.0 ECO]
foreach name $chain_nets {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

global_route -start_incremental
set_dont_use $::env(DONT_USE_CELLS)

# the tree builder balances the trees behind clock gates against the free registers only
# coarsely: on the routed top of run 15 the registers behind 14 of its 74 gates arrived 0.13 to
# 0.58 ns before the clock's free registers on average, among them the ingress FIFO's head
# registers, 0.52 ns before the read pointer that feeds them (setup -1.251 ns at sign-off); so on
# the routed extraction each gate whose registers arrive earlier on average than its clock's free
# registers gets buffers ahead of its clock pin, one at a time until the mean difference is under
# half a buffer's delay; on run 15 with the flow's extraction and both corners loaded, 25 buffers
# took setup from -0.76 to -0.30 ns and hold from -0.11 to -0.02 ns before any other repair
proc ::sch_clock_loads {net} {
    # register clock pins and clock gates reached from a net through buffers and inverters
    set registers {}
    set gates {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lassign [::sch_clock_loads [$output getNet]] r g
                    lappend registers {*}$r
                    lappend gates {*}$g
                }
            }
        } elseif {[string match sg13g2_*lgcp* $master]} {
            lappend gates $inst
        } elseif {[[$iterm getMTerm] getName] eq "CLK" && [[$inst getMaster] getType] eq "CORE"} {
            lappend registers $iterm
        }
    }
    return [list $registers $gates]
}

proc ::sch_mean_arrival {iterms} {
    set sum 0.0
    set count 0
    foreach iterm $iterms {
        set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        if {$pin eq "NULL" || $pin eq ""} {
            utl::error FLW 941 "no timing pin for [[$iterm getInst] getName]"
        }
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival]} {
            continue
        }
        set sum [expr {$sum + $arrival}]
        incr count
    }
    if {$count == 0} {
        return ""
    }
    return [expr {$sum / $count}]
}

proc ::sch_balance_gates {clocks buffer step limit} {
    set block [ord::get_db_block]
    set added 0
    foreach clock $clocks {
        set port [$block findBTerm $clock]
        if {$port eq "NULL"} {
            utl::error FLW 942 "no clock port $clock"
        }
        lassign [::sch_clock_loads [$port getNet]] free gates
        set reference [::sch_mean_arrival $free]
        if {$reference eq ""} {
            utl::error FLW 943 "no timed free register on $clock"
        }
        foreach gate $gates {
            lassign [::sch_clock_loads [[$gate findITerm GCLK] getNet]] registers
            set mean [::sch_mean_arrival $registers]
            if {$mean eq ""} {
                continue
            }
            set before $mean
            set count 0
            set name [$gate getName]
            lassign [$gate getLocation] x y
            set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
            while {$reference - $mean > $step / 2.0 && $count < $limit} {
                insert_buffer -buffer_cell $buffer -load_pins [sta::find_pin "$name/CLK"] \
                    -location $location -buffer_name gate_delay -net_name gate_delay_net
                incr count
                set mean [::sch_mean_arrival $registers]
            }
            if {$count > 0} {
                incr added $count
                utl::info FLW 944 [format "%s: %d buffers, mean arrival %.3f to %.3f ns against %.3f ns" \
                    $name $count $before $mean $reference]
            }
        }
    }
    utl::info FLW 945 "$added delay buffers ahead of clock gates"
}

# every clock of the level enters at a port of its own name
set eco_clocks {}
foreach clock [all_clocks] {
    lappend eco_clocks [get_property $clock name]
}
::sch_balance_gates $eco_clocks sg13g2_buf_4 0.13 10

source [file join [file dirname [info script]] scan_port_buffers.tcl]

source [file join [file dirname [info script]] eco_procs.tcl]
set buffered_nets [::eco_electrical first]

set slow_nets 0
foreach end [find_timing_paths -path_delay max -slack_max 0.1 -group_path_count 1000 -endpoint_path_count 1] {
    set previous ""
    foreach point [get_property $end points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {[get_property $pin direction] eq "output" && $previous ne ""
            && $arrival - $previous > 0.3
            && [string match sg13g2_* [get_property [get_cells -of_objects $pin] ref_name]]} {
            set net [get_full_name [get_nets -of_objects $pin]]
            if {[lsearch -exact $buffered_nets $net] < 0} {
                lappend buffered_nets $net
                lassign [pin_location $pin] x y
                eco_buffer $net $x $y {}
                incr slow_nets
            }
        }
        set previous $arrival
    }
}
utl::info FLW 913 "ECO: $slow_nets slow nets on failing paths buffered"

repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap
eco_report repaired
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
::eco_electrical second
eco_report electrical

# the edits above are timed with ideal wires on new nets, and legalisation moved the buffers that
# went in beside slow drivers 50 to 87 um out of full rows (run 21: +0.177 ns here, -0.317 ns at
# sign-off), so the result is legalised and estimated, and then repaired once more on that estimate
::eco_legalise
::eco_estimate
eco_report legalised
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
::eco_electrical estimated
::eco_legalise
::eco_estimate
eco_report estimated

source [file join [file dirname [info script]] eco_commit.tcl]
