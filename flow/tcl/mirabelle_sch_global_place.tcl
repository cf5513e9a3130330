# placement stops at 10% overflow by default, and in run 12 all of it sat in the strip under the
# flow table, at 96% where the target is 60%; legalisation after the tree then failed there and
# global routing did not converge, while at 5% overflow the strip placed at 62%; the placement
# without pins keeps the default
set ::env(GLOBAL_PLACEMENT_ARGS) "-overflow 0.05"

source [file join [file dirname [info script]] mirabelle_sch_regions.tcl]
