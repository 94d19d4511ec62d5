# albite_fde clock tree

set block [ord::get_db_block]

# SRAM clock gates off the tree
# The tree builder would give the 13 macros a tree of their own, clocked well before or after
# their wrapper registers. Each macro's own clock gate comes off here and goes back on the
# register tree below.
set sram_gate [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set driver [[[$inst findITerm clk] getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
        error "[$inst getName]/clk is not driven by a clock gate"
    }
    set gate [$driver getInst]
    dict set sram_gate [$inst getName] $gate
    [$gate findITerm CLK] disconnect
    [$driver getNet] setSigType CLOCK
}

# tree
# Clock wires are estimated on M5, which carries most of the trunk, instead of the platform's
# blended value. The root nets get the tool's non-default rule (double spacing).
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -sink_clustering_enable -sink_clustering_size 24 -sink_clustering_max_diameter 40 \
    -apply_ndr root_only -repair_clock_nets

# registers on trunk nets
# The tree builder can hang an outlying register straight on a trunk net, and at its far end the
# clock slew breaks the 60 ps limit at TT. A register more than 40 um from a trunk's driver gets
# a leaf buffer of its own, halfway along, so that neither half of the wire is long.
set lone_registers 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} {
        continue
    }
    set registers {}
    set trunk 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set master [[$iterm getInst] getMaster]
        if {[string match {*DFF*} [$master getName]] || [string match {SDF*} [$master getName]]} {
            lappend registers $iterm
        } elseif {![$master isBlock]} {
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    set trunk 1
                }
            }
        }
    }
    if {!$trunk} {
        continue
    }
    lassign [[[$net getFirstOutput] getInst] getLocation] driver_x driver_y
    foreach iterm $registers {
        lassign [[$iterm getInst] getLocation] x y
        set distance [um [expr {abs($x - $driver_x) + abs($y - $driver_y)}]]
        if {$distance <= 40.0} {
            continue
        }
        set pin [sta::find_pin "[[$iterm getInst] getName]/CLK"]
        set location [list [um [expr {($x + $driver_x) / 2}]] [um [expr {($y + $driver_y) / 2}]]]
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $pin -location $location \
            -buffer_name clkbuf_lone_$lone_registers -net_name clknet_lone_$lone_registers
        [$iterm getNet] setSigType CLOCK
        utl::info FLW 21 [format "%s: %.1f um from the driver of trunk net %s, given a leaf buffer" \
            [[$iterm getInst] getName] $distance [$net getName]]
        incr lone_registers
    }
}

# SRAM clock gates back on the register tree
# Each macro's gate is placed beside its clock pin and fed from the trunk net three levels above
# the leaf buffer of the registers that drive its inputs. The macro is then clocked ahead of them,
# which gives its input pins the hold margin that they need at the fast corner at little cost to
# the read path. The pin is 25 fF, so hung straight on a trunk net it slowed every leaf
# below that net by up to 50 ps.

# A macro must never sit behind a register clock gate, so only leaves that reach the clock mux through
# buffers alone are taken.
proc ungated {net} {
    for {set depth 0} {$depth < 30} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return 0
        }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            return 0
        }
        if {[$inst getName] eq "u_clock_mux.u_cell"} {
            return 1
        }
        set net ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                set net [$iterm getNet]
            }
        }
        if {$net eq ""} {
            return 0
        }
    }
    return 0
}

# The register behind a macro input, through the buffers and inverters between them
proc input_register {net} {
    for {set depth 0} {$depth < 6} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        if {[[$inst getMaster] isSequential]} {
            return $inst
        }
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [$iterm getNet]
            }
        }
        if {[llength $inputs] != 1} {
            return ""
        }
        set net [lindex $inputs 0]
    }
    return ""
}

foreach {macro_name gate} $sram_gate {
    set macro [$block findInst $macro_name]
    set leaves [dict create]
    foreach pin [$macro getITerms] {
        if {![$pin isInputSignal] || [[$pin getMTerm] getName] eq "clk" || [$pin getNet] eq "NULL"} {
            continue
        }
        set register [input_register [$pin getNet]]
        if {$register eq ""} {
            continue
        }
        set clock_net [[$register findITerm CLK] getNet]
        if {$clock_net ne "NULL" && [ungated $clock_net]} {
            dict incr leaves [$clock_net getName]
        }
    }
    if {![dict size $leaves]} {
        error "no register behind $macro_name's inputs is on an ungated leaf"
    }
    set leaf [lindex [lsort -stride 2 -index 1 -integer -decreasing $leaves] 0]
    set leaf_buffer [[[$block findNet $leaf] getFirstOutput] getInst]
    set parent ""
    foreach iterm [$leaf_buffer getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            set parent [$iterm getNet]
        }
    }
    if {$parent eq ""} {
        error "leaf buffer [$leaf_buffer getName] of $macro_name has no input net"
    }
    # The gate is slower than a buffer, so it taps the trunk one level higher than a buffer did.
    # Two levels above the leaf, the tree stage of the first trial put 666 hold cells at the macro
    # inputs, against 84 with a buffer there.
    for {set level 0} {$level < 2} {incr level} {
        set trunk_buffer [[$parent getFirstOutput] getInst]
        if {[$trunk_buffer getName] eq "u_clock_mux.u_cell"} {
            break
        }
        foreach iterm [$trunk_buffer getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                set parent [$iterm getNet]
            }
        }
    }

    set pin_box [[$macro findITerm clk] getBBox]
    set macro_box [$macro getBBox]
    if {[$pin_box xMin] - [$macro_box xMin] < [$macro_box xMax] - [$pin_box xMax]} {
        set x [expr {[$macro_box xMin] - [dbu 3.0]}]
    } else {
        set x [expr {[$macro_box xMax] + [dbu 1.0]}]
    }
    [$gate findITerm CLK] connect $parent
    $gate setLocation $x [$pin_box yMin]
    $gate setPlacementStatus PLACED
    utl::info FLW 20 "$macro_name clocked through [$gate getName] from [$parent getName], ahead of leaf $leaf ([dict get $leaves $leaf] input registers)"
}

# root delays
# The tree builder balances the mean arrival of each gated tree against the register tree, but
# the means still came out up to 30 ps apart, and the latest group sets the skew. Each group (the
# ungated register tree, and each clock gate's flops) whose mean is more than 10 ps early gets a
# buffer ahead of its root, in rounds, until every group is within 10 ps of the latest.
proc mean_arrival {pins} {
    set total 0.0
    foreach pin $pins {
        set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
        set total [expr {$total + [$path arrival]}]
    }
    return [expr {$total / [llength $pins] * 1e12}]
}

proc gate_above {net} {
    for {set depth 0} {$depth < 30 && $net ne "NULL"} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            return $inst
        }
        set net NULL
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                set net [$iterm getNet]
            }
        }
    }
    return ""
}

set register_root ""
foreach inst [$block getInsts] {
    if {[string match clkbuf_regs_* [$inst getName]]} {
        set register_root $inst
    }
}
if {$register_root eq ""} {
    error "no root buffer of the register tree"
}
set groups [dict create]
set roots [dict create]
foreach pin [sta::all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set gate [gate_above [[$inst findITerm CLK] getNet]]
    if {$gate eq ""} {
        set group ungated
        dict set roots $group "[$register_root getName]/A"
    } else {
        set group [$gate getName]
        dict set roots $group "$group/CLK"
    }
    dict lappend groups $group $pin
}

estimate_parasitics -placement
set delays 0
for {set round 0} {$round < 4} {incr round} {
    sta::worst_slack_cmd max
    set means [dict create]
    dict for {group pins} $groups {
        dict set means $group [mean_arrival $pins]
    }
    set latest [tcl::mathfunc::max {*}[dict values $means]]
    set inserted 0
    dict for {group mean} $means {
        utl::info FLW 24 [format "round %d: %s flops at %.1f ps mean, %.1f ps before the latest group" \
            $round $group $mean [expr {$latest - $mean}]]
        if {$latest - $mean <= 10.0} {
            continue
        }
        set root_pin [sta::find_pin [dict get $roots $group]]
        set root_inst [sta::sta_to_db_inst [$root_pin instance]]
        lassign [$root_inst getLocation] x y
        insert_buffer -buffer_cell BUFx8_ASAP7_75t_L -load_pins $root_pin -location [list [um $x] [um $y]] \
            -buffer_name clkbuf_delay_$delays -net_name clknet_delay_$delays
        [[$root_inst findITerm [expr {$group eq "ungated" ? "A" : "CLK"}]] getNet] setSigType CLOCK
        incr delays
        incr inserted
    }
    if {!$inserted} {
        break
    }
    estimate_parasitics -placement
}
utl::info FLW 25 "$delays delay buffers ahead of group roots"
