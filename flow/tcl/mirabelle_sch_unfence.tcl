# the fences serve global placement only
set block [ord::get_db_block]
foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}
utl::info FLW 965 "placement fences removed"

# second timing-driven placement; incremental placement puts every unplaced cell at the core's
# centre, and with no initial placement it starts from there
if {$::env(TOP_SECOND_PLACEMENT)} {
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] eq "CORE" && ![$inst isFixed]} {
            $inst setPlacementStatus UNPLACED
        }
    }
    global_placement -incremental -skip_initial_place -timing_driven -density [place_density_with_lb_addon] \
        -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
        -min_phi_coef $::env(MIN_PLACE_STEP_COEF) -max_phi_coef $::env(MAX_PLACE_STEP_COEF) -overflow 0.05
    estimate_parasitics -placement
}

source [file join [file dirname [info script]] scan_stitch.tcl]
source [file join [file dirname [info script]] scan_hop_buffers.tcl]
