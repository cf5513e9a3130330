# the heap's level-6 and level-7 macros launched the partition's worst paths (5.5 ns from clock
# to output at the slow corner, run 11), and the tree builder delays their clock pins by about
# 1 ns of delay buffers to match the registers, so those pins are moved back to the tree net
# ahead of the delay buffers; their inputs lose that time (level 6's A_MEN kept 0.39 ns in
# run 12)
set block [ord::get_db_block]
set moved_pins 0
foreach inst [$block getInsts] {
    if {[lsearch -exact $::env(EARLY_CLOCK_MACROS) [[$inst getMaster] getName]] < 0} {
        continue
    }
    set clock_pin [$inst findITerm A_CLK]
    set net [$clock_pin getNet]
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "" || ![string match *delaybuf_* [[$driver getInst] getName]]} {
            break
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    if {$net ne [$clock_pin getNet]} {
        $clock_pin disconnect
        $clock_pin connect $net
        incr moved_pins
    }
}

# delay buffers left without a load go
set removed 0
set found 1
while {$found} {
    set found 0
    foreach inst [$block getInsts] {
        if {![string match *delaybuf_* [$inst getName]]} {
            continue
        }
        set output [$inst findITerm X]
        set net [$output getNet]
        if {$net ne "NULL" && [llength [$net getITerms]] > 1} {
            continue
        }
        odb::dbInst_destroy $inst
        if {$net ne "NULL" && [llength [$net getITerms]] == 0} {
            odb::dbNet_destroy $net
        }
        incr removed
        set found 1
    }
}
if {$moved_pins == 0} {
    utl::error FLW 931 "no clock pin of $::env(EARLY_CLOCK_MACROS) found behind delay buffers"
}
utl::info FLW 932 "$moved_pins macro clock pins ahead of the delay buffers, $removed delay buffers removed"
