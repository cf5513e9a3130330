set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set trunk_master [[ord::get_db] findMaster sg13g2_buf_16]
set tap_master [[ord::get_db] findMaster sg13g2_buf_8]
set section_count 8

proc ::trunk_buffer {name master x y input} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set inst [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm X] connect $output
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    return $output
}

# buffers evenly spaced from x_from to x_to, the last one at x_to
proc ::trunk_run {name master input x_from x_to y step} {
    set count [expr {max(1, int(ceil(abs($x_to - $x_from) / $step)))}]
    set net $input
    for {set i 1} {$i <= $count} {incr i} {
        set x [expr {$x_from + ($x_to - $x_from) * $i / double($count)}]
        set net [::trunk_buffer ${name}_$i $master $x $y $net]
    }
    return $net
}

proc ::nearest {values target} {
    set best [lindex $values 0]
    foreach value $values {
        if {abs($value - $target) < abs($best - $target)} {
            set best $value
        }
    }
    return $best
}

proc ::centroid {iterms} {
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] found x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set count [llength $iterms]
    return [list [expr {$sum_x / $count / $dbu}] [expr {$sum_y / $count / $dbu}]]
}

# spine between the partition rows
set spine_bottom 0
set table_bottom 1e9
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "sch_port" && [$inst getOrient] eq "MX"} {
        set spine_bottom [expr {max($spine_bottom, [[$inst getBBox] yMax] / double($dbu))}]
    } elseif {[string match RM_IHPSG13_2P_512x32_* $master]} {
        set table_bottom [expr {min($table_bottom, [[$inst getBBox] yMin] / double($dbu))}]
    }
}
if {$spine_bottom == 0 || $table_bottom == 1e9} {
    utl::error FLW 970 "partitions or flow table not placed"
}
# the trunk runs along the strip under the flow table, which is free along the whole spine
set trunk_y [expr {($spine_bottom + $table_bottom) / 2.0}]

# sinks of clk_core
set clock_net [[$block findBTerm clk_core] getNet]
set partition_pins {}
set gates {}
set sinks {}
foreach iterm [$clock_net getITerms] {
    if {[$iterm isOutputSignal]} {
        continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {$master eq "sch_port"} {
        lappend partition_pins $iterm
    } elseif {[string match sg13g2_*lgcp_* $master]} {
        lappend gates $inst
    } else {
        lappend sinks $iterm
    }
}
if {[llength $partition_pins] != 4 || [llength $sinks] == 0} {
    utl::error FLW 971 "clk_core has [llength $partition_pins] partition pins and [llength $sinks] register sinks"
}

set west 1e9
set east 0
foreach iterm $sinks {
    lassign [$iterm getAvgXY] found x y
    set west [expr {min($west, $x / double($dbu))}]
    set east [expr {max($east, $x / double($dbu))}]
}
set section_width [expr {($east - $west) / $section_count}]

# root at the clock pin, every sink taken off the port's net
set pin_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set root_x [expr {[$pin_box xMax] / double($dbu) + 5.0}]
set root_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
foreach iterm [concat $partition_pins $sinks] {
    $iterm disconnect
}
foreach gate $gates {
    [$gate findITerm CLK] disconnect
}
set root_net [::trunk_buffer trunk_root $trunk_master $root_x $root_y $clock_net]

# feed along the spine to the partitions' pins
# the east partitions' pins set the insertion of the whole top, so the feed takes a buf_16 at
# most every 550 um, where shorter steps add buffer delay and longer ones add slew
set trunk_step 550.0
set stops {}
foreach iterm $partition_pins {
    lassign [$iterm getAvgXY] found x y
    lappend stops [expr {$x / double($dbu)}]
}
set feed_net $root_net
set feed_x $root_x
set feed_at {}
set index 0
foreach x [lsort -real -unique $stops] {
    set count [expr {max(1, int(ceil(($x - $feed_x) / $trunk_step)))}]
    for {set i 1} {$i <= $count} {incr i} {
        set node_x [expr {$feed_x + ($x - $feed_x) * $i / double($count)}]
        set feed_net [::trunk_buffer trunk_feed_$index $trunk_master $node_x $trunk_y $feed_net]
        dict set feed_at $node_x $feed_net
        incr index
    }
    set feed_x $x
}

# each partition pin on its own buffer beside it, so that partition_clock_pins.tcl can delay it alone
foreach iterm $partition_pins {
    set inst [$iterm getInst]
    lassign [$iterm getAvgXY] found x y
    set x [expr {$x / double($dbu)}]
    set y [expr {$y / double($dbu)}]
    set inside [expr {$y < $trunk_y ? $y + 10.0 : $y - 10.0}]
    set name trunk_[string map {/ _ [ _ ] _} [$inst getName]]
    $iterm connect [::trunk_buffer $name $tap_master $x $inside [dict get $feed_at [::nearest [dict keys $feed_at] $x]]]
}

# balanced binary tree along the spine, one leaf per section, fed from the middle
set register_x [expr {($west + $east) / 2.0}]
set feed_net [dict get $feed_at [::nearest [dict keys $feed_at] $register_x]]
set register_net [::trunk_buffer trunk_register_root $trunk_master $register_x $trunk_y $feed_net]
set nodes [list [list $register_net $register_x]]
set offset [expr {($east - $west) / 4.0}]
set level 1
while {[llength $nodes] < $section_count} {
    set children {}
    set index 0
    foreach node $nodes {
        lassign $node net x
        foreach side {-1 1} {
            set child_x [expr {$x + $side * $offset}]
            lappend children [list [::trunk_run trunk_level${level}_$index $trunk_master $net $x $child_x $trunk_y $trunk_step] $child_x]
            incr index
        }
    }
    set nodes $children
    set offset [expr {$offset / 2.0}]
    incr level
}

# gates beside their registers
proc ::place_gates {gates} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set gated_nets {}
    foreach gate $gates {
        set gated_net [[$gate findITerm GCLK] getNet]
        set loads {}
        foreach iterm [$gated_net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        lassign [::centroid $loads] x y
        $gate setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        lappend gated_nets [$gated_net getName]
    }
    return $gated_nets
}
set gated_nets [::place_gates $gates]

# gates by eights from west to east, each group on its own buffer
proc ::gate_taps {gates prefix input} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set members {}
    foreach gate $gates {
        lappend members [list [lindex [$gate getLocation] 0] $gate]
    }
    set members [lsort -integer -index 0 $members]
    set group 0
    for {set first 0} {$first < [llength $members]} {incr first 8} {
        set pins {}
        foreach member [lrange $members $first [expr {$first + 7}]] {
            lappend pins [[lindex $member 1] findITerm CLK]
        }
        lassign [::centroid $pins] x y
        set net [::trunk_buffer ${prefix}$group [[ord::get_db] findMaster sg13g2_buf_8] $x $y $input]
        foreach iterm $pins {
            $iterm disconnect
            $iterm connect $net
        }
        incr group
    }
}

# sections: registers and macros on one net for the tree builder, gates by eights on their own buffers
proc ::section_of {x west width count} {
    set index [expr {int(floor(($x - $west) / $width))}]
    return [expr {min($count - 1, max(0, $index))}]
}
set section_sinks [dict create]
foreach iterm $sinks {
    lassign [$iterm getAvgXY] found x y
    dict lappend section_sinks [::section_of [expr {$x / double($dbu)}] $west $section_width $section_count] $iterm
}
set section_gates [dict create]
foreach gate $gates {
    lassign [$gate getLocation] x y
    dict lappend section_gates [::section_of [expr {$x / double($dbu)}] $west $section_width $section_count] $gate
}
set tap_nets {}
foreach node $nodes {
    lassign $node leaf_net leaf_x
    set section [::section_of $leaf_x $west $section_width $section_count]
    if {[dict exists $section_sinks $section]} {
        set loads [dict get $section_sinks $section]
        lassign [::centroid $loads] x y
        set net [::trunk_buffer trunk_section${section}_registers $tap_master $x $y $leaf_net]
        foreach iterm $loads {
            $iterm connect $net
        }
        lappend tap_nets [$net getName]
    }
    if {[dict exists $section_gates $section]} {
        ::gate_taps [dict get $section_gates $section] trunk_section${section}_gates $leaf_net
    }
}
utl::info FLW 972 [format "clk_core trunk: root at %.0f um, register tree root at %.0f um, %d sections of %.0f um, %d taps, %d gates" \
    $root_x $register_x $section_count $section_width [llength $tap_nets] [llength $gates]]

# clk_pp: free registers on one tap for the builder and gates on their own buffers, both at the pin
set pp_net [[$block findBTerm clk_pp] getNet]
set pp_sinks {}
set pp_gates {}
foreach iterm [$pp_net getITerms] {
    if {[$iterm isOutputSignal]} {
        continue
    }
    set inst [$iterm getInst]
    if {[string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} {
        lappend pp_gates $inst
    } else {
        lappend pp_sinks $iterm
    }
    $iterm disconnect
}
set pin_box [[lindex [[$block findBTerm clk_pp] getBPins] 0] getBBox]
set pp_root [::trunk_buffer trunk_pp_root $trunk_master [expr {[$pin_box xMax] / double($dbu) + 5.0}] \
    [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}] $pp_net]
lassign [::centroid $pp_sinks] x y
set pp_tap [::trunk_buffer trunk_pp_registers $tap_master $x $y $pp_root]
foreach iterm $pp_sinks {
    $iterm connect $pp_tap
}
set gated_nets [concat $gated_nets [::place_gates $pp_gates]]
::gate_taps $pp_gates trunk_pp_gates $pp_root
lappend tap_nets [$pp_tap getName]
utl::info FLW 973 "clk_pp: [llength $pp_sinks] free sinks on one tap, [llength $pp_gates] gates"

# the net list replaces every stock setting, so they are repeated here
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
    -distance_between_buffers $::env(CTS_BUF_DISTANCE) -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -buf_list $::env(CTS_BUF_LIST) -clk_nets [join [concat $tap_nets $gated_nets] " "]]
