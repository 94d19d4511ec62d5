# albite_fde clock tree

set block [ord::get_db_block]

# SRAM clock pins off the tree
# The tree builder would give the 13 macros a tree of their own, clocked well before or after
# their wrapper registers. They come off here and go back on the register tree below.
set sram_clock_net [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set pin [$inst findITerm clk]
    dict set sram_clock_net [$inst getName] [[$pin getNet] getName]
    $pin disconnect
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

# SRAM clock pins back on the register tree
# Each macro is hung on the net that feeds the leaf buffer of the registers that drive its inputs,
# so it is clocked one leaf buffer (about 30 ps) ahead of them. That gives its input pins the hold
# margin that they need at the fast corner at little cost to the read path.

# A macro must never sit behind a clock gate, so only leaves that reach the clock mux through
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

foreach {macro_name old_net} $sram_clock_net {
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
    [$macro findITerm clk] connect $parent
    utl::info FLW 20 "$macro_name clocked from [$parent getName], ahead of leaf $leaf ([dict get $leaves $leaf] input registers)"
}
