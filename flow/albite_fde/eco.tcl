# albite_fde timing ECO settings

# The first sign-off run missed setup by 8 ps on five equalizer multiplier paths and hold by
# about 1 ps on three endpoints (a write-data register and two scan inputs). The flow's
# extraction reads a few ps away from sign-off's, so both repairs aim well past zero.
set ::eco_setup_margin 15
set ::eco_hold_margin 8

# scan chain ends
# The first and last flop of each chain count as port registers, whose clock must arrive within
# 5% of the period of the port registers' mean. A chain end on a late leaf of the tree trades
# places with a flop of the same chain whose clock is near the mean. Only SI pins are
# reconnected, each with whatever hold buffers it already has, so the chain keeps its length.
set block [ord::get_db_block]

proc clock_arrival {inst} {
    return [get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise]
}

proc scan_source {net} {
    for {set depth 0} {$depth < 40} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return ""
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            return $inst
        }
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} {
            return ""
        }
    }
    return ""
}

proc chain_flops {chain} {
    set block [ord::get_db_block]
    set buffer [[[[$block findBTerm "scan_out\[$chain\]"] getNet] getFirstOutput] getInst]
    set flops {}
    set flop [scan_source [[$buffer findITerm A] getNet]]
    while {$flop ne ""} {
        set flops [linsert $flops 0 $flop]
        set flop [scan_source [[$flop findITerm SI] getNet]]
    }
    return [list $buffer $flops]
}

proc distance {first second} {
    lassign [$first getLocation] x1 y1
    lassign [$second getLocation] x2 y2
    return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

# mean arrival at the stream registers
set stream {}
foreach bterm [$block getBTerms] {
    if {![regexp {^(s|m)_axis_} [$bterm getName]]} {
        continue
    }
    set net [$bterm getNet]
    if {[$bterm getIoType] eq "INPUT"} {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            while {![[$inst getMaster] isSequential]} {
                set next [[$inst findITerm Y] getNet]
                set found ""
                foreach load [$next getITerms] {
                    if {[$load isInputSignal]} {
                        set found [$load getInst]
                    }
                }
                if {$found eq ""} {
                    break
                }
                set inst $found
            }
            if {[[$inst getMaster] isSequential]} {
                lappend stream $inst
            }
        }
    } else {
        set flop [scan_source $net]
        if {$flop ne ""} {
            lappend stream $flop
        }
    }
}
set total 0.0
foreach flop $stream {
    set total [expr {$total + [clock_arrival $flop]}]
}
set mean [expr {$total / [llength $stream]}]
utl::info FLW 41 [format "%d stream registers, mean clock arrival %.1f ps" [llength $stream] $mean]

set limit 35.0
for {set chain 0} {$chain < 16} {incr chain} {
    lassign [chain_flops $chain] out_buffer flops
    set length [llength $flops]
    foreach end {head tail} {
        set index [expr {$end eq "head" ? 0 : $length - 1}]
        set flop [lindex $flops $index]
        set offset [expr {[clock_arrival $flop] - $mean}]
        if {abs($offset) <= $limit} {
            continue
        }

        # nearest flop of the chain whose clock is within 5 ps of the mean
        set best ""
        set best_distance 1e12
        for {set candidate 1} {$candidate < $length - 1} {incr candidate} {
            set other [lindex $flops $candidate]
            if {abs($candidate - $index) < 2 || abs([clock_arrival $other] - $mean) > 5.0} {
                continue
            }
            if {$end eq "tail" && [string match *rst_sync_n* [$other getName]]} {
                continue
            }
            set gap [distance $flop $other]
            if {$gap < $best_distance} {
                set best $other
                set best_distance $gap
                set best_index $candidate
            }
        }
        if {$best eq ""} {
            utl::warn FLW 42 "chain $chain $end [$flop getName] is [format %.1f $offset] ps off the mean and has no replacement"
            continue
        }

        set next [lindex $flops [expr {$best_index + 1}]]
        set before_net [[$best findITerm SI] getNet]
        set after_net [[$next findITerm SI] getNet]
        if {$end eq "head"} {
            # in -> best -> old head ... -> previous -> next
            set in_net [[$flop findITerm SI] getNet]
            foreach {pin net} [list [$best findITerm SI] $in_net [$flop findITerm SI] $after_net [$next findITerm SI] $before_net] {
                $pin disconnect
                $pin connect $net
            }
            lappend ::eco_nets $in_net $after_net $before_net
            lappend ::eco_scan_inputs "[$best getName]/SI" "[$flop getName]/SI" "[$next getName]/SI"
            set flops [concat [list $best] [lreplace $flops $best_index $best_index]]
        } else {
            # previous -> next ... old tail -> best -> out
            set out_net [[$out_buffer findITerm A] getNet]
            foreach {pin net} [list [$next findITerm SI] $before_net [$best findITerm SI] $out_net [$out_buffer findITerm A] $after_net] {
                $pin disconnect
                $pin connect $net
            }
            lappend ::eco_nets $out_net $after_net $before_net
            lappend ::eco_scan_inputs "[$next getName]/SI" "[$best getName]/SI"
            set flops [concat [lreplace $flops $best_index $best_index] [list $best]]
        }
        utl::info FLW 43 [format "chain %d %s: %s (%+.1f ps) gives way to %s (%+.1f ps), %.1f um away" \
            $chain $end [$flop getName] $offset [$best getName] [expr {[clock_arrival $best] - $mean}] [um $best_distance]]
    }
}

# hold on the new links
# Hold repair leaves some of the relinked SI pins short (RSZ-0064), so each gets buffers in front
# of it, one at a time, until it has the hold margin.
proc eco_after_repair {} {
    foreach pin_name [lsort -unique $::eco_scan_inputs] {
        for {set added 0} {$added < 8} {incr added} {
            set pin [get_pins $pin_name]
            set slack [get_property $pin slack_min]
            if {$slack >= $::eco_hold_margin} {
                break
            }
            insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $pin
            estimate_parasitics -placement
        }
        utl::info FLW 44 [format "%s: %d hold buffers, hold slack %.1f ps" $pin_name $added [get_property [get_pins $pin_name] slack_min]]
    }
}

# chain file for the scan shift simulation, walked again after the swaps
set chain_file [open $::build/eco/chains.txt w]
puts $chain_file "# chain position instance x_um y_um"
for {set chain 0} {$chain < 16} {incr chain} {
    lassign [chain_flops $chain] out_buffer flops
    set position 0
    foreach flop $flops {
        lassign [$flop getLocation] x y
        puts $chain_file [format "%d %d %s %.3f %.3f" $chain $position [$flop getName] [um $x] [um $y]]
        incr position
    }
}
close $chain_file
