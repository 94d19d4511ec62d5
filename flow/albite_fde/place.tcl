# albite_fde placement rules, applied after global placement

set block [ord::get_db_block]

# The register that drives a net, through at most four buffers or inverters (a DFFHQN register
# reaches the macro through the inverter on its QN, and placement adds buffers). Returns the
# register and those gates.
proc register_chain {net} {
    set chain {}
    for {set depth 0} {$depth < 5} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return {}
        }
        set inst [$driver getInst]
        lappend chain $inst
        if {[[$inst getMaster] isSequential]} {
            return $chain
        }
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                lappend inputs $iterm
            }
        }
        if {[llength $inputs] != 1} {
            return {}
        }
        set net [[lindex $inputs 0] getNet]
    }
    return {}
}

# SRAM input registers
# Every wrapper's input registers (address, enables, write data) are moved into a 6-um band
# just west of the inner column, level with the macro pin that each one drives, and detailed
# placement legalizes them there. For the outer column that is about 25 um of wire to the macro,
# which helps the SRAM's input hold, and it keeps the grant nets from sched as short as the
# floorplan allows. The placer already puts most of them near the band; the move makes it a rule.
set band_right ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp {^cap0[./]} [$inst getName]]} {
        set band_right [expr {[um [[$inst getBBox] xMin]] - 2.0}]
    }
}
set band_left [expr {$band_right - 6.0}]
set moved 0
set distance 0.0
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock] || [regexp {^ref_ram[./]} [$macro getName]]} {
        continue
    }
    set bottom [um [[$macro getBBox] yMin]]
    set top [um [[$macro getBBox] yMax]]
    foreach iterm [$macro getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "clk"} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        set chain [register_chain $net]
        if {![llength $chain]} {
            continue
        }
        lassign [$iterm getAvgXY] found pin_x pin_y
        set y [expr {min(max([um $pin_y], $bottom), $top - 0.27)}]
        foreach inst $chain {
            lassign [$inst getLocation] old_x old_y
            set x [expr {min(max([um $old_x], $band_left), $band_right - [um [[$inst getMaster] getWidth]])}]
            $inst setLocation [dbu $x] [dbu $y]
        }
        set distance [expr {$distance + abs($x - [um $old_x]) + abs($y - [um $old_y])}]
        incr moved
    }
}
utl::info FLW 3 [format "moved %d SRAM input registers into the band, %.1f um on average" $moved [expr {$moved ? $distance / $moved : 0}]]
