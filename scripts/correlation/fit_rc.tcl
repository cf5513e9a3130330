foreach name {KIT_DIR FIT_DB FIT_SEGMENTS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts stderr "fit_rc: $name is not set"
        exit 1
    }
}
set rules $::env(KIT_DIR)/rcx_patterns.rules
set tech_lef $::env(KIT_DIR)/lef/sg13g2_tech.lef
foreach file [list $::env(FIT_DB) $rules $tech_lef] {
    if {![file readable $file]} {
        puts stderr "fit_rc: cannot read $file"
        exit 1
    }
}

read_db $::env(FIT_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# cut resistances from the technology LEF
# The database holds the values that the flow's set_layer_rc left in it (2 ohms a cut), while
# sign-off's extraction restores the LEF's own, so the same is done here.
set stream [open $tech_lef]
set lef [read $stream]
close $stream
set cuts 0
foreach {all layer body} [regexp -all -inline -line {^LAYER (\S+)\s*\n((?:(?!^END).*\n)*?)^END \1} $lef] {
    if {[regexp {TYPE\s+CUT} $body] && [regexp -line {^\s*RESISTANCE\s+([0-9.eE+-]+)} $body -> ohms]} {
        [$tech findLayer $layer] setResistance $ohms
        puts "cut $layer $ohms"
        incr cuts
    }
}
if {$cuts == 0} {
    puts stderr "fit_rc: no cut resistance found in $tech_lef"
    exit 1
}

# extraction, one segment a shape
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules -max_res 0 -no_merge_via_res

# segments
set out [open $::env(FIT_SEGMENTS) w]
puts $out "net,type,layer,kind,long_um,short_um,cuts,res_ohm,cap_ff"
set dbu [$block getDbUnitsPerMicron]
set nets 0
foreach net [$block getNets] {
    set type [$net getSigType]
    if {$type ne "SIGNAL" && $type ne "CLOCK"} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    incr nets
    set seen {}
    foreach rseg [$net getRSegs] {
        set id [$rseg getShapeId]
        if {[dict exists $seen $id]} {
            puts stderr "fit_rc: shape $id of [$net getName] has more than one segment"
            exit 1
        }
        dict set seen $id 1
        set shape [$wire getShape $id]
        set resistance [$rseg getResistance 0]
        set capacitance [$rseg getCapacitance 0 1.0]
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set layer ""
            set count 0
            foreach box [$via getBoxes] {
                set box_layer [$box getTechLayer]
                if {$box_layer ne "NULL" && [$box_layer getType] eq "CUT"} {
                    set layer [$box_layer getName]
                    incr count
                }
            }
            puts $out "[$net getName],[string tolower $type],$layer,via,0,0,$count,$resistance,$capacitance"
        } else {
            set dx [$shape getDX]
            set dy [$shape getDY]
            set long [expr {double(max($dx, $dy)) / $dbu}]
            set short [expr {double(min($dx, $dy)) / $dbu}]
            puts $out "[$net getName],[string tolower $type],[[$shape getTechLayer] getName],wire,$long,$short,0,$resistance,$capacitance"
        }
    }
}
close $out
if {$nets == 0} {
    puts stderr "fit_rc: no routed net in $::env(FIT_DB)"
    exit 1
}
puts "fit_rc: $nets nets written to $::env(FIT_SEGMENTS)"

# lengths by layer of a fresh global route and of the detailed routes, for a fit to the global routes
if {![info exists ::env(FIT_LENGTHS)] || $::env(FIT_LENGTHS) eq ""} {
    exit 0
}
foreach name {MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
    if {![info exists ::env($name)]} {
        puts stderr "fit_rc: $name is not set, and the global route needs it"
        exit 1
    }
}
set here [file dirname [file normalize [info script]]]
source [file join $here .. .. flow tcl fastroute.tcl]
source [file join $here .. .. flow tcl global_route_layers.tcl]
global_route

set out [open $::env(FIT_LENGTHS) w]
puts $out "net,type,layer,global_um,detailed_um"
set layers [$tech getLayerCount]
foreach net [$block getNets] {
    set type [$net getSigType]
    if {($type ne "SIGNAL" && $type ne "CLOCK") || [$net getWire] eq "NULL"} {
        continue
    }
    set global [grt::route_layer_lengths $net]
    set detailed [drt::route_layer_lengths [$net getWire]]
    for {set level 0} {$level < $layers} {incr level} {
        set layer [$tech findLayer $level]
        if {[$layer getRoutingLevel] == 0 || [lindex $global $level] + [lindex $detailed $level] == 0} {
            continue
        }
        puts $out [format "%s,%s,%s,%.3f,%.3f" [$net getName] [string tolower $type] [$layer getName] \
            [expr {double([lindex $global $level]) / $dbu}] [expr {double([lindex $detailed $level]) / $dbu}]]
    }
}
close $out
puts "fit_rc: route lengths written to $::env(FIT_LENGTHS)"
