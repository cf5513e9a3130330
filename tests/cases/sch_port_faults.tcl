# a placed partition with one fault, for the checks to refuse: FAULT is macro_overlap or open_supply
read_db $::env(SOURCE_DB)
set block [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set first [lindex [lsort [lmap inst $macros {$inst getName}]] 0]
set second [lindex [lsort [lmap inst $macros {$inst getName}]] 1]

if {$::env(FAULT) eq "macro_overlap"} {
    set moved [$block findInst $second]
    lassign [[$block findInst $first] getLocation] x y
    $moved setPlacementStatus PLACED
    $moved setLocation [expr {$x + 200 * [$block getDbUnitsPerMicron]}] $y
    $moved setPlacementStatus LOCKED
} elseif {$::env(FAULT) eq "open_supply"} {
    foreach iterm [[$block findInst $first] getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "POWER"} {
            $iterm disconnect
            break
        }
    }
} else {
    error "unknown fault $::env(FAULT)"
}
file mkdir [file dirname $::env(FAULTY_DB)]
write_db $::env(FAULTY_DB)
