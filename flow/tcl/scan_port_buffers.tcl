# scan ports that the chains joined straight to a flop get the buffer that other ports have
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
foreach bterm [$block getBTerms] {
    if {![string match scan_in* [$bterm getName]] && ![string match scan_out* [$bterm getName]]} {
        continue
    }
    set net [$bterm getNet]
    set loads {}
    set direct 0
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {![regexp {^sg13g2_(buf|dlygate|antenna)} [$master getName]]} {
            set direct 1
        }
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {!$direct} {
        continue
    }

    set name [string map {[ _ ] {}} [$bterm getName]]
    set buffer [odb::dbInst_create $block $buffer_master ${name}_buffer]
    set inner [odb::dbNet_create $block ${name}_buffered]
    if {[$bterm getIoType] eq "INPUT"} {
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $inner
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $inner
    } else {
        $bterm disconnect
        $bterm connect $inner
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $inner
    }
    set box [$bterm getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    utl::info FLW 911 "buffer [$buffer getName] at port [$bterm getName]"
}
