# check_level.sh fails on any warning or error printed after the marker below
set kit $::env(KIT_DIR)
define_corners slow fast
foreach corner {slow fast} {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $lib
    }
}
read_db $::env(RESULTS_DIR)/3_place.odb
source $kit/setRC.tcl
puts "== checks $::env(SIGNOFF_MODE)"

read_sdc $::env(SCH_SDC)
estimate_parasitics -placement

# check_setup lists what only a set_max_delay bounds (the asynchronous resets and what they
# reach) as unconstrained; such names are exempt by pattern, every other name is printed
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay \
    -multiple_clock -loops -generated_clocks
set findings [sta::redirect_string_end]
set exempt [expr {[info exists ::env(MAX_DELAY_ONLY)] ? $::env(MAX_DELAY_ONLY) : {}}]
set heading ""
set listed 1
foreach line [split "$findings\nend" "\n"] {
    if {[string trim $line] eq ""} continue
    if {![string match " *" $line]} {
        if {!$listed} {
            puts $heading
        }
        set heading $line
        set listed 0
        continue
    }
    set listed 1
    set name [string trim $line]
    set excused 0
    foreach pattern $exempt {
        if {[string match $pattern $name]} {
            set excused 1
        }
    }
    if {!$excused} {
        puts "Warning: $heading $name"
    }
}

if {$::env(SIGNOFF_MODE) eq ""} {
    # an illegal cell or macro stops the session with an error
    set violations [check_placement -verbose]
    if {$violations ne "" && $violations != 0} {
        utl::warn FLW 930 "$violations placement violations"
    }
    foreach net {VDD VSS} {
        check_power_grid -net $net -error_file $::env(REPORTS_DIR)/3_pdn_$net.rpt
    }

    # check_placement leaves macros to themselves, and check_power_grid sees only pins that are
    # already on a supply net, so macros and supply pins are checked here
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                utl::warn FLW 931 "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
            }
        }
    }
    foreach inst $macros {
        set box [$inst getBBox]
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            utl::warn FLW 932 "macro [$inst getName] leaves the core"
        }
        if {[$inst getPlacementStatus] ni {LOCKED FIRM COVER}} {
            utl::warn FLW 933 "macro [$inst getName] is not fixed"
        }
        foreach other $macros {
            if {[$other getName] <= [$inst getName]} continue
            set ob [$other getBBox]
            if {[$box xMin] < [$ob xMax] && [$ob xMin] < [$box xMax] && [$box yMin] < [$ob yMax] && [$ob yMin] < [$box yMax]} {
                utl::warn FLW 934 "macros [$inst getName] and [$other getName] overlap"
            }
        }
    }
}
puts "== done"
