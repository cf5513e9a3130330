# each partition's clock pin is set by the partition's own insertion, so that the registers of
# both levels share one middle arrival; the stock builder balances the pins on its macro tree
# without that insertion (run 17: clk_core insertion 3.48 to 5.52 ns over both levels in flat
# timing; run 18: pins at 3.03 to 3.30 ns, partition middles 0.11 to 0.37 ns before the top's)
set ::clock_tree_built 1
read_sdc $::env(SCH_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

source [file join [file dirname [info script]] clock_pin_procs.tcl]
lassign [::port_insertion] port_low port_high port_middle

set block [ord::get_db_block]

# on the trunk the east partitions' pins are the latest, and the top's registers are brought to
# them by a delay chain at the root of the register tree
set register_root [$block findInst trunk_register_root]
if {$register_root ne "NULL"} {
    set latest 0.0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "sch_port"} {
            set latest [expr {max($latest, [::pin_arrival [$inst getName] clk_core])}]
        }
    }
    lassign [$register_root getLocation] x y
    set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    set before [::top_register_middle]
    set count 0
    while {[::top_register_middle] - $port_middle < $latest - 0.05 && $count < 40} {
        insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [sta::find_pin trunk_register_root/A] \
            -location $location -buffer_name trunk_register_delay -net_name trunk_register_delay_net
        incr count
    }
    utl::info FLW 959 [format "top registers middle from %.3f ns to %.3f ns by %d buffers, latest partition pin at %.3f ns" \
        $before [::top_register_middle] $count $latest]
}

set top_middle [::top_register_middle]
set target [expr {$top_middle - $port_middle}]
utl::info FLW 954 [format "top registers middle %.3f ns, partition middle %.3f ns from its pin: pins wanted at %.3f ns" \
    $top_middle $port_middle $target]

# a late pin hangs on a buffer beside the highest tree driver that still leaves the pin at or
# after the target; the buffer and its wire to the partition take about 0.3 ns
set buffer_master [[ord::get_db] findMaster sg13g2_buf_8]
set moved 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sch_port"} {
        continue
    }
    set pin [$inst findITerm clk_core]
    set before [::pin_arrival [$inst getName] clk_core]

    # a pin that the builder left early is delayed by buffers beside it
    if {$target - $before > 0.1} {
        lassign [$pin getAvgXY] found x y
        set count 0
        while {[::pin_arrival [$inst getName] clk_core] < $target - 0.06 && $count < 8} {
            insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [sta::find_pin [$inst getName]/clk_core] \
                -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
                -buffer_name [string map {/ _ [ _ ] _} [$inst getName]]_clock_delay -net_name clock_delay_net
            incr count
        }
        incr moved
        utl::info FLW 958 [format "%s clk_core from %.3f ns to %.3f ns by %d buffers" \
            [$inst getName] $before [::pin_arrival [$inst getName] clk_core] $count]
        continue
    }
    if {$before - $target < 0.15} {
        continue
    }
    set chosen ""
    foreach step [::tree_path $pin] {
        lassign $step net arrival driver
        if {$driver eq "" || $arrival + 0.3 < $target} {
            break
        }
        set chosen $step
    }
    if {$chosen eq ""} {
        continue
    }
    lassign $chosen net arrival driver
    set upstream [[$driver findITerm A] getNet]
    set name [string map {/ _ [ _ ] _} [$inst getName]]_clock
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $upstream
    [$buffer findITerm X] connect $output
    $pin disconnect
    $pin connect $output
    lassign [$driver getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr moved
    utl::info FLW 955 [format "%s clk_core from %.3f ns to the input net of %s (%.3f ns)" \
        [$inst getName] $before [$driver getName] $arrival]
}

detailed_placement
estimate_parasitics -placement
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sch_port"} {
        set arrival [::pin_arrival [$inst getName] clk_core]
        utl::info FLW 956 [format "%s clk_core at %.3f ns, partition middle at %.3f ns against the top's %.3f ns" \
            [$inst getName] $arrival [expr {$arrival + $port_middle}] [::top_register_middle]]
    }
}
utl::info FLW 957 "$moved partition clock pins moved"
