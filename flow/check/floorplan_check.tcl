# Floorplan and scan targets on the placed database, or on another stage's by CHECK_DB
# Seen to fail on copies of a trial clock-tree database: m_axis_tdata[5] moved 3 um north (west_pins,
# frozen_pins), fe1's SRAM turned to MY (orientation, frozen_macros), and the copy read as a routed
# database without wires (signal_wiring).
source flow/lib/common.tcl

# database
# CHECK_DB is a stage name (place, cts, route) or a path. A path takes its stage from its folder's
# name, or from CHECK_STAGE for a copy kept elsewhere.
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "place"}]
if {[regexp {^[a-z]+$} $database]} {
    set stage $database
    set database [expr {$stage eq "route" ? "$::build/route/final.odb" : "$::build/$stage/$stage.odb"}]
} elseif {[info exists ::env(CHECK_STAGE)]} {
    set stage $::env(CHECK_STAGE)
} else {
    set stage [file tail [file dirname $database]]
}
if {$stage ni {place cts route}} {
    puts "FAIL stage: $stage is not place, cts or route (CHECK_STAGE names it for a database outside build/)"
    exit 1
}
if {![file exists $database]} {
    puts "FAIL database: $database is missing"
    exit 1
}
read_db $database
puts "info $stage database $database"
set block [ord::get_db_block]
set failures 0
set pending_misses 0

# A miss listed in signoff/pending under its own key (a key without a colon) is printed as a
# failure but lets the check pass, as sign-off does with its pending rows.
set pending_keys {}
if {[file readable signoff/pending]} {
    set handle [open signoff/pending]
    foreach line [split [read $handle] "\n"] {
        set key [lindex [regexp -all -inline {\S+} $line] 0]
        if {$key ne "" && [string first ":" $key] < 0} {
            lappend pending_keys $key
        }
    }
    close $handle
}

proc result {ok name detail} {
    if {$ok} {
        puts [format "%-4s %-22s %s" PASS $name $detail]
    } elseif {$name in $::pending_keys} {
        puts [format "%-4s %-22s %s (pending)" FAIL $name $detail]
        incr ::pending_misses
    } else {
        puts [format "%-4s %-22s %s" FAIL $name $detail]
        incr ::failures
    }
}

proc box {inst} {
    set bounds [$inst getBBox]
    return [list [um [$bounds xMin]] [um [$bounds yMin]] [um [$bounds xMax]] [um [$bounds yMax]]]
}

proc physical {master} {
    return [expr {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST} || [string match TAPCELL* [$master getName]]}]
}

set die [$block getDieArea]
set core [$block getCoreArea]
lassign [list [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]] die_left die_bottom die_right die_top
lassign [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]] core_left core_bottom core_right core_top
set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]

# outline
set aspect [expr {($die_top - $die_bottom) / ($die_right - $die_left)}]
result [expr {abs($aspect - 1.5) < 0.005}] outline [format "die %.2f x %.2f um, height/width %.3f (1.5)" \
    [expr {$die_right - $die_left}] [expr {$die_top - $die_bottom}] $aspect]

# frozen outline
# The outline was fixed at RTL freeze, and the floorplan takes it as given. With the die height
# set one row taller here, the check fails (FAIL frozen_outline).
set frozen_die {160.38 240.57}
set frozen_core {156.06 236.25}
set die_size [list [expr {$die_right - $die_left}] [expr {$die_top - $die_bottom}]]
set core_size [list [expr {$core_right - $core_left}] [expr {$core_top - $core_bottom}]]
set same 1
foreach measured [concat $die_size $core_size] frozen [concat $frozen_die $frozen_core] {
    if {abs($measured - $frozen) > 0.005} {
        set same 0
    }
}
result $same frozen_outline [format "die %.2f x %.2f um, core %.2f x %.2f um (frozen: die %s, core %s)" \
    {*}$die_size {*}$core_size [join $frozen_die " x "] [join $frozen_core " x "]]

# starting utilization
# The synthesized netlist's standard cells plus the macros, over the core, must be 52% (within 1%).
set masters {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        dict set masters [$master getName] [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    }
}
set netlist [open $::build/synth/synth.v]
set start_area 0.0
set missing {}
while {[gets $netlist line] >= 0} {
    if {[regexp {^\s+([A-Za-z0-9_]+)\s+\S+\s*\($} $line -> cell]} {
        if {[dict exists $masters $cell]} {
            set start_area [expr {$start_area + [dict get $masters $cell]}]
        } elseif {$cell ni $missing} {
            lappend missing $cell
        }
    }
}
close $netlist
set start [expr {100.0 * $start_area / $core_area}]
result [expr {abs($start - 52.0) <= 1.0 && ![llength $missing]}] start_utilization \
    [format "%.1f%% of a %.0f um2 core (52%%)%s" $start $core_area [expr {[llength $missing] ? ", unknown cells $missing" : ""}]]

# Fill and decap cells (LEF class CORE SPACER) are left out of the utilization and the density.
set placed_area 0.0
set cells 0
set slvt 0
set unplaced 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE_SPACER"} {
        set placed_area [expr {$placed_area + [dict get $masters [$master getName]]}]
    }
    if {![$inst isPlaced]} {
        incr unplaced
    }
    if {[$master isBlock] || [physical $master]} {
        continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
    }
}
puts [format "info %s utilization %.1f%% (cells, taps and macros over the core, 52%% at the start), %d unplaced" \
    [expr {$stage eq "route" ? "final" : "placed"}] [expr {100.0 * $placed_area / $core_area}] $unplaced]

# macros
proc macro_of {wrapper} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [regexp "^${wrapper}\[./\]" [$inst getName]]} {
            return $inst
        }
    }
    return ""
}
set inner {cap0 fe0 fe2 est0 ie0 ie2}
set outer {cap1 fe1 fe3 est1 ie1 ie3}
set macros {}
foreach wrapper [concat $inner $outer ref_ram] {
    set inst [macro_of $wrapper]
    if {$inst eq ""} {
        result 0 macros "no macro in $wrapper"
        continue
    }
    dict set macros $wrapper $inst
    result [expr {[$inst getOrient] eq "R0" && [$inst isFixed]}] orientation "$wrapper [$inst getOrient] [$inst getPlacementStatus]"
}

if {[dict size $macros] == 13} {
    foreach column [list $inner $outer] name {inner outer} {
        set x [lindex [box [dict get $macros [lindex $column 0]]] 0]
        set previous ""
        set ok 1
        foreach wrapper $column {
            lassign [box [dict get $macros $wrapper]] left bottom right top
            if {abs($left - $x) > 0.001 || ($previous ne "" && $top > $previous)} {
                set ok 0
            }
            set previous $bottom
        }
        result $ok ${name}_column "[join $column {, }] from the north at x = $x um"
    }
    lassign [box [dict get $macros cap0]] inner_left - inner_right
    lassign [box [dict get $macros cap1]] outer_left - outer_right
    result [expr {$outer_left - $inner_right >= 6.0 && $core_right - $outer_right < 0.5}] channel \
        [format "%.2f um between the columns (6), outer column %.2f um from the core's east edge" \
            [expr {$outer_left - $inner_right}] [expr {$core_right - $outer_right}]]
    lassign [box [dict get $macros ref_ram]] left bottom right top
    set middle [expr {($core_bottom + $core_top) / 2.0}]
    result [expr {$inner_left - $right >= 20.0 && $bottom < $middle && $top > $middle}] ref_ram \
        [format "%.2f um west of the inner column (20), spans y %.1f to %.1f around %.1f" [expr {$inner_left - $right}] $bottom $top $middle]

    # keep-outs
    # No standard cell within 2 um of a macro or anywhere in the strip's box (both columns, the
    # channel and the gaps between rows), with the same 2 um around it.
    set halo 2.0
    set strip [expr {$inner_left - $halo}]
    lassign [box [dict get $macros ie2]] - strip_bottom
    lassign [box [dict get $macros cap0]] - - - strip_top
    set keep_outs [list [list $strip [expr {$strip_bottom - $halo}] $core_right [expr {$strip_top + $halo}]]]
    dict for {wrapper inst} $macros {
        lassign [box $inst] left bottom right top
        lappend keep_outs [list [expr {$left - $halo}] [expr {$bottom - $halo}] [expr {$right + $halo}] [expr {$top + $halo}]]
    }
    set intruders {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        lassign [box $inst] left bottom right top
        foreach area $keep_outs {
            lassign $area area_left area_bottom area_right area_top
            if {$right > $area_left + 0.001 && $left < $area_right - 0.001 && $top > $area_bottom + 0.001 && $bottom < $area_top - 0.001} {
                lappend intruders [$inst getName]
                break
            }
        }
    }
    result [expr {![llength $intruders]}] keep_out "[llength $intruders] cells in the strip or a 2-um halo [lrange $intruders 0 4]"

    # SRAM input registers
    # Each 128x64 wrapper's input registers stand within 10 um west of the inner column's halo.
    # Hold buffers can stand between a register and its SRAM pin, so the trace goes up to 16 cells deep.
    set far {}
    set registers 0
    set untraced {}
    foreach wrapper [concat $inner $outer] {
        foreach iterm [[dict get $macros $wrapper] getITerms] {
            if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "clk" || [$iterm getNet] eq "NULL"} {
                continue
            }
            set net [$iterm getNet]
            set found 0
            for {set depth 0} {$depth < 16} {incr depth} {
                set driver [$net getFirstOutput]
                if {$driver eq "NULL"} {
                    break
                }
                set inst [$driver getInst]
                if {[[$inst getMaster] isSequential]} {
                    incr registers
                    set found 1
                    if {[lindex [box $inst] 0] < $strip - 10.0} {
                        lappend far [$inst getName]
                    }
                    break
                }
                set inputs {}
                foreach pin [$inst getITerms] {
                    if {[$pin isInputSignal]} {
                        lappend inputs $pin
                    }
                }
                if {[llength $inputs] != 1} {
                    break
                }
                set net [[lindex $inputs 0] getNet]
            }
            if {!$found} {
                lappend untraced "$wrapper/[[$iterm getMTerm] getName]"
            }
        }
    }
    result [expr {$registers > 0 && ![llength $far] && ![llength $untraced]}] sram_registers \
        "$registers input registers, [llength $far] beyond 10 um, [llength $untraced] inputs without one [lrange [concat $far $untraced] 0 2]"
}

# pins
proc bits {name width} {
    set names {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend names "$name\[$bit\]"
    }
    return $names
}
proc pin_box {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} {
        return {}
    }
    set bounds [$bterm getBBox]
    return [list [um [$bounds xMin]] [um [$bounds yMin]] [um [$bounds xMax]] [um [$bounds yMax]] \
        [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]]
}
set west [concat \
    [bits s_axis_tdata 64] s_axis_tvalid s_axis_tlast [bits s_axis_tuser 2] \
    [bits m_axis_tdata 64] m_axis_tvalid m_axis_tlast [bits m_axis_tuser 2]]
set previous ""
set wrong {}
foreach pin $west {
    set bounds [pin_box $pin]
    if {![llength $bounds] || abs([lindex $bounds 0] - $die_left) > 0.001 || ($previous ne "" && [lindex $bounds 1] >= $previous)} {
        lappend wrong $pin
    }
    if {[llength $bounds]} {
        set previous [lindex $bounds 1]
    }
}
result [expr {![llength $wrong]}] west_pins "[llength $west] stream pins in order from the north, [llength $wrong] out of place [lrange $wrong 0 4]"

set south [concat clk scan_clk rst_n scan_mode scan_en [bits scan_in 16] [bits scan_out 16]]
set wrong {}
foreach pin $south {
    set bounds [pin_box $pin]
    if {![llength $bounds] || abs([lindex $bounds 1] - $die_bottom) > 0.001} {
        lappend wrong $pin
    }
}
result [expr {![llength $wrong]}] south_pins "[llength $south] clock, reset and scan pins, [llength $wrong] off the south edge [lrange $wrong 0 4]"

set layers {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set bounds [pin_box [$bterm getName]]
    if {[llength $bounds]} {
        dict incr layers [lindex $bounds 4]
    }
}
set centre [expr {($die_left + $die_right) / 2.0}]
set clock_x [lindex [pin_box clk] 0]
result [expr {$clock_x ne "" && abs($clock_x - $centre) < 5.0}] clock_pin [format "clk at x = %s um, the south edge's centre at %.2f um" $clock_x $centre]

# clock mux
set clock_net [[$block findBTerm clk] getNet]
set mux ""
foreach iterm [[[$block findBTerm scan_clk] getNet] getITerms] {
    foreach other [$clock_net getITerms] {
        if {[$iterm getInst] eq [$other getInst]} {
            set mux [$iterm getInst]
        }
    }
}
if {$mux eq ""} {
    result 0 clock_mux "no cell joins clk and scan_clk"
} else {
    lassign [box $mux] left bottom
    result [expr {abs($left - $centre) < 5.0 && $bottom - $core_bottom < 5.0}] clock_mux \
        [format "%s at (%.2f, %.2f) um" [$mux getName] $left $bottom]
}

# routing layers
# Signals on M1 to M7, power on M8 and M9.
set technology [[ord::get_db] getTech]
set top_signal [[$technology findRoutingLayer [$block getMaxRoutingLayer]] getName]
set bottom_signal [[$technology findRoutingLayer [$block getMinRoutingLayer]] getName]
set pin_layers_ok 1
dict for {layer count} $layers {
    if {[$technology findLayer $layer] eq "NULL" || [[$technology findLayer $layer] getRoutingLevel] > 7} {
        set pin_layers_ok 0
    }
}
result [expr {[$block getMaxRoutingLayer] == 7 && [$block getMinRoutingLayer] >= 1 && $pin_layers_ok}] routing_layers \
    "signals $bottom_signal to $top_signal, pins on [dict keys $layers]"
set supply_layers {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            set layer [$shape getTechLayer]
            if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
                dict set supply_layers [$layer getName] 1
            }
        }
    }
}
result [expr {[dict exists $supply_layers M8] && [dict exists $supply_layers M9]}] power_layers "supply wires on [lsort [dict keys $supply_layers]]"

# threshold voltage mix
set share [expr {$cells ? 100.0 * $slvt / $cells : 0.0}]
result [expr {$cells > 0 && $share <= 28.0}] slvt_share [format "%d of %d cells SLVT, %.1f%% (28%% at most)" $slvt $cells $share]

# density around sched
# Cell area over row area in a 30-um square window, clipped to the core, centred on the median
# position of sched's registers.
set xs {}
set ys {}
foreach inst [$block getInsts] {
    if {[string first "$::env(SCHED_INSTANCE)." [$inst getName]] == 0 && [[$inst getMaster] isSequential]} {
        lassign [box $inst] left bottom
        lappend xs $left
        lappend ys $bottom
    }
}
if {[llength $xs] < 10} {
    result 0 sched_density "only [llength $xs] registers of $::env(SCHED_INSTANCE) found"
} else {
    set middle [expr {[llength $xs] / 2}]
    set centre_x [lindex [lsort -real $xs] $middle]
    set centre_y [lindex [lsort -real $ys] $middle]
    set window_left [expr {max($core_left, $centre_x - 15.0)}]
    set window_right [expr {min($core_right, $centre_x + 15.0)}]
    set window_bottom [expr {max($core_bottom, $centre_y - 15.0)}]
    set window_top [expr {min($core_top, $centre_y + 15.0)}]
    set used 0.0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] eq "CORE_SPACER"} {
            continue
        }
        lassign [box $inst] left bottom right top
        set width [expr {min($right, $window_right) - max($left, $window_left)}]
        set height [expr {min($top, $window_top) - max($bottom, $window_bottom)}]
        if {$width > 0 && $height > 0} {
            set used [expr {$used + $width * $height}]
        }
    }
    set free 0.0
    foreach row [$block getRows] {
        lassign [box $row] left bottom right top
        set width [expr {min($right, $window_right) - max($left, $window_left)}]
        set height [expr {min($top, $window_top) - max($bottom, $window_bottom)}]
        if {$width > 0 && $height > 0} {
            set free [expr {$free + $width * $height}]
        }
    }
    set density [expr {$free > 0 ? 100.0 * $used / $free : 100.0}]
    result [expr {$density < 60.0}] sched_density [format "%.1f%% of the row area in %.1f x %.1f um at (%.1f, %.1f), %d registers (below 60%%)" \
        $density [expr {$window_right - $window_left}] [expr {$window_top - $window_bottom}] $centre_x $centre_y [llength $xs]]
}

# scan chains
# Until the chains are stitched every scan_out is tied, and the chains are reported as not checked.
set scan_flops {}
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        dict set scan_flops [$inst getName] 0
    }
}
set other_flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock] && ![string match SDF* [$master getName]] && ![string match ICG* [$master getName]]} {
        incr other_flops
    }
}
result [expr {$other_flops == 0 && [dict size $scan_flops] > 0}] scan_flops "[dict size $scan_flops] scan flops, $other_flops flops without scan"

# Hold repair after the clock tree puts up to eight buffers on a scan input, so the trace reaches
# 32 cells back.
proc source_of {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [$bterm getName]]
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        if {[string match SDF* [[$inst getMaster] getName]]} {
            return [list flop $inst]
        }
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                lappend inputs $iterm
            }
        }
        if {[llength $inputs] != 1} {
            return [list cell $inst]
        }
        set net [[lindex $inputs 0] getNet]
    }
    return ""
}

set stitched 0
set lengths {}
set broken {}
for {set chain 0} {$chain < 16} {incr chain} {
    set start [source_of [[$block findBTerm "scan_out\[$chain\]"] getNet]]
    if {[lindex $start 0] ne "flop"} {
        continue
    }
    incr stitched
    set length 0
    set step $start
    while {[lindex $step 0] eq "flop"} {
        set flop [lindex $step 1]
        set name [$flop getName]
        if {![dict exists $scan_flops $name] || [dict get $scan_flops $name]} {
            lappend broken "chain $chain loops at $name"
            break
        }
        dict set scan_flops $name 1
        incr length
        set step [source_of [[$flop findITerm SI] getNet]]
    }
    if {$step ne [list port "scan_in\[$chain\]"]} {
        lappend broken "chain $chain starts at $step"
    }
    lappend lengths $length
}
if {$stitched == 0 && $stage eq "place"} {
    puts [format "%-4s %-22s %s" "--" scan_chains "not checked: no scan_out is driven by a scan flop yet, the chains are not stitched"]
} elseif {$stitched == 0} {
    result 0 scan_chains "no scan_out is driven by a scan flop, the chains are not stitched"
} else {
    set unchained 0
    dict for {name seen} $scan_flops {
        if {!$seen} {
            incr unchained
        }
    }
    set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
    result [expr {$stitched == 16 && ![llength $broken] && $unchained == 0 && $spread <= 1}] scan_chains \
        "$stitched of 16 chains, lengths [lsort -integer -unique $lengths], $unchained flops outside, [lrange $broken 0 2]"
}

# unchanged since the floorplan
# Macros, pins and rows must stand exactly where the floorplan stage put them. The rows carry the
# keep-outs around the strip, so an added or widened row would open them to cells.
set reference [odb::dbDatabase_create]
set floorplan $::build/floorplan/floorplan.odb
if {![file exists $floorplan] || [catch {odb::read_db $reference $floorplan}]} {
    result 0 frozen "$floorplan can't be read"
} else {
    set original [[$reference getChip] getBlock]
    set moved {}
    foreach inst [$original getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set now [$block findInst [$inst getName]]
        if {$now eq "NULL" || [$now getLocation] ne [$inst getLocation] || [$now getOrient] ne [$inst getOrient]} {
            lappend moved [$inst getName]
        }
    }
    result [expr {![llength $moved]}] frozen_macros "[llength $moved] of 13 macros moved or turned since the floorplan [lrange $moved 0 2]"

    set moved {}
    foreach bterm [$original getBTerms] {
        if {[llength [$bterm getBPins]] == 0} {
            lappend moved [$bterm getName]
            continue
        }
        set bounds [$bterm getBBox]
        set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
        if {[pin_box [$bterm getName]] ne [list [um [$bounds xMin]] [um [$bounds yMin]] [um [$bounds xMax]] [um [$bounds yMax]] $layer]} {
            lappend moved [$bterm getName]
        }
    }
    result [expr {![llength $moved]}] frozen_pins "[llength [$original getBTerms]] pins, [llength $moved] moved since the floorplan [lrange $moved 0 4]"

    proc rows {block} {
        set found {}
        foreach row [$block getRows] {
            lappend found [list [$row getOrigin] [$row getSiteCount] [$row getOrient]]
        }
        return [lsort $found]
    }
    set was [rows $original]
    set now [rows $block]
    result [expr {$was eq $now}] frozen_rows "[llength $now] rows, [llength $was] at the floorplan[expr {$was eq $now ? "" : ", rows differ"}]"
}

# signal wiring
# Which layers the signal wires use is judged by sign-off's routing check, with M7 as its top
# layer. Here a routed database must hold signal wiring at all.
if {$stage eq "route"} {
    set wired 0
    set bare 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$net getWire] ne "NULL"} {
            incr wired
        } elseif {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            incr bare
        }
    }
    result [expr {$wired > 0}] signal_wiring "$wired signal nets wired, $bare with two or more pins and no wire"
}

# settings of the flow
result [expr {$::env(MAX_ROUTING_LAYER) eq "M7"}] flow_settings "MAX_ROUTING_LAYER $::env(MAX_ROUTING_LAYER), MIN_ROUTING_LAYER $::env(MIN_ROUTING_LAYER)"

if {$failures} {
    puts "floorplan check: $failures failed"
    exit 1
}
if {$pending_misses} {
    puts "floorplan check: passed but $pending_misses pending in signoff/pending"
} else {
    puts "floorplan check: passed"
}
