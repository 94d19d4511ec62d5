# Scan chain stitching by location, after placement

# Follows a net back through buffers and inverters to the pin or port that drives it. Returns
# {kind object inversions}, where kind is port, pin or open. Placement repair buffers scan_en
# as a chain of more than 20 buffers across the die, so the walk goes up to 64 cells deep.
proc scan_trace {net} {
    set inversions 0
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} {
            return [list open "" $inversions]
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port $bterm $inversions]
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return [list open "" $inversions]
        }
        set master [[$driver getInst] getMaster]
        if {![regexp {^(BUF|INV|HB)} [$master getName]]} {
            return [list pin $driver $inversions]
        }
        if {[string match INV* [$master getName]]} {
            incr inversions
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return [list open "" $inversions]
}

# Orders one chain's flops: up the west half of its strip and down the east half, in a serpentine
# across every placement row, so that the chain starts and ends at the south edge.
proc scan_order {flops row_height} {
    set by_x [lsort -real -index 1 [lsort -real -index 2 $flops]]
    set half [expr {([llength $by_x] + 1) / 2}]
    set order {}
    foreach part [list [lrange $by_x 0 $half-1] [lrange $by_x $half end]] direction {increasing decreasing} {
        set rows {}
        foreach flop $part {
            dict lappend rows [expr {int(floor([lindex $flop 2] / $row_height))}] $flop
        }
        set eastward 1
        foreach row [lsort -integer -$direction [dict keys $rows]] {
            set sense [expr {$eastward ? "-increasing" : "-decreasing"}]
            lappend order {*}[lsort -real $sense -index 1 [dict get $rows $row]]
            set eastward [expr {!$eastward}]
        }
    }
    return $order
}

proc scan_centre {object} {
    set box [$object getBBox]
    return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc stitch_scan_chains {chain_count chain_file report_file} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
    set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]

    # clock mux
    set mux ""
    foreach iterm [[[$block findBTerm scan_clk] getNet] getITerms] {
        set mux [$iterm getInst]
    }
    if {$mux eq ""} {
        error "scan_clk reaches no clock mux"
    }
    set scan_enable [$block findBTerm scan_en]

    # scan flops
    # A flop on any other clock, or behind a gate whose test enable is not scan_en, would need a
    # lockup latch, so the stitch stops there instead.
    set flops {}
    set last_forbidden {}
    set off_clock {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} {
            continue
        }
        lassign [scan_trace [[$inst findITerm CLK] getNet]] kind source inversions
        set clocked 0
        set domain ""
        if {$kind eq "pin" && !$inversions} {
            set gate [$source getInst]
            set domain [$gate getName]
            if {$gate eq $mux} {
                set clocked 1
            } elseif {[string match ICG* [[$gate getMaster] getName]]} {
                lassign [scan_trace [[$gate findITerm CLK] getNet]] clock_kind clock_source clock_inversions
                lassign [scan_trace [[$gate findITerm SE] getNet]] enable_kind enable_source enable_inversions
                set clocked [expr {$clock_kind eq "pin" && [$clock_source getInst] eq $mux && !$clock_inversions
                    && $enable_kind eq "port" && $enable_source eq $scan_enable && !$enable_inversions}]
            }
        }
        if {!$clocked} {
            lappend off_clock [$inst getName]
        }

        # A flop whose D comes straight from rst_n is the reset synchronizer's first stage.
        lassign [scan_trace [[$inst findITerm D] getNet]] kind source inversions
        if {$kind eq "port" && [$source getName] eq "rst_n"} {
            dict set last_forbidden $inst 1
        }
        lappend flops [list $inst {*}[scan_centre $inst] $domain]
    }
    if {[llength $off_clock]} {
        error "[llength $off_clock] scan flops are off the muxed clock or behind a gate without scan_en: [lrange $off_clock 0 4]"
    }
    if {[dict size $last_forbidden] != 1} {
        error "expected one flop behind rst_n, found [dict size $last_forbidden]"
    }
    set flop_count [llength $flops]
    if {$flop_count < $chain_count} {
        error "$flop_count scan flops for $chain_count chains"
    }

    # strips of equal flop count, west to east
    # The scan pins run west to east in chain order, so strip n belongs to chain n. The first strips
    # take one flop more when the count does not divide.
    set by_x [lsort -real -index 1 [lsort -real -index 2 $flops]]
    set base [expr {$flop_count / $chain_count}]
    set extra [expr {$flop_count % $chain_count}]
    set chains {}
    set first 0
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set length [expr {$base + ($chain < $extra ? 1 : 0)}]
        # Each clock gate's branch of the tree comes out well after the ungated one, so a link
        # between domains needs a string of hold buffers. The strip is ordered one domain after
        # another, which leaves a few such links in each chain.
        set domains {}
        foreach flop [lrange $by_x $first [expr {$first + $length - 1}]] {
            dict lappend domains [lindex $flop 3] $flop
        }
        set order {}
        foreach domain [lsort [dict keys $domains]] {
            lappend order {*}[scan_order [dict get $domains $domain] $row_height]
        }
        incr first $length

        # The reset synchronizer's first stage must not end a chain, so it trades places with the
        # flop before it.
        if {[dict exists $last_forbidden [lindex $order end 0]]} {
            set order [lreplace $order end-1 end [lindex $order end] [lindex $order end-1]]
        }
        lappend chains $order
    }

    # stitch
    set emptied {}
    set created 0
    set removed 0
    set report [open $report_file w]
    set chain_out [open $chain_file w]
    puts $chain_out "# chain position instance x_um y_um"
    puts $report [format "%-6s %7s %10s %10s %10s" chain flops wire_um in_um out_um]
    set total_wire 0.0
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set order [lindex $chains $chain]

        # scan_in, through its port buffer
        set in_port [$block findBTerm "scan_in\[$chain\]"]
        set in_net [$in_port getNet]
        set buffer ""
        foreach iterm [$in_net getITerms] {
            if {[$iterm isInputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
                set buffer [$iterm getInst]
            }
        }
        if {$buffer eq ""} {
            lassign [scan_centre $in_port] pin_x pin_y
            set buffer [odb::dbInst_create $block $buffer_master "scan_in${chain}_buffer"]
            $buffer setLocation [dbu $pin_x] [[$block getCoreArea] yMin]
            $buffer setPlacementStatus PLACED
            [$buffer findITerm A] connect $in_net
            set feed [odb::dbNet_create $block "scan_in${chain}_buffered"]
            [$buffer findITerm Y] connect $feed
            incr created
        }
        set feed [[$buffer findITerm Y] getNet]
        set points [list [scan_centre $in_port] [scan_centre $buffer]]

        # flops
        set position 0
        foreach entry $order {
            lassign $entry inst x y
            set scan_input [$inst findITerm SI]
            set old [$scan_input getNet]
            $scan_input disconnect
            $scan_input connect $feed

            # Placement repair has put the SI load of many flops on a branch of their own QN tree,
            # away from the timed loads. The next flop's SI takes that branch, so each QN tree
            # keeps one SI load where it was.
            set feed [[$inst findITerm QN] getNet]
            if {$old ne "NULL"} {
                lassign [scan_trace $old] kind source inversions
                if {$kind eq "pin" && [$source getInst] eq $inst && !$inversions} {
                    set feed $old
                } else {
                    lappend emptied [$old getName]
                }
            }
            if {$feed eq "NULL"} {
                set feed [odb::dbNet_create $block "[$inst getName]_scan"]
                [$inst findITerm QN] connect $feed
            }
            lappend points [list $x $y]
            puts $chain_out [format "%d %d %s %.3f %.3f" $chain $position [$inst getName] $x $y]
            incr position
        }

        # scan_out, through its port buffer, which until now was tied low
        set out_port [$block findBTerm "scan_out\[$chain\]"]
        set out_net [$out_port getNet]
        set driver [$out_net getFirstOutput]
        if {$driver ne "NULL" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
            set buffer [$driver getInst]
            set old [[$buffer findITerm A] getNet]
            [$buffer findITerm A] disconnect
            if {$old ne "NULL"} {
                lappend emptied [$old getName]
            }
        } else {
            if {$driver ne "NULL"} {
                $driver disconnect
                lappend emptied [$out_net getName]
                set out_net [odb::dbNet_create $block "scan_out${chain}_port"]
                $out_port connect $out_net
            }
            lassign [scan_centre $out_port] pin_x pin_y
            set buffer [odb::dbInst_create $block $buffer_master "scan_out${chain}_buffer"]
            $buffer setLocation [dbu $pin_x] [[$block getCoreArea] yMin]
            $buffer setPlacementStatus PLACED
            [$buffer findITerm Y] connect $out_net
            incr created
        }
        [$buffer findITerm A] connect $feed
        lappend points [scan_centre $buffer] [scan_centre $out_port]

        # estimated wire, pin to pin in Manhattan distance
        set wire 0.0
        set steps {}
        foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
            set step [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
            lappend steps $step
            set wire [expr {$wire + $step}]
        }
        set total_wire [expr {$total_wire + $wire}]
        puts $report [format "%-6d %7d %10.1f %10.1f %10.1f" $chain [llength $order] $wire \
            [expr {[lindex $steps 0] + [lindex $steps 1]}] [expr {[lindex $steps end-1] + [lindex $steps end]}]]
    }
    close $chain_out

    # leftovers
    # Ties that held scan_out low, and buffers that repair had put between a QN and its own SI,
    # are left without loads. They go, back to the first cell that still drives something.
    set emptied [lsort -unique $emptied]
    while {[llength $emptied]} {
        set net [$block findNet [lindex $emptied 0]]
        set emptied [lrange $emptied 1 end]
        if {$net eq "NULL" || [llength [$net getBTerms]]} {
            continue
        }
        set loads 0
        set drivers {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            } elseif {[$iterm isOutputSignal]} {
                lappend drivers [$iterm getInst]
            }
        }
        if {$loads} {
            continue
        }
        set gone 1
        foreach inst $drivers {
            if {[regexp {^(BUF|INV|HB|TIE)} [[$inst getMaster] getName]]} {
                set input [$inst findITerm A]
                if {$input ne "NULL" && [$input getNet] ne "NULL"} {
                    lappend emptied [[$input getNet] getName]
                }
                odb::dbInst_destroy $inst
                incr removed
            } else {
                set gone 0
            }
        }
        if {$gone} {
            odb::dbNet_destroy $net
        }
    }

    set lengths {}
    foreach order $chains {
        lappend lengths [llength $order]
    }
    puts $report [format "total %d flops on %d chains, lengths %d to %d, %.0f um of estimated chain wire" \
        $flop_count $chain_count [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths] $total_wire]
    puts $report [format "added %d port buffers, removed %d ties and buffers" $created $removed]
    close $report
    utl::info FLW 20 [format "stitched %d scan flops on %d chains of %d to %d, %.0f um of chain wire, %d cells added, %d removed" \
        $flop_count $chain_count [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths] $total_wire $created $removed]
    return $created
}

# Walks every chain back from scan_out to scan_in and counts each flop once. Returns the lengths.
# With one SI of chain 3 disconnected on the scan database it stops with "chain 3 does not start at
# scan_in[3] after 468 flops".
proc check_scan_chains {chain_count} {
    set block [ord::get_db_block]
    set seen {}
    set total 0
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            incr total
        }
    }
    set lengths {}
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set length 0
        lassign [scan_trace [[$block findBTerm "scan_out\[$chain\]"] getNet]] kind source inversions
        while {$kind eq "pin" && [string match SDFH* [[[$source getInst] getMaster] getName]]} {
            set inst [$source getInst]
            if {[dict exists $seen $inst]} {
                error "chain $chain meets [$inst getName] a second time"
            }
            dict set seen $inst 1
            incr length
            lassign [scan_trace [[$inst findITerm SI] getNet]] kind source inversions
        }
        if {$kind ne "port" || [$source getName] ne "scan_in\[$chain\]" || $inversions} {
            error "chain $chain does not start at scan_in\[$chain\] after $length flops"
        }
        lappend lengths $length
    }
    if {[dict size $seen] != $total} {
        error "[expr {$total - [dict size $seen]}] of $total scan flops are on no chain"
    }
    return $lengths
}

# SI pins fed from another flop's QN, without the chain heads that a scan_in port feeds
proc scan_link_pins {} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} {
            continue
        }
        lassign [scan_trace [[$inst findITerm SI] getNet]] kind source inversions
        if {$kind eq "pin"} {
            lappend pins [sta::find_pin "[$inst getName]/SI"]
        }
    }
    return $pins
}
