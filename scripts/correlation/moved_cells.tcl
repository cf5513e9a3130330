# cells that moved between two databases of one level by more than MOVED_MIN um (default 20),
# the farthest first: MOVED_FROM and MOVED_TO name the databases, MOVED_COUNT the lines listed
foreach name {MOVED_FROM MOVED_TO} {
    if {![info exists ::env($name)] || ![file readable $::env($name)]} {
        puts stderr "moved_cells: $name does not name a readable database"
        exit 1
    }
}
set min_um 20.0
set count 40
if {[info exists ::env(MOVED_MIN)]} {
    set min_um $::env(MOVED_MIN)
}
if {[info exists ::env(MOVED_COUNT)]} {
    set count $::env(MOVED_COUNT)
}
if {![string is double -strict $min_um] || $min_um < 0} {
    puts stderr "moved_cells: MOVED_MIN is not a distance in um: $min_um"
    exit 1
}
if {![string is integer -strict $count] || $count < 1} {
    puts stderr "moved_cells: MOVED_COUNT is not a positive count: $count"
    exit 1
}

set before [odb::dbDatabase_create]
odb::read_db $before $::env(MOVED_FROM)
set dbu [[$before getTech] getDbUnitsPerMicron]
set origin [dict create]
foreach inst [[[$before getChip] getBlock] getInsts] {
    dict set origin [$inst getName] [$inst getLocation]
}
read_db $::env(MOVED_TO)

set moves {}
set added 0
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $origin $name]} {
        incr added
        continue
    }
    lassign [dict get $origin $name] x0 y0
    lassign [$inst getLocation] x1 y1
    set distance [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
    if {$distance > $min_um} {
        lappend moves [list $distance $name [[$inst getMaster] getName] \
            [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] \
            [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]]
    }
}
set moves [lsort -real -decreasing -index 0 $moves]
set by_master [dict create]
foreach move $moves {
    dict incr by_master [lindex $move 2]
}
puts [format "moved_cells: %d cells moved more than %.1f um, %d cells are new" [llength $moves] $min_um $added]
dict for {master moved} $by_master {
    puts [format "moved_cells: %-24s %d" $master $moved]
}
puts "distance_um  instance  master  from_x from_y  to_x to_y"
foreach move [lrange $moves 0 [expr {$count - 1}]] {
    puts [format "%9.1f  %s  %s  %.1f %.1f  %.1f %.1f" {*}$move]
}
