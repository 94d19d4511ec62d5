# albite_fde pin placement

set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]

proc bits {name width} {
    set names {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend names "$name\[$bit\]"
    }
    return $names
}

# Tracks: M4 (west edge) at 0.012 + n * 0.048 um in y, M5 (south edge) at 0.012 + n * 0.048 um in x.
proc on_track {value} {
    return [expr {0.012 + round(($value - 0.012) / 0.048) * 0.048}]
}

# streams
# Both streams share the west edge in the receive spine's order, bit 0 at the north end:
# ingress first, then egress. The pins are spread evenly over the core's height.
set west [concat \
    [bits s_axis_tdata 64] s_axis_tvalid s_axis_tlast [bits s_axis_tuser 2] \
    [bits m_axis_tdata 64] m_axis_tvalid m_axis_tlast [bits m_axis_tuser 2]]
set top [expr {[um [$core yMax]] - 1.0}]
set bottom [expr {[um [$core yMin]] + 1.0}]
set pitch [expr {($top - $bottom) / ([llength $west] - 1)}]
set index 0
foreach pin $west {
    set y [on_track [expr {$top - $index * $pitch}]]
    place_pin -pin_name $pin -layer M4 -location [list [um [$die xMin]] $y] -pin_size {0.192 0.024} -force_to_die_boundary
    incr index
}

# clock, reset and scan
# clk and scan_clk meet at the centre of the south edge, beside the clock mux, with rst_n,
# scan_mode and scan_en next to them. Each chain's scan_in and scan_out sit side by side,
# chains 0 to 7 west of the centre and 8 to 15 east of it, all west of the SRAM strip.
set centre [expr {([um [$die xMin]] + [um [$die xMax]]) / 2.0}]
set south [um [$die yMin]]
set middle {rst_n scan_mode clk scan_clk scan_en}
set index 0
foreach pin $middle {
    set x [on_track [expr {$centre + ($index - 2.5) * 1.0}]]
    place_pin -pin_name $pin -layer M5 -location [list $x $south] -pin_size {0.024 0.192} -force_to_die_boundary
    incr index
}

set strip_left [um [[[macro_of cap0] getBBox] xMin]]
set sides [list \
    [list 0 [expr {[um [$core xMin]] + 2.0}] [expr {$centre - 5.0}]] \
    [list 8 [expr {$centre + 5.0}] [expr {$strip_left - 2.0}]]]
foreach side $sides {
    lassign $side first west_end east_end
    set pitch [expr {($east_end - $west_end) / 15.0}]
    for {set chain $first} {$chain < $first + 8} {incr chain} {
        set slot [expr {2 * ($chain - $first)}]
        foreach pin [list "scan_in\[$chain\]" "scan_out\[$chain\]"] {
            set x [on_track [expr {$west_end + $slot * $pitch}]]
            place_pin -pin_name $pin -layer M5 -location [list $x $south] -pin_size {0.024 0.192} -force_to_die_boundary
            incr slot
        }
    }
}
