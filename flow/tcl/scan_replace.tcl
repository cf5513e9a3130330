# scan flops go in before the power grid, because scan_replace fails on this kit once the grid exists
set_dft_config -clock_mixing no_mix
scan_replace

set scan_flops 0
set plain_flops 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential]} continue
    if {[string match sg13g2_sdf* [$master getName]]} {
        incr scan_flops
    } elseif {[string match sg13g2_df* [$master getName]]} {
        incr plain_flops
    }
}
utl::info FLW 900 "scan_replace: $scan_flops scan flops, $plain_flops plain flops left"
