# Scan chain ends on the built clock tree
#
# The first and the last flop of each chain are port registers (scan_in drives the first one's SI,
# the last one's QN drives scan_out), and a port register's clock must arrive within 5% of the
# period of the mean arrival at all registers ('clocks' in the sign-off timing checks). Stitching
# by location cannot know the tree, so a chain end on a late or early leaf trades places here with
# a flop of the same chain whose clock is near the mean. Only SI pins and the scan_out buffer's
# input are reconnected: the flops stay where they are and every chain keeps its length.
#
# Sourced by the clock tree stage once the SDC has been read again with propagated clocks and
# before timing repair, so that hold repair sees the new links.
#   scan_end_limit_ps   ends further than this from the mean are moved
#   scan_end_target_ps  a replacement lies this close to the mean

proc scan_end_arrival {inst} {
    return [expr {[get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise]}]
}

# The flop whose QN drives a net, through buffers and inverters ("" at a port or another cell)
proc scan_end_source {net} {
    lassign [scan_trace $net] kind source inversions
    if {$kind ne "pin"} {
        return ""
    }
    set inst [$source getInst]
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        return ""
    }
    return $inst
}

# {scan_out driver pin, flops from head to tail} of one chain, walked back from scan_out
proc scan_end_chain {chain} {
    set block [ord::get_db_block]
    set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    lassign [scan_trace $out_net] kind last_pin inversions
    if {$kind ne "pin"} {
        error "scan_out\[$chain\] is not driven by a flop"
    }
    set flops {}
    set flop [$last_pin getInst]
    while {$flop ne ""} {
        set flops [linsert $flops 0 $flop]
        set flop [scan_end_source [[$flop findITerm SI] getNet]]
    }
    return $flops
}

proc scan_end_distance {first second} {
    lassign [$first getLocation] x1 y1
    lassign [$second getLocation] x2 y2
    return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

# The mean clock arrival at every register of the design (macros left out), at the slow corner
proc scan_end_mean {} {
    set total 0.0
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} {
            continue
        }
        set total [expr {$total + [scan_end_arrival $inst]}]
        incr count
    }
    if {!$count} {
        error "no register to take the mean clock arrival from"
    }
    return [list [expr {$total / $count}] $count]
}

proc move_scan_chain_ends {chain_count limit target chain_file} {
    set block [ord::get_db_block]
    set ::scan_end_pins {}
    lassign [scan_end_mean] mean count
    utl::info FLW 41 [format "mean clock arrival at %d registers: %.1f ps" $count $mean]

    # The reset synchronizer's first stage (D straight from rst_n) may end no chain.
    set forbidden {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} {
            continue
        }
        lassign [scan_trace [[$inst findITerm D] getNet]] kind source inversions
        if {$kind eq "port" && [$source getName] eq "rst_n"} {
            dict set forbidden $inst 1
        }
    }

    set moved 0
    set worst 0.0
    set freed {}
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set flops [scan_end_chain $chain]
        set length [llength $flops]
        foreach end {head tail} {
            set index [expr {$end eq "head" ? 0 : $length - 1}]
            set flop [lindex $flops $index]
            set offset [expr {[scan_end_arrival $flop] - $mean}]
            if {abs($offset) <= $limit} {
                set worst [expr {max($worst, abs($offset))}]
                continue
            }

            # the nearest flop of the chain, two or more places from the end, close to the mean
            set best ""
            set best_distance 1e12
            for {set candidate 2} {$candidate < $length - 2} {incr candidate} {
                set other [lindex $flops $candidate]
                if {abs([scan_end_arrival $other] - $mean) > $target || [dict exists $forbidden $other]} {
                    continue
                }
                set gap [scan_end_distance $flop $other]
                if {$gap < $best_distance} {
                    set best $other
                    set best_distance $gap
                    set best_index $candidate
                }
            }
            if {$best eq ""} {
                error [format "chain %d %s %s is %+.1f ps from the mean and no flop of the chain is within %.0f ps of it" \
                    $chain $end [$flop getName] $offset $target]
            }

            set previous [lindex $flops [expr {$best_index - 1}]]
            set next [lindex $flops [expr {$best_index + 1}]]
            if {$end eq "head"} {
                # scan_in -> best -> old head -> ... -> previous -> next -> ...
                set in_net [[$flop findITerm SI] getNet]
                set best_in [[$best findITerm SI] getNet]
                set next_in [[$next findITerm SI] getNet]
                foreach {pin net} [list [$best findITerm SI] $in_net [$flop findITerm SI] $next_in [$next findITerm SI] $best_in] {
                    lappend freed [$pin getNet]
                    $pin disconnect
                    $pin connect $net
                }
                lappend ::scan_end_pins "[$best getName]/SI" "[$flop getName]/SI" "[$next getName]/SI"
            } else {
                # ... -> previous -> next -> ... -> old tail -> best -> scan_out
                # The pins that the old tail drives towards scan_out move to best's QN net, and
                # best's old loads (next's SI, through any hold buffers) to the old tail's.
                set tail_net [[$flop findITerm QN] getNet]
                set best_net [[$best findITerm QN] getNet]
                set tail_loads {}
                foreach iterm [$tail_net getITerms] {
                    if {[$iterm isInputSignal]} {
                        lappend tail_loads $iterm
                    }
                }
                # next now takes its scan data from previous's path into best
                set previous_net [[$best findITerm SI] getNet]
                lappend freed [[$next findITerm SI] getNet] $previous_net
                [$next findITerm SI] disconnect
                [$next findITerm SI] connect $previous_net
                # best takes the old tail's QN, and the tail's scan_out loads take best's QN
                [$best findITerm SI] disconnect
                [$best findITerm SI] connect $tail_net
                foreach iterm $tail_loads {
                    if {[$iterm getInst] eq $best} {
                        continue
                    }
                    set inst [$iterm getInst]
                    set master_name [[$inst getMaster] getName]
                    # functional loads of the old tail's QN stay; only the path to scan_out moves
                    if {[string match SDFH* $master_name] || ![scan_end_leads_out $inst $chain]} {
                        continue
                    }
                    lappend freed $tail_net
                    $iterm disconnect
                    $iterm connect $best_net
                }
                lappend ::scan_end_pins "[$next getName]/SI" "[$best getName]/SI"
            }
            set new_offset [expr {[scan_end_arrival $best] - $mean}]
            utl::info FLW 43 [format "chain %d %s: %s (%+.1f ps) gives way to %s (%+.1f ps), %.1f um away" \
                $chain $end [$flop getName] $offset [$best getName] $new_offset [um $best_distance]]
            set worst [expr {max($worst, abs($new_offset))}]
            incr moved
            set flops [scan_end_chain $chain]
            if {[llength $flops] != $length} {
                error "chain $chain has [llength $flops] flops after moving its $end, not $length"
            }
        }
    }

    # Buffers that fed a moved SI pin and now drive nothing are taken out.
    set swept [sweep_freed_buffers $freed]

    # chain file for the scan shift simulation, walked again
    set out [open $chain_file w]
    puts $out "# chain position instance x_um y_um"
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set position 0
        foreach flop [scan_end_chain $chain] {
            lassign [scan_centre $flop] x y
            puts $out [format "%d %d %s %.3f %.3f" $chain $position [$flop getName] $x $y]
            incr position
        }
    }
    close $out
    utl::info FLW 44 [format "%d chain ends moved, %d unloaded buffers removed; every end now within %.1f ps of the mean" \
        $moved $swept $worst]
    return $moved
}

# Whether an instance lies on the path from a flop's QN to scan_out[chain] (buffers only)
proc scan_end_leads_out {inst chain} {
    set block [ord::get_db_block]
    for {set depth 0} {$depth < 16} {incr depth} {
        set master [$inst getMaster]
        if {![regexp {^(BUF|HB)} [$master getName]]} {
            return 0
        }
        set net [[$inst findITerm Y] getNet]
        if {$net eq "NULL"} {
            return 0
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq "scan_out\[$chain\]"} {
                return 1
            }
        }
        set next ""
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                set next [$iterm getInst]
            }
        }
        if {$next eq ""} {
            return 0
        }
        set inst $next
    }
    return 0
}

# Takes out buffers and inverters that fed a moved pin and now drive nothing, walking back from
# each net that lost a load. (The tree's dummy loads drive nothing on purpose and are not reached.)
# Returns the count.
proc sweep_freed_buffers {nets} {
    set block [ord::get_db_block]
    set removed 0
    set gone {}
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[dict exists $gone $net] || [llength [$net getBTerms]]} {
            continue
        }
        set driver ""
        set loaded 0
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] eq "OUTPUT"} {
                set driver [$iterm getInst]
            } else {
                set loaded 1
            }
        }
        if {$loaded || $driver eq "" || ![regexp {^(BUF|HB|INV)} [[$driver getMaster] getName]]} {
            continue
        }
        set input [[$driver findITerm A] getNet]
        utl::info FLW 47 "removed [$driver getName] ([[$driver getMaster] getName]), which fed a moved scan pin"
        odb::dbInst_destroy $driver
        dict set gone $net 1
        odb::dbNet_destroy $net
        incr removed
        if {$input ne "NULL"} {
            lappend nets $input
        }
    }
    return $removed
}

# Hold on the new links
# Hold repair can leave a relinked SI pin short (RSZ-0064), so each such pin gets delay buffers in
# front of it, one at a time, until it has the margin. The buffers are named here, because
# insert_buffer without names crashed in the tree stage (signal 11 in makeNewInstName).
proc mend_scan_end_hold {margin} {
    set count 0
    foreach pin_name [lsort -unique $::scan_end_pins] {
        set added 0
        while {[get_property [get_pins $pin_name] slack_min] < $margin && $added < 8} {
            insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [get_pins $pin_name] \
                -buffer_name scan_end_hold_$count -net_name scan_end_hold_net_$count
            estimate_parasitics -placement
            incr added
            incr count
        }
        utl::info FLW 45 [format "%s: %d buffers added after repair, hold slack %.1f ps" \
            $pin_name $added [get_property [get_pins $pin_name] slack_min]]
    }
}
