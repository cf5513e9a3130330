# the fences serve global placement only
set block [ord::get_db_block]
foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}
utl::info FLW 965 "placement fences removed"

source [file join [file dirname [info script]] scan_stitch.tcl]
