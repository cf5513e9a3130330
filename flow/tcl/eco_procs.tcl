# the resizer buffers only on its own estimates, and placement estimates missed these routed
# nets by 0.5 ns (run 9), so buffers go in by hand on the sign-off extraction: beside the driver
# of each net over a slew or capacitance limit, after each gate that takes more than 0.3 ns
# on a path within 0.1 ns of failing, and in front of every group of 7 loads of a net over the fanout limit
set_max_fanout 8 [current_design]
set dbu [$block getDbUnitsPerMicron]
set eco_buffers 0
if {![info exists eco_buffer_prefix]} {
    set eco_buffer_prefix eco_buffer
}

proc driver_pin {pin} {
    if {[get_property $pin direction] eq "output"} {
        return $pin
    }
    foreach other [get_pins -of_objects [get_nets -of_objects $pin]] {
        if {[get_property $other direction] eq "output"} {
            return $other
        }
    }
    return ""
}

proc eco_buffer {net_name x y loads} {
    global eco_buffers eco_buffer_prefix
    set name ${eco_buffer_prefix}_$eco_buffers
    if {[llength $loads]} {
        insert_buffer -net $net_name -buffer_cell sg13g2_buf_8 -buffer_name $name -net_name ${name}_net \
            -location [list $x $y] -load_pins $loads
    } else {
        insert_buffer -net $net_name -buffer_cell sg13g2_buf_8 -buffer_name $name -net_name ${name}_net \
            -location [list $x $y]
    }
    incr eco_buffers
}

proc pin_location {pin} {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
        set box [[$inst findITerm [get_property $pin lib_pin_name]] getBBox]
    }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}


# the nets over a limit, each buffered once a pass; the second pass, after the timing repair,
# takes the nets that the repair's own buffers left over a limit (run 16 at the top: 2 slew,
# 3 capacitance and 2 fanout pins at sign-off after the first pass alone)
proc ::eco_electrical {label} {
    global target_dir
    set violators [file join $target_dir eco_violators_$label.rpt]
    report_check_types -max_capacitance -max_slew -max_fanout -violators > $violators
    set section ""
    set nets {}
    set channel [open $violators]
    while {[gets $channel line] >= 0} {
        if {[regexp {^max (slew|capacitance|fanout)} $line -> kind]} {
            set section $kind
            continue
        }
        if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s*\(VIOLATED\)|^(\S+)\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> first second]} {
            continue
        }
        set name [expr {$first ne "" ? $first : $second}]
        set pins [get_pins -quiet $name]
        if {![llength $pins]} {
            continue
        }
        set driver [driver_pin $pins]
        if {$driver eq ""} {
            continue
        }
        set net [get_full_name [get_nets -of_objects $driver]]
        if {[lsearch -exact $nets $net] >= 0} {
            continue
        }
        lappend nets $net
        lassign [pin_location $driver] x y
        if {$section eq "fanout"} {
            set loads {}
            foreach load [get_pins -of_objects [get_nets $net]] {
                if {[get_property $load direction] eq "input"} {
                    lappend loads $load
                }
            }
            while {[llength $loads] > 8} {
                eco_buffer $net $x $y [lrange $loads 0 6]
                set loads [lrange $loads 7 end]
            }
        } elseif {$section eq "slew" && [get_property $pins direction] eq "input"} {
            # a slow edge at a load of a long net: the buffer goes halfway along, where it
            # shortens the wire that each driver sees (a buffer at the driver left a clock gate's
            # enable at 2.85 ns in run 16)
            lassign [pin_location $pins] load_x load_y
            eco_buffer $net [expr {($x + $load_x) / 2.0}] [expr {($y + $load_y) / 2.0}] {}
        } else {
            eco_buffer $net $x $y {}
        }
    }
    close $channel
    utl::info FLW 912 "ECO $label: [llength $nets] nets over an electrical limit buffered"
    return $nets
}

# a pin within a small fraction of its capacitance limit can cross it once the trim's own
# rerouting is extracted: report_check_types -violators left out an SRAM output 0.19 fF over
# its 64 fF limit (run 19) and a register output at 300.7 fF against 300 fF (run 23, top), so
# each signal net whose driver carries more than FRACTION of its limit is buffered at the driver
proc ::eco_near_limit {label fraction} {
    global target_dir
    set listing [file join $target_dir eco_near_limit_$label.rpt]
    set count 5000
    report_check_types -max_capacitance -max_count $count -digits 5 > $listing
    set channel [open $listing]
    set section 0
    set listed 0
    set last_near 0
    set nets {}
    set clock_nets 0
    while {[gets $channel line] >= 0} {
        if {[string trim $line] eq "" || [regexp {^-+$} $line] || [regexp {^Pin\s+Limit\s+Cap\s+Slack$} $line]} {
            continue
        }
        if {$line eq "max capacitance"} {
            set section 1
            continue
        }
        if {!$section || ![regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\((MET|VIOLATED)\)$} \
                $line -> name limit cap slack verdict]} {
            close $channel
            utl::error FLW 980 "ECO $label: unparsed line in $listing: $line"
        }
        incr listed
        set last_near [expr {$limit > 0 && $cap > $fraction * $limit}]
        if {!$last_near} {
            continue
        }
        set pins [get_pins -quiet $name]
        if {![llength $pins]} {
            continue
        }
        set driver [driver_pin $pins]
        if {$driver eq ""} {
            continue
        }
        set net [get_nets -of_objects $driver]
        set net_name [get_full_name $net]
        if {[lsearch -exact $nets $net_name] >= 0} {
            continue
        }
        set db_net [[ord::get_db_block] findNet $net_name]
        if {$db_net ne "NULL" && [$db_net getSigType] eq "CLOCK"} {
            incr clock_nets
            utl::warn FLW 981 [format "ECO %s: clock net %s at %.5f of its %.5f pF limit left to the tree" \
                $label $net_name $cap $limit]
            continue
        }
        lappend nets $net_name
        lassign [pin_location $driver] x y
        eco_buffer $net_name $x $y {}
    }
    close $channel
    if {!$section} {
        utl::error FLW 982 "ECO $label: no max capacitance section in $listing"
    }
    if {$listed >= $count && $last_near} {
        utl::error FLW 983 "ECO $label: the $count pins listed in $listing all lie above [expr {$fraction * 100}]% of their limit"
    }
    utl::info FLW 984 [format "ECO %s: %d nets above %.0f%% of their capacitance limit buffered, %d clock nets left" \
        $label [llength $nets] [expr {$fraction * 100}] $clock_nets]
    return $nets
}

# only new and resized cells move in legalisation; the strip under the top's flow table is full,
# and the stock limit of 100 rows and 500 sites left 44 new buffers unplaced there (run 11)
proc ::eco_legalise {} {
    global block routed_master
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[info exists routed_master($name)] && $routed_master($name) eq [[$inst getMaster] getName]
            && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement -max_displacement {2000 200}
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

proc ::eco_changed_nets {types} {
    global block routed_master routed_origin
    set nets {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[info exists routed_master($name)]
            && $routed_master($name) eq [[$inst getMaster] getName]
            && $routed_origin($name) eq [$inst getOrigin]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] in $types} {
                dict set nets [$net getName] $net
            }
        }
    }
    return $nets
}

# a net that the ECO makes or splits has no extraction of its own: a new net times as an ideal
# wire, and a split net keeps its routed RC on the old driver, so every net on a new, resized
# or moved cell is estimated from the placement, the delay buffers ahead of clock gates too
proc ::eco_estimate {} {
    set nets [::eco_changed_nets {SIGNAL CLOCK}]
    dict for {name net} $nets {
        set sta_net [get_nets -quiet $name]
        if {[llength $sta_net] != 1} {
            utl::error FLW 946 "ECO: no single timing net for $name"
        }
        est::estimate_parasitic_net $sta_net
    }
    sta::delays_invalid
    utl::info FLW 947 "ECO: [dict size $nets] changed nets estimated from the placement"
}
