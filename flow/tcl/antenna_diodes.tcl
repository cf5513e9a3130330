# Antenna diodes at both levels, by ::antenna_diodes LABEL, which each caller runs after the
# steps that can add a gate to a net that needs one: before global routing, after global
# routing's repairs, and in each ECO round after its legalisation.
#
# The abstract of a hardened block and an SRAM's LEF carry no antenna values for the metal
# inside them, so the router's repair cannot see a net that crosses their edge. The kit's
# antenna rule sums a gate's metal from Metal1 up, and a diode counts only from the layer at
# which it joins the gate, so a diode must abut its gate, where the two join on the lowest
# metal. Diodes go:
# - beside each gate that an input port of this level drives, since the metal of the level
#   above joins there (this partition inside the top, the top inside the chip);
# - at each input pin of a hardened partition, and beside each gate that a partition output
#   drives;
# - at each input pin of an SRAM, whose own wire takes up to 41% of the limit.
# A gate's diode abuts it, in its row or in the row above or below: the cells on one side are
# pushed along the row, each by at most the diode's width (1.44 um), into the nearest free
# sites, and the option that pushes least wins, with the gate's own row worth ten sites. The
# diode is then fixed (FIRM), so that later legalisations leave it where it is. A pin's diode is
# put at the pin and legalised to the nearest free site outside the SRAM's or partition's
# keep-out, every other cell locked. A gate counts as served when a diode on its net lies within
# 2 um of it (a push of a gate beside another's diode leaves it 1.44 um off), a pin when one
# lies within 150 um (keep-outs reach 40 um from a partition's edge). A net driven by a tie cell gets none: the tie
# cell is placed beside its one load and its diffusion joins at Metal1. Clock nets get none:
# their drivers are the tree's buffers.

proc ::antenna_signal_net {net} {
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT"
                && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
            return 0
        }
    }
    return 1
}

# the standard-cell input pins on a net, as {net inst} pairs
proc ::antenna_net_gates {net} {
    set gates {}
    foreach sink [$net getITerms] {
        set inst [$sink getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [[$sink getMTerm] getIoType] ne "INPUT"
                || [$master getName] eq "sg13g2_antennanp"} {
            continue
        }
        lappend gates [list $net $inst]
    }
    return $gates
}

# every place that wants a diode, as {kind net inst iterm}; iterm is empty for a gate
proc ::antenna_targets {block} {
    set targets {}
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {[$bterm getIoType] ne "INPUT" || ![::antenna_signal_net $net]} {
            continue
        }
        foreach gate [::antenna_net_gates $net] {
            lappend targets [list ports {*}$gate {}]
        }
    }
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} {
            continue
        }
        set partition [expr {[$master getName] eq "sch_port"}]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {![::antenna_signal_net $net]} {
                continue
            }
            set direction [[$iterm getMTerm] getIoType]
            if {$direction eq "INPUT"} {
                lappend targets [list [expr {$partition ? "partition_pins" : "sram_pins"}] $net $inst $iterm]
            } elseif {$direction eq "OUTPUT" && $partition} {
                foreach gate [::antenna_net_gates $net] {
                    lappend targets [list partition_loads {*}$gate {}]
                }
            }
        }
    }
    return $targets
}

proc ::antenna_net_diodes {net} {
    set diodes {}
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} {
            lappend diodes [$iterm getInst]
        }
    }
    return $diodes
}

# the Manhattan gap between two boxes, in dbu
proc ::antenna_box_gap {a b} {
    set dx [expr {max(0, max([$a xMin] - [$b xMax], [$b xMin] - [$a xMax]))}]
    set dy [expr {max(0, max([$a yMin] - [$b yMax], [$b yMin] - [$a yMax]))}]
    return [expr {$dx + $dy}]
}

# rows and the cells in them, by the row's lower edge
proc ::antenna_index {block} {
    set ::antenna_rows [dict create]
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict lappend ::antenna_rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
    }
    set ::antenna_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set ::antenna_cells [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
            continue
        }
        ::antenna_occupy $inst
    }
    set ::antenna_blockages {}
    foreach blockage [$block getBlockages] {
        lappend ::antenna_blockages [$blockage getBBox]
    }
    set ::antenna_fresh [dict create]
    set ::antenna_pinned [dict create]
    set reach [expr {[$block getDbUnitsPerMicron] * 4}]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "sg13g2_antennanp"} {
            continue
        }
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} {
            continue
        }
        foreach gate [::antenna_net_gates $net] {
            set other [lindex $gate 1]
            if {[[$other getBBox] yMin] != [[$inst getBBox] yMin]
                    && [::antenna_box_gap [$other getBBox] [$inst getBBox]] <= $reach} {
                dict set ::antenna_pinned [$other getName] 1
            }
        }
    }
}

proc ::antenna_occupy {inst} {
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $::antenna_height} {
        dict lappend ::antenna_cells $y [list [$box xMin] [$box xMax] $inst]
    }
}

proc ::antenna_clocked {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}

# a cell that a diode may push along its row: one row high, and placed, or a diode placed in
# this call beside its gate in the gate's row; a push moves the cells on one side that touch
# each other by one amount, so such a gate and its diode move together. A gate whose diode lies
# in another row, and that diode, stay where they are (::antenna_pinned).
proc ::antenna_movable {inst} {
    set name [$inst getName]
    if {[[$inst getMaster] getHeight] != $::antenna_height || [dict exists $::antenna_pinned $name]} {
        return 0
    }
    if {[[$inst getMaster] getName] eq "sg13g2_antennanp"} {
        return [dict exists $::antenna_fresh $name]
    }
    return [expr {[$inst getPlacementStatus] eq "PLACED"}]
}

# room for a diode of width w in the row at y, at the edge b, pushing the cells on the side dir
# (left or right) along the row, each by at most w, into the nearest free sites; returns
# {moved hole_x orient shifts} with shifts as {inst dx} pairs, or "" where the row cannot give room
proc ::antenna_open {y b dir w} {
    if {![dict exists $::antenna_rows $y]} {
        return ""
    }
    set segment ""
    foreach candidate [dict get $::antenna_rows $y] {
        lassign $candidate s0 s1 orient
        if {$b >= $s0 && $b <= $s1} {
            set segment $candidate
        }
    }
    if {$segment eq ""} {
        return ""
    }
    lassign $segment s0 s1 orient
    set hole [expr {$dir eq "left" ? $b - $w : $b}]
    foreach box $::antenna_blockages {
        if {$hole < [$box xMax] && $hole + $w > [$box xMin] && $y < [$box yMax] && $y + $::antenna_height > [$box yMin]} {
            return ""
        }
    }
    set cells {}
    if {[dict exists $::antenna_cells $y]} {
        foreach cell [dict get $::antenna_cells $y] {
            lassign $cell c0 c1 inst
            if {$c1 <= $s0 || $c0 >= $s1} {
                continue
            }
            if {$dir eq "left" && $c1 <= $b} {
                lappend cells $cell
            } elseif {$dir eq "right" && $c0 >= $b} {
                lappend cells $cell
            } elseif {$c0 < $b && $c1 > $b} {
                return ""
            }
        }
    }
    if {$dir eq "left"} {
        set cells [lsort -integer -decreasing -index 1 $cells]
    } else {
        set cells [lsort -integer -increasing -index 0 $cells]
    }
    set need $w
    set cursor $b
    set shifts {}
    set moved 0
    foreach cell $cells {
        lassign $cell c0 c1 inst
        set gap [expr {$dir eq "left" ? $cursor - $c1 : $c0 - $cursor}]
        set need [expr {$need - $gap}]
        if {$need <= 0} {
            break
        }
        if {![::antenna_movable $inst]} {
            return ""
        }
        lappend shifts [list $inst [expr {$dir eq "left" ? -$need : $need}]]
        incr moved $need
        set cursor [expr {$dir eq "left" ? $c0 : $c1}]
    }
    if {$need > 0} {
        set room [expr {$dir eq "left" ? $cursor - $s0 : $s1 - $cursor}]
        if {$room < $need} {
            return ""
        }
    }
    return [list $moved $hole $orient $shifts]
}

# the room for a gate's diode: beside it in its row, or in one of the two rows above or below,
# where the diode and the gate join on Metal2 across at most one row. Each option is charged
# the growth of the squared distance of every pushed cell from where it was placed, so that
# pushes spread over the rows of a crowded group of gates rather than driving one row far, and
# a row away from the gate's own is charged as a push of one cell by 1 um (2 um two rows away)
proc ::antenna_beside {inst width} {
    set box [$inst getBBox]
    set x0 [$box xMin]
    set x1 [$box xMax]
    set y [$box yMin]
    set h $::antenna_height
    set options [list [list $y $x1 right 0] [list $y $x0 left 0]]
    foreach step {1 -1 2 -2} {
        set row [expr {$y + $step * $h}]
        # the edge in that row nearest the gate's left edge that no cell straddles
        set edges [list $x0]
        if {[dict exists $::antenna_cells $row]} {
            foreach cell [dict get $::antenna_cells $row] {
                lassign $cell c0 c1
                if {$c0 < $x0 && $c1 > $x0} {
                    set edges [list $c0 $c1]
                }
            }
        }
        foreach edge $edges {
            lappend options [list $row $edge left [expr {abs($step)}]] [list $row $edge right [expr {abs($step)}]]
        }
    }
    set micron [[ord::get_db_block] getDbUnitsPerMicron]
    set best ""
    set rank 0
    foreach option $options {
        lassign $option row edge dir away
        set room [::antenna_open $row $edge $dir $width]
        if {$room eq ""} {
            continue
        }
        set score [expr {double($away * $away)}]
        foreach shift [lindex $room 3] {
            lassign $shift other dx
            set offset 0
            if {[dict exists $::antenna_offsets [$other getName]]} {
                set offset [dict get $::antenna_offsets [$other getName]]
            }
            set score [expr {$score + (pow(($offset + $dx) / double($micron), 2) - pow($offset / double($micron), 2))}]
        }
        if {$best eq "" || $score < $rank} {
            set best [list $row {*}$room]
            set rank $score
        }
    }
    return $best
}

# with spread set, every gate still without a diode is first padded by the diode's width on its
# right and the level legalised, so that a crowded group of gates spreads out before the diodes
# go in (on run 27's partition, 57 gates of input ports stood side by side in its lowest row);
# the legalisation can also move gates that have their diodes, which then get second ones (17
# after the partition's global route in run 28). An ECO round does not spread, since every cell
# that legalisation moves is routed again
proc ::antenna_diodes {label {spread 1}} {
    set block [ord::get_db_block]
    set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
    if {$diode_master eq "NULL"} {
        utl::error FLW 930 "sg13g2_antennanp not found"
    }
    set width [$diode_master getWidth]
    set micron [$block getDbUnitsPerMicron]
    set reach [expr {$micron * 4}]
    set pin_reach [expr {$micron * 150}]
    set targets [::antenna_targets $block]

    set names [dict create]
    foreach target $targets {
        lassign $target kind net inst iterm
        if {$iterm ne ""} {
            continue
        }
        set near 0
        foreach diode [::antenna_net_diodes $net] {
            if {[::antenna_box_gap [$diode getBBox] [$inst getBBox]] <= $reach} {
                set near 1
            }
        }
        if {!$near} {
            dict set names [$inst getName] 1
        }
    }
    set origins [dict create]
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            dict set origins [$inst getName] [$inst getLocation]
        }
    }
    set sites [expr {$width / [[[lindex [$block getRows] 0] getSite] getWidth]}]
    if {$spread && [dict size $names]} {
        set cells [get_cells [dict keys $names]]
        set_placement_padding -right $sites -instances $cells
        detailed_placement
        set_placement_padding -right 0 -instances $cells
    }
    set moved {}
    set gates 0
    set clocked 0
    dict for {name origin} $origins {
        set inst [$block findInst $name]
        lassign $origin x y
        lassign [$inst getLocation] nx ny
        set d [expr {(abs($nx - $x) + abs($ny - $y)) / double($micron)}]
        if {$d > 0} {
            lappend moved $d
            incr gates [dict exists $names $name]
            incr clocked [::antenna_clocked $inst]
        }
    }
    set moved [lsort -real $moved]
    if {$spread} {
        utl::info FLW 936 [format "%s: %d gates padded by %d sites; legalisation moved %d cells (%d of the gates, %d on a clock net), a median of %.2f um and at most %.2f um" \
            $label [dict size $names] $sites [llength $moved] $gates $clocked \
            [expr {[llength $moved] ? [lindex $moved [expr {[llength $moved] / 2}]] : 0}] \
            [expr {[llength $moved] ? [lindex $moved end] : 0}]]
    }
    ::antenna_index $block

    set counts [dict create ports 0 partition_pins 0 partition_loads 0 sram_pins 0]
    set served 0
    set done [dict create]
    set new {}
    set fresh [dict create]
    set unplaced 0
    set index [llength [$block getInsts]]
    set shifted [dict create]
    set ::antenna_offsets [dict create]
    # a later push can take a gate from its diode in the next row, so the gates are taken again
    # until each is served, at most three times
    for {set pass 0} {$pass < 3} {incr pass} {
        set done [dict create]
        set before [llength $new]
        foreach target $targets {
            lassign $target kind net inst iterm
            set key "[$net getId] [$inst getId]"
            if {[dict exists $done $key]} {
                continue
            }
            dict set done $key 1
            set diodes [::antenna_net_diodes $net]
            if {$iterm ne ""} {
                set near 0
                foreach diode $diodes {
                    if {[::antenna_box_gap [$diode getBBox] [$iterm getBBox]] <= $pin_reach} {
                        set near 1
                    }
                }
                if {$near} {
                    if {$pass == 0} {
                        incr served
                    }
                    continue
                }
                lassign [$iterm getAvgXY] found x y
                if {!$found} {
                    continue
                }
                set site [list $x $y ""]
                set status PLACED
            } else {
                set near 0
                foreach diode $diodes {
                    if {[::antenna_box_gap [$diode getBBox] [$inst getBBox]] <= $reach} {
                        set near 1
                    }
                }
                if {$near} {
                    if {$pass == 0} {
                        incr served
                    }
                    continue
                }
                set room [::antenna_beside $inst $width]
                if {$room eq ""} {
                    # no room in the gate's row or the rows beside it: legalisation finds a site
                    lassign [$inst getLocation] x y
                    set site [list $x $y ""]
                    set status PLACED
                    incr unplaced
                } else {
                    lassign $room row moved hole orient shifts
                    foreach shift $shifts {
                        lassign $shift other dx
                        lassign [$other getLocation] ox oy
                        set fixed [$other getPlacementStatus]
                        $other setPlacementStatus PLACED
                        $other setLocation [expr {$ox + $dx}] $oy
                        $other setPlacementStatus $fixed
                        if {![dict exists $shifted [$other getName]]} {
                            dict set shifted [$other getName] [list $ox $oy]
                        }
                        dict incr ::antenna_offsets [$other getName] $dx
                    }
                    # the row's index follows the pushed cells
                    if {[llength $shifts]} {
                        set cells {}
                        foreach cell [dict get $::antenna_cells $row] {
                            set box [[lindex $cell 2] getBBox]
                            lappend cells [list [$box xMin] [$box xMax] [lindex $cell 2]]
                        }
                        dict set ::antenna_cells $row $cells
                    }
                    set site [list $hole $row $orient]
                    set status FIRM
                }
            }
            while {[$block findInst "antenna_diode_$index"] ne "NULL"} {
                incr index
            }
            set diode [odb::dbInst_create $block $diode_master "antenna_diode_$index"]
            lassign $site x y orient
            if {$orient ne ""} {
                $diode setOrient $orient
            }
            $diode setLocation $x $y
            $diode setPlacementStatus $status
            [$diode findITerm A] connect $net
            if {$status eq "FIRM"} {
                ::antenna_occupy $diode
            }
            lappend new $diode
            dict set fresh [$diode getName] 1
            dict set ::antenna_fresh [$diode getName] 1
            if {$status eq "FIRM" && $y != [[$inst getBBox] yMin]} {
                dict set ::antenna_pinned [$diode getName] 1
                dict set ::antenna_pinned [$inst getName] 1
            }
            dict incr counts $kind
        }
        if {[llength $new] == $before} {
            break
        }
    }

    # the diodes at pins and any without room beside their gate are legalised, every other
    # cell locked in place
    set locked {}
    set loose 0
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED"} {
            continue
        }
        if {[dict exists $fresh [$inst getName]]} {
            incr loose
        } else {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    global_connect
    if {$loose} {
        detailed_placement
    }
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    set pushed 0
    set clocked 0
    dict for {name origin} $shifted {
        set inst [$block findInst $name]
        lassign $origin ox oy
        lassign [$inst getLocation] x y
        set pushed [expr {max($pushed, abs($x - $ox) + abs($y - $oy))}]
        incr clocked [::antenna_clocked $inst]
    }
    # gates left without a diode within reach, and the farthest nearest diode
    set far 0
    set gap 0
    set seen [dict create]
    foreach target $targets {
        lassign $target kind net inst iterm
        set key "[$net getId] [$inst getId]"
        if {$iterm ne "" || [dict exists $seen $key]} {
            continue
        }
        dict set seen $key 1
        set nearest ""
        foreach diode [::antenna_net_diodes $net] {
            set d [::antenna_box_gap [$diode getBBox] [$inst getBBox]]
            if {$nearest eq "" || $d < $nearest} {
                set nearest $d
            }
        }
        if {$nearest eq "" || $nearest > $reach} {
            incr far
            if {$nearest ne ""} {
                set gap [expr {max($gap, $nearest)}]
            }
        }
    }
    utl::info FLW 931 [format "%s: %d antenna diodes: %d beside gates of input ports, %d at partition pins, %d beside gates of partition outputs, %d at SRAM input pins; %d places already served" \
        $label [llength $new] [dict get $counts ports] [dict get $counts partition_pins] [dict get $counts partition_loads] \
        [dict get $counts sram_pins] $served]
    utl::info FLW 935 [format "%s: %d cells pushed along their rows (%d on a clock net), at most %.2f um from where they were; %d diodes without room beside their gate were legalised; %d gates have no diode within 4 um, their nearest at most %.2f um away" \
        $label [dict size $shifted] $clocked [expr {$pushed / double([$block getDbUnitsPerMicron])}] $unplaced $far \
        [expr {$gap / double([$block getDbUnitsPerMicron])}]]
    return [llength $new]
}
