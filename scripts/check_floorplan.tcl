# openroad -exit -no_init scripts/check_floorplan.tcl, with CHECK_LEVEL, CHECK_RESULTS, CHECK_REPORTS,
# CHECK_CONFIG, CHECK_LIMITS, SLOW_LIB_FILES and SCH_SDC set; exits 1 on any failure

set failures 0
proc verdict {name ok detail} {
    global failures
    if {$ok} {
        puts "PASS $name: $detail"
    } else {
        puts "FAIL $name: $detail"
        incr failures
    }
}

proc stop {message} {
    puts "FAIL $message"
    puts "check_floorplan: FAIL"
    exit 1
}

proc read_file {path} {
    if {![file readable $path]} {
        stop "missing file $path"
    }
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

# settings, as make would read them
proc setting {config name} {
    if {![regexp -line "^export $name \\??= *(.*)\$" $config -> value]} {
        stop "setting $name not found in $::env(CHECK_CONFIG)"
    }
    return [string trim $value]
}

foreach name {CHECK_LEVEL CHECK_RESULTS CHECK_REPORTS CHECK_CONFIG CHECK_LIMITS SLOW_LIB_FILES SCH_SDC} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        stop "environment variable $name is not set"
    }
}
set level $::env(CHECK_LEVEL)
set config [read_file $::env(CHECK_CONFIG)]
set limits [read_file $::env(CHECK_LIMITS)]
set summary [read_file $::env(CHECK_REPORTS)/3_place_summary.rpt]
set chain_report [read_file $::env(CHECK_REPORTS)/3_scan_chains.rpt]
if {![file readable $::env(CHECK_RESULTS)/3_place.odb]} {
    stop "missing file $::env(CHECK_RESULTS)/3_place.odb"
}

foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(CHECK_RESULTS)/3_place.odb
read_sdc $::env(SCH_SDC)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]

# routing layers against the specification's limits
if {![regexp -line {^top_layer *= *"([^"]+)"} $limits -> top_layer] ||
    ![regexp -line {^top_supply_layer *= *"([^"]+)"} $limits -> supply_layer]} {
    stop "routing layers not found in $::env(CHECK_LIMITS)"
}
set max_layer [setting $config MAX_ROUTING_LAYER]
verdict routing_layers [expr {$max_layer eq $top_layer && [setting $config MIN_ROUTING_LAYER] eq "Metal2"}] \
    "signals Metal2 to $max_layer, limit $top_layer"
set tech [ord::get_db_tech]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set highest ""
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {SIGNAL CLOCK}} continue
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
                set highest [[$box getTechLayer] getName]
            }
        }
    }
}
verdict pin_layers [expr {$highest eq ""}] "signal pins at or below $top_layer"
set supply_top ""
foreach name {VDD VSS} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        stop "supply net $name missing"
    }
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && ($supply_top eq "" || [$layer getRoutingLevel] > [[$tech findLayer $supply_top] getRoutingLevel])} {
                set supply_top [$layer getName]
            }
        }
    }
}
verdict supply_layer [expr {$supply_top eq $supply_layer}] "grid tops out on $supply_top, limit $supply_layer"

# utilization
if {![regexp {utilization ([0-9.]+)} $summary -> utilization] || ![regexp {cells ([0-9]+)} $summary -> cells]} {
    stop "utilization line missing in 3_place_summary.rpt"
}
set utilization_max [setting $config PLACE_UTILIZATION_MAX]
verdict utilization [expr {$utilization <= $utilization_max}] "placed $utilization of the free core, at most $utilization_max ($cells cells)"

# macros: inside the core, locked, apart, and pin rows towards the core's centre line
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
verdict macro_count [expr {[llength $macros] == [setting $config MACRO_COUNT]}] "[llength $macros] macros"
set centre_y [expr {([$core yMin] + [$core yMax]) / 2.0}]
foreach inst $macros {
    set box [$inst getBBox]
    set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
    set locked [expr {[$inst getPlacementStatus] in {LOCKED FIRM COVER}}]
    set overlap 0
    foreach other $macros {
        if {$other eq $inst} continue
        set ob [$other getBBox]
        if {[$box xMin] < [$ob xMax] && [$ob xMin] < [$box xMax] && [$box yMin] < [$ob yMax] && [$ob yMin] < [$box yMax]} {
            set overlap 1
        }
    }
    set pin_sum 0.0
    set pin_count 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        set bbox [$iterm getBBox]
        set pin_sum [expr {$pin_sum + ([$bbox yMin] + [$bbox yMax]) / 2.0}]
        incr pin_count
    }
    set middle [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set pins_y [expr {$pin_count ? $pin_sum / $pin_count : $middle}]
    set facing [expr {$pin_count && (($middle > $centre_y && $pins_y < $middle) || ($middle < $centre_y && $pins_y > $middle))}]
    verdict macro:[$inst getName] [expr {$inside && $locked && !$overlap && $facing}] \
        [format "%s %s, inside core %d, locked %d, overlap %d, pins towards the centre line %d" \
            [[$inst getMaster] getName] [$inst getOrient] $inside $locked $overlap $facing]
}

# keep-outs: no cell within the row halo of a macro
set halo_x [expr {[setting $config MACRO_HALO_X] * $dbu}]
set halo_y [expr {[setting $config MACRO_HALO_Y] * $dbu}]
set intruders 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} continue
    set cb [$inst getBBox]
    foreach macro $macros {
        set mb [$macro getBBox]
        if {[$cb xMax] > [$mb xMin] - $halo_x && [$cb xMin] < [$mb xMax] + $halo_x &&
            [$cb yMax] > [$mb yMin] - $halo_y && [$cb yMin] < [$mb yMax] + $halo_y} {
            incr intruders
            if {$intruders <= 5} {
                puts "  [$inst getName] inside the keep-out of [$macro getName]"
            }
        }
    }
}
verdict keepouts [expr {$intruders == 0}] "$intruders cells inside macro keep-outs ([setting $config MACRO_HALO_X] x [setting $config MACRO_HALO_Y] um)"

# pin sides
set wrong {}
set side_rules [setting $config PIN_SIDES]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set side ""
    foreach rule $side_rules {
        lassign [split $rule :] pattern expected
        if {[string match $pattern $name]} {
            set side $expected
            break
        }
    }
    set box [$bterm getBBox]
    if {![llength [$bterm getBPins]]} {
        lappend wrong "$name unplaced"
        continue
    }
    set on [dict create bottom [expr {[$box yMin] == [$die yMin]}] top [expr {[$box yMax] == [$die yMax]}] \
        left [expr {[$box xMin] == [$die xMin]}] right [expr {[$box xMax] == [$die xMax]}]]
    if {$side eq "" || ![dict get $on $side]} {
        lappend wrong "$name at ([expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}]) not on $side"
    }
}
verdict pin_sides [expr {![llength $wrong]}] "[llength $wrong] ports off their side [lrange $wrong 0 4]"

# scan chains: walk each from scan_in to scan_out through repair buffers, one clock per chain
proc chain_step {net port} {
    set nets [list $net]
    for {set k 0} {$k < [llength $nets] && $k < 64} {incr k} {
        set current [lindex $nets $k]
        foreach bterm [$current getBTerms] {
            if {[$bterm getName] eq $port} {
                return END
            }
        }
        foreach iterm [$current getITerms] {
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SCD"} {
                return $inst
            }
            if {$pin eq "A" && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                set out [[$inst findITerm X] getNet]
                if {$out ne "NULL"} {
                    lappend nets $out
                }
            }
        }
    }
    return NULL
}

# what drives a D pin, looking through buffers
proc d_source {inst} {
    set iterm [$inst findITerm D]
    for {set depth 0} {$depth < 8} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return NULL
        }
        set driver NULL
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq "NULL"} {
            return NULL
        }
        set source [$driver getInst]
        if {![string match sg13g2_buf_* [[$source getMaster] getName]]} {
            return $source
        }
        set iterm [$source findITerm A]
    }
    return NULL
}

set domain_of [dict create]
foreach clock [all_clocks] {
    foreach register [all_registers -clock $clock -edge_triggered] {
        dict set domain_of [[sta::sta_to_db_inst $register] getName] [get_name $clock]
    }
}
set stitched 0
foreach entry [setting $config SCAN_CHAINS] {
    lassign [split $entry :] clock index
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set length 0
    set clocks {}
    set reached 0
    set last NULL
    while {$net ne "NULL" && $length < 100000} {
        set next [chain_step $net "scan_out\[$index\]"]
        if {$next eq "END"} {
            set reached 1
            break
        }
        if {$next eq "NULL"} {
            break
        }
        incr length
        set last $next
        set domain none
        if {[dict exists $domain_of [$next getName]]} {
            set domain [dict get $domain_of [$next getName]]
        }
        if {$domain ni $clocks} {
            lappend clocks $domain
        }
        set net [[$next findITerm Q] getNet]
    }
    incr stitched $length
    if {![regexp "chain $index $clock (\[0-9\]+) flops" $chain_report -> reported]} {
        stop "chain $index missing in 3_scan_chains.rpt"
    }
    verdict scan_chain_$index [expr {$reached && $length > 0 && $length == $reported && $clocks eq [list $clock]}] \
        "$length flops on [join $clocks ,] from scan_in\[$index\] to scan_out\[$index\], report says $reported"

    # the last flop is no synchronizer's first stage: fed by a tie or by another clock's register
    set first_stage 0
    if {$last ne "NULL"} {
        set source [d_source $last]
        if {$source ne "NULL"} {
            set source_name [$source getName]
            if {[string match sg13g2_tie* [[$source getMaster] getName]] ||
                ([dict exists $domain_of $source_name] && [dict get $domain_of $source_name] ne $clock)} {
                set first_stage 1
            }
        }
    }
    verdict scan_end_$index [expr {$last ne "NULL" && !$first_stage}] \
        "chain $index ends on [expr {$last eq "NULL" ? "nothing" : [$last getName]}]"
}
set scan_flops 0
set plain_flops 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_sdf* $master]} {
        incr scan_flops
    } elseif {[string match sg13g2_df* $master]} {
        incr plain_flops
    }
}
verdict scan_coverage [expr {$plain_flops == 0 && $scan_flops == $stitched}] \
    "$stitched of $scan_flops scan flops in chains, $plain_flops flops without scan"

if {$failures} {
    puts "check_floorplan: $level FAIL ($failures)"
    exit 1
}
puts "check_floorplan: $level PASS"
