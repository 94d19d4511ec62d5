# Functional ECO revision on the routed base database
source flow/lib/common.tcl
source flow/lib/scan_stitch.tcl
source flow/lib/scan_ends.tcl
source flow/lib/eco_round.tcl
package require json

read_slow_corner
read_db $::build/eco/final.odb
set block [ord::get_db_block]
set db [ord::get_db]

# clock arrivals of the base at the slow corner, extracted, for the scan splices below
read_spef $::build/eco/final.spef
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set base_arrival [dict create]
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        dict set base_arrival $inst [scan_end_arrival $inst]
    }
}
set eco_build [expr {[info exists ::env(ECO_BUILD)] ? $::env(ECO_BUILD) : "build/albite_fde_eco"}]
set out $eco_build/layout
file mkdir $out

set source [open eco/netlist_patch.json]
set patch [json::json2dict [read $source]]
close $source
set patch_cells [dict get $patch cells]
set patch_moves [dict get $patch reconnect]

# The database escapes the brackets of the netlist's names.
proc db_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst [db_name $name]]
    if {$inst eq "NULL"} {
        error "no instance $name in the base database"
    }
    return $inst
}

proc find_iterm {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "[$inst getName] has no pin $pin"
    }
    return $iterm
}

# moves of buffers that repair has removed
# A buffer of the netlist that the flow's repair removed hands its move to the driver of its
# input, and a new pin that names the buffer's output takes that driver's net instead.
set removed_buffers [dict create]
set moves_in_database {}
foreach entry $patch_moves {
    set name [dict get $entry instance]
    if {[[ord::get_db_block] findInst [db_name $name]] eq "NULL" && [dict exists $entry unbuffered]} {
        set unbuffered [dict get $entry unbuffered]
        dict set removed_buffers $name [dict get $unbuffered from]
        dict set unbuffered to [dict get $entry to]
        lappend moves_in_database $unbuffered
        utl::info FLW 66 "$name is not in the database, so [dict get $unbuffered instance]/[dict get $unbuffered pin] moves in its place"
    } else {
        lappend moves_in_database $entry
    }
}
set patch_moves $moves_in_database

# Every pin that changes goes through here, so the nets of the round are exactly these.
set ::changed_nets [dict create]
proc rewire {iterm net} {
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        dict set ::changed_nets [$old getName] $old
        $iterm disconnect
    }
    $iterm connect $net
    dict set ::changed_nets [$net getName] $net
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {first second} {
    return [expr {abs([lindex $first 0] - [lindex $second 0]) + abs([lindex $first 1] - [lindex $second 1])}]
}

# A base net named by its driver, checked against the net name of the patch
proc driver_net {connection} {
    lassign [dict get $connection driver] name pin
    set net [[find_iterm [find_inst $name] $pin] getNet]
    if {$net eq "NULL" || [$net getName] ne [db_name [dict get $connection net]]} {
        error "$name/$pin does not drive [dict get $connection net]"
    }
    return $net
}

# The driver's net and every copy of it behind non-inverting buffers
proc net_copies {net} {
    set copies [list $net]
    for {set index 0} {$index < [llength $copies]} {incr index} {
        foreach iterm [[lindex $copies $index] getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
                lappend copies [[find_iterm $inst Y] getNet]
            }
        }
    }
    return $copies
}

proc nearest_copy {copies point} {
    set best ""
    foreach net $copies {
        set gap [distance [centre [[$net getFirstOutput] getInst]] $point]
        if {$best eq "" || $gap < $best_gap} {
            set best $net
            set best_gap $gap
        }
    }
    return $best
}

# ordered choices of count items from a list
proc arrangements {items count} {
    if {$count == 0} {
        return [list {}]
    }
    set result {}
    foreach item $items {
        foreach rest [arrangements [lsearch -all -inline -not -exact $items $item] [expr {$count - 1}]] {
            lappend result [linsert $rest 0 $item]
        }
    }
    return $result
}

eco_round_begin

# base chains, as the chain file of the clock tree stage lists them
set chain_file [open $::build/cts/chains.txt]
set base_chains [dict create]
while {[gets $chain_file line] >= 0} {
    if {![string match #* $line]} {
        lassign [regexp -all -inline {\S+} $line] chain position name
        dict lappend base_chains $chain $name
    }
}
close $chain_file
set chain_count [dict size $base_chains]
set lengths [check_scan_chains $chain_count]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set walked [lmap inst [scan_end_chain $chain] {$inst getName}]
    if {$walked ne [dict get $base_chains $chain]} {
        error "chain $chain of the base database differs from its chain file"
    }
}

# positions of the base cells, to show that none of them moves
set base_count 0
set base_places {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
        lappend base_places $inst [list {*}[$inst getLocation] [$inst getOrient]]
        incr base_count
    }
}

# new nets
set new_nets [dict create]
foreach entry $patch_cells {
    dict for {pin connection} [dict get $entry pins] {
        if {[dict exists $connection new]} {
            dict set new_nets [dict get $connection new] 1
        }
    }
}
foreach name [dict keys $new_nets] {
    if {[$block findNet [db_name $name]] ne "NULL"} {
        error "net $name already exists in the base database"
    }
    dict set new_nets $name [odb::dbNet_create $block [db_name $name]]
}

# new cells
# The flops of the patch are plain, and the scan flop of the routed database takes their place.
set new_cells {}
set flops {}
set base_pins {}
set takeovers {}
set clock_pins {}
foreach entry $patch_cells {
    set name [dict get $entry name]
    set master_name [expr {[dict exists $entry routed_master] ? [dict get $entry routed_master] : [dict get $entry master]}]
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "no master $master_name for $name"
    }
    if {[$block findInst [db_name $name]] ne "NULL"} {
        error "instance $name already exists in the base database"
    }
    set inst [odb::dbInst_create $block $master [db_name $name]]
    lappend new_cells $inst
    if {[$master isSequential]} {
        lappend flops $inst
    }
    dict for {pin connection} [dict get $entry pins] {
        set iterm [find_iterm $inst $pin]
        if {[dict exists $connection driver] && [dict exists $removed_buffers [lindex [dict get $connection driver] 0]]} {
            set connection [dict get $removed_buffers [lindex [dict get $connection driver] 0]]
        }
        if {[dict exists $connection new]} {
            rewire $iterm [dict get $new_nets [dict get $connection new]]
        } elseif {[dict exists $connection driver] && [$iterm isOutputSignal]} {
            lappend takeovers $iterm [driver_net $connection]
        } elseif {[dict exists $connection driver]} {
            lappend base_pins $iterm [net_copies [driver_net $connection]]
        } elseif {[dict exists $connection leaf_of]} {
            lappend clock_pins $iterm $connection
        } else {
            error "$name/$pin has a connection of no known kind"
        }
    }
}
if {[llength $new_cells] != [llength $patch_cells] || [llength $flops] != [llength [dict keys $clock_pins]]} {
    error "[llength $new_cells] cells and [llength $flops] flops made from a patch of [llength $patch_cells] cells"
}

# reconnected pins
# Each pin is found on whatever copy of the named net it now hangs, behind buffers if need be.
set moves {}
foreach entry $patch_moves {
    set inst [find_inst [dict get $entry instance]]
    set iterm [find_iterm $inst [dict get $entry pin]]
    set from [dict get $entry from]
    lassign [dict get $from driver] driver_name driver_pin
    driver_net $from

    if {[$iterm isOutputSignal]} {
        if {$inst ne [find_inst $driver_name] || [dict get $entry pin] ne $driver_pin} {
            error "[dict get $entry instance]/[dict get $entry pin] is not the driver $driver_name/$driver_pin"
        }
    } else {
        lassign [scan_trace [$iterm getNet]] kind source inversions
        if {$kind ne "pin" || [$source getInst] ne [find_inst $driver_name] || [[$source getMTerm] getName] ne $driver_pin || $inversions} {
            error "[dict get $entry instance]/[dict get $entry pin] is not driven by $driver_name/$driver_pin"
        }
    }
    set old [[$iterm getNet] getName]
    rewire $iterm [dict get $new_nets [dict get $entry to new]]
    lappend moves "[$inst getName]/[dict get $entry pin] $old [db_name [dict get $entry to new]]"
}
if {[llength $moves] != [llength $patch_moves]} {
    error "[llength $moves] of [llength $patch_moves] pins reconnected"
}

# base nets taken over by a new cell, once their driver has moved
foreach {iterm net} $takeovers {
    if {[$net getFirstOutput] ne "NULL"} {
        error "[$net getName] is still driven, so [[$iterm getInst] getName] can't drive it"
    }
    rewire $iterm $net
}

# placement at the centre of the connected pins
# A base net is taken at the copy nearest the cell, so the reset comes from its local buffer and
# not from the synchronizer at the south edge. The cells start at the centre of the reconnected
# pins and settle in a few rounds.
set start_x 0
set start_y 0
foreach entry $patch_moves {
    lassign [centre [find_inst [dict get $entry instance]]] x y
    incr start_x $x
    incr start_y $y
}
set start [list [expr {$start_x / [llength $patch_moves]}] [expr {$start_y / [llength $patch_moves]}]]
set places [dict create]
foreach inst $new_cells {
    dict set places $inst $start
}
set new_cell_set [dict create]
foreach inst $new_cells {
    dict set new_cell_set $inst 1
}
for {set round 0} {$round < 20} {incr round} {
    set next [dict create]
    foreach inst $new_cells {
        set points {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                continue
            }
            foreach other [$net getITerms] {
                set other_inst [$other getInst]
                if {$other_inst eq $inst} {
                    continue
                }
                lappend points [expr {[dict exists $new_cell_set $other_inst] ? [dict get $places $other_inst] : [centre $other_inst]}]
            }
        }
        foreach {iterm copies} $base_pins {
            if {[$iterm getInst] eq $inst} {
                lappend points [centre [[[nearest_copy $copies [dict get $places $inst]] getFirstOutput] getInst]]
            }
        }
        set x [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / double([llength $points]))}]
        set y [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double([llength $points]))}]
        dict set next $inst [list $x $y]
    }
    set places $next
}
foreach inst $new_cells {
    lassign [dict get $places $inst] x y
    set master [$inst getMaster]
    $inst setOrient R0
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
}
set taps {}
foreach {iterm copies} $base_pins {
    set net [nearest_copy $copies [dict get $places [$iterm getInst]]]
    rewire $iterm $net
    lappend taps "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] [$net getName]"
}

eco_legalize $new_cells
check_placement -verbose

set moved 0
foreach {inst place} $base_places {
    if {[list {*}[$inst getLocation] [$inst getOrient]] ne $place} {
        incr moved
    }
}
set added [expr {-$base_count}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
        incr added
    }
}
if {$moved || $added != [llength $patch_cells]} {
    error "legalization moved $moved base cells and the database gained $added cells"
}

# clock leaves
# A new flop joins the leaf of the register that the patch names. The leaf must be on the
# ungated branch of the named clock: buffers alone up to it, and only clock pins of registers on it.
set leaves {}
set new_arrival [dict create]
foreach {iterm connection} $clock_pins {
    set leaf [[find_iterm [find_inst [dict get $connection leaf_of]] CLK] getNet]
    foreach load [$leaf getITerms] {
        if {[$load isInputSignal] && ([[$load getMTerm] getName] ne "CLK" || ![[[$load getInst] getMaster] isSequential])} {
            error "[$leaf getName] is not a clock leaf: it drives [[$load getInst] getName]"
        }
    }
    set net $leaf
    while {[$net getName] ne [db_name [dict get $connection clock]]} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            error "[$leaf getName] is not on an ungated branch of [dict get $connection clock]"
        }
        set net [[find_iterm [$driver getInst] A] getNet]
    }
    rewire $iterm $leaf
    set inst [$iterm getInst]
    dict set new_arrival $inst [dict get $base_arrival [find_inst [dict get $connection leaf_of]]]
    set reach [um [distance [centre $inst] [centre [[$leaf getFirstOutput] getInst]]]]
    lappend leaves "[$inst getName] [$leaf getName] [format %.1f $reach]"
}

# scan enable, from the nearest scan flop's copy of scan_en
set scan_flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $new_cell_set $inst]} {
        lappend scan_flops $inst
    }
}
foreach flop $flops {
    set nearest ""
    foreach other $scan_flops {
        set gap [distance [centre $flop] [centre $other]]
        if {$nearest eq "" || $gap < $nearest_gap} {
            set nearest $other
            set nearest_gap $gap
        }
    }
    set enable [[find_iterm $nearest SE] getNet]
    lassign [scan_trace $enable] kind source inversions
    if {$kind ne "port" || [$source getName] ne "scan_en" || $inversions} {
        error "[$nearest getName]/SE is not on scan_en"
    }
    rewire [find_iterm $flop SE] $enable
}

# splices
# Each new flop goes into its own chain that is one flop short, after the chain flop nearest to
# it whose clock comes no more than splice_skew before the new flop's leaf, so the chains stay
# within one flop of each other. Of every assignment of flops to short chains, the one with the
# least total distance is taken. The last flop of a chain is no candidate, so that
# the ends stay port registers. On the first 1.1 base the nearest flop of chain 12 was clocked
# 29 ps before the new flop's leaf at FF (fe1.wdata[51], on a leaf of the forward unit's clock),
# and the link into the new flop missed hold by 43 ps at SS.
set splice_skew 5.0
set longest [tcl::mathfunc::max {*}$lengths]
set short_chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    if {[lindex $lengths $chain] == $longest - 1} {
        lappend short_chains $chain
    }
}
if {[llength $short_chains] < [llength $flops]} {
    error "[llength $short_chains] chains one flop short, for [llength $flops] new flops"
}
set nearest [dict create]
foreach flop $flops {
    foreach chain $short_chains {
        set members [scan_end_chain $chain]
        set best ""
        for {set index 0} {$index < [llength $members] - 1} {incr index} {
            set candidate [lindex $members $index]
            if {[dict get $base_arrival $candidate] < [dict get $new_arrival $flop] - $splice_skew} {
                continue
            }
            set gap [distance [centre $flop] [centre $candidate]]
            if {$best eq "" || $gap < $best_gap} {
                set best $index
                set best_gap $gap
            }
        }
        if {$best eq ""} {
            error "chain $chain has no flop clocked within $splice_skew ps of [$flop getName]'s leaf"
        }
        dict set nearest $flop $chain [list $best $best_gap]
    }
}
set best_total ""
foreach order [arrangements $short_chains [llength $flops]] {
    set total 0
    foreach flop $flops chain $order {
        incr total [lindex [dict get $nearest $flop $chain] 1]
    }
    if {$best_total eq "" || $total < $best_total} {
        set best_total $total
        set best_order $order
    }
}
set splices {}
set expected $base_chains
foreach flop $flops chain $best_order {
    set members [scan_end_chain $chain]
    set index [lindex [dict get $nearest $flop $chain] 0]
    set previous [lindex $members $index]
    set following [lindex $members $index+1]
    set link [[find_iterm $following SI] getNet]
    rewire [find_iterm $flop SI] $link
    rewire [find_iterm $following SI] [[find_iterm $flop QN] getNet]
    dict set expected $chain [linsert [dict get $expected $chain] $index+1 [$flop getName]]
    lappend splices [format "%d %d %s %s %s %.1f %.1f %+.1f" $chain [expr {$index + 1}] [$flop getName] [$previous getName] \
        [$following getName] [um [distance [centre $flop] [centre $previous]]] [um [distance [centre $flop] [centre $following]]] \
        [expr {[dict get $base_arrival $previous] - [dict get $new_arrival $flop]}]]
}

# hold buffers on the new scan links
# The new flops hang on cap0's leaf, which the tree clocks about 37 ps before the leaves of the
# flops that follow them in the chains (u_est's lane leaf among them). On the clock closure base
# the link into u_est...partial_in[6] then missed hold at FF by 0.4 ps, and the others kept 12 to
# 26 ps. Each link from a new flop to the flop after it therefore gets one BUFx2 of the base's
# hold repair beside the following flop's SI, as the base flow gives such links between leaves.
set hold_master [$db findMaster BUFx2_ASAP7_75t_R]
if {$hold_master eq "NULL"} {
    error "no BUFx2_ASAP7_75t_R for the scan hold buffers"
}
set hold_buffers {}
set hold_ahead [dict create]
set hold_lines {}
foreach flop $flops chain $best_order {
    set following_pin ""
    foreach iterm [[[find_iterm $flop QN] getNet] getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI" && [$iterm getInst] ne $flop} {
            set following_pin $iterm
        }
    }
    if {$following_pin eq ""} {
        error "[$flop getName] drives no scan input after its splice"
    }
    set following [$following_pin getInst]
    set buffer [odb::dbInst_create $block $hold_master "eco_scan_hold_$chain"]
    set hold_net [odb::dbNet_create $block "eco_scan_hold_net_$chain"]
    rewire [find_iterm $buffer A] [[find_iterm $flop QN] getNet]
    rewire [find_iterm $buffer Y] $hold_net
    rewire $following_pin $hold_net
    lassign [$following getLocation] x y
    $buffer setOrient R0
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend hold_buffers $buffer
    dict set hold_ahead $buffer $following
}

# The splice rule compares clock arrivals at SS, and the FF tree can differ: on the 1.2 base the
# flop before u_sched.capture_wait[0][0] was clocked 1.3 ps after the new flop's leaf at SS but
# 39 ps before it at FF, and the link missed hold by 7.0 ps there. Each link into a new flop
# therefore gets two buffers of the same kind ahead of its SI.
foreach flop $flops chain $best_order {
    set link [[find_iterm $flop SI] getNet]
    set ahead_net $link
    foreach stage {0 1} {
        set buffer [odb::dbInst_create $block $hold_master "eco_scan_in_hold_${chain}_$stage"]
        set hold_net [odb::dbNet_create $block "eco_scan_in_hold_net_${chain}_$stage"]
        rewire [find_iterm $buffer A] $ahead_net
        rewire [find_iterm $buffer Y] $hold_net
        lassign [$flop getLocation] x y
        $buffer setOrient R0
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        lappend hold_buffers $buffer
        dict set hold_ahead $buffer $flop
        set ahead_net $hold_net
    }
    rewire [find_iterm $flop SI] $ahead_net
}
eco_legalize $hold_buffers
foreach buffer $hold_buffers {
    set following [dict get $hold_ahead $buffer]
    lassign [$buffer getLocation] x y
    lappend hold_lines [format "%s at %.3f %.3f ahead of %s/SI, %.1f um from it" [$buffer getName] [um $x] [um $y] \
        [$following getName] [um [distance [centre $buffer] [centre $following]]]]
}
set moved_now 0
foreach {inst place} $base_places {
    if {[list {*}[$inst getLocation] [$inst getOrient]] ne $place} {
        incr moved_now
    }
}
if {$moved_now} {
    error "legalizing the scan hold buffers moved $moved_now base cells"
}
check_placement -verbose

# chains after the splices, walked from scan_out back to scan_in
set base_total [tcl::mathop::+ {*}$lengths]
set lengths [check_scan_chains $chain_count]
if {[tcl::mathfunc::max {*}$lengths] != $longest || [tcl::mathfunc::min {*}$lengths] < $longest - 1
        || [tcl::mathop::+ {*}$lengths] != $base_total + [llength $flops]} {
    error "chain lengths [lsort -integer -unique $lengths] after the splices, not [expr {$longest - 1}] to $longest with [llength $flops] more flops"
}
set chain_file [open $out/chains.txt w]
puts $chain_file "# chain position instance x_um y_um"
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set members [scan_end_chain $chain]
    if {[lmap inst $members {$inst getName}] ne [dict get $expected $chain]} {
        error "chain $chain does not walk in the order of its splice"
    }
    set position 0
    foreach inst $members {
        lassign [scan_centre $inst] x y
        puts $chain_file [format "%d %d %s %.3f %.3f" $chain $position [$inst getName] $x $y]
        incr position
    }
}
close $chain_file

# every pin of a new cell is connected
foreach inst [concat $new_cells $hold_buffers] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            error "[$inst getName]/[[$iterm getMTerm] getName] is left open"
        }
    }
}

# unroute
# The changed nets lose their wires and get new guides. Detailed routing follows in
# flow/lib/eco_route.sh, in sessions of its own, so that a stop can be resumed from this database.
# ECO_ROUTE=0 writes the placed database alone, with the changed nets still wired.
set nets [dict values $::changed_nets]
set routed [expr {![info exists ::env(ECO_ROUTE)] || $::env(ECO_ROUTE)}]
if {$routed} {
    eco_round_unroute $nets
    set stem edited
} else {
    set stem placed
}
write_db $out/$stem.odb
write_verilog $out/$stem.v
set listing [open $out/changed_nets.txt w]
foreach net [lsort [lmap net $nets {$net getName}]] {
    puts $listing $net
}
close $listing

# report
set report [open $out/layout.rpt w]
puts $report "cells added: [llength $new_cells], [llength $flops] of them flops"
foreach inst $new_cells {
    lassign [$inst getLocation] x y
    puts $report [format "  %-50s %-22s %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] [um $x] [um $y]]
}
puts $report "base cells moved: $moved"
puts $report "pins reconnected: [llength $moves] (pin, old net, new net)"
foreach line $moves {
    puts $report "  $line"
}
puts $report "base nets taken (pin, net)"
foreach line $taps {
    puts $report "  $line"
}
puts $report "clock leaves (flop, leaf, um to its buffer)"
foreach line $leaves {
    puts $report "  $line"
}
puts $report "scan splices (chain, position, flop, after, before, um to each, clock arrival of the flop before it minus its leaf's, ps at SS)"
foreach line $splices {
    puts $report "  $line"
}
puts $report "scan hold buffers: [llength $hold_buffers]"
foreach line $hold_lines {
    puts $report "  $line"
}
puts $report "chains: $chain_count of [tcl::mathfunc::min {*}$lengths] to $longest flops"
puts $report "nets changed: [llength $nets]"
foreach net [lsort [lmap net $nets {$net getName}]] {
    puts $report "  $net"
}
close $report
utl::info FLW 63 "[llength $new_cells] cells and [llength $hold_buffers] scan hold buffers added, [llength $moves] pins reconnected, [llength $nets] nets changed, [expr {$routed ? "unrouted for the round" : "still wired"}]"
