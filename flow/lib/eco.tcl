# Timing ECO on the routed database by threshold-voltage swaps alone
# The three flavors share their layouts, so a swap changes no pin or wire and the routed
# database keeps its routes. Only the GDS has to be streamed again.
source flow/lib/common.tcl

define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
    read_liberty -corner fast $lib
}
read_db $::build/route/final.odb
set_wire_parasitics
set_dont_use $::env(DONT_USE)
set reports $::build/eco
file mkdir $reports

# extracted parasitics
# The kit has one set of extraction rules, used at both corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $reports/final.spef
read_spef -corner slow $reports/final.spef
read_spef -corner fast $reports/final.spef

# constraints
# The SDC is read after the parasitics, as sign-off reads it, because the port budgets count from
# the register nearest the mean clock arrival, and that register is picked when the SDC is read.
# Read before the SPEF, the pick missed the scan input hold paths by about 16 ps.
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
unset_case_analysis [get_ports scan_en]
# scan_en is a constant in the functional mode, and sign-off times it against the shift clock, so
# its setup paths at the core period are left out of the swaps. Its hold paths stay in.
set_false_path -setup -from [get_ports scan_en]
report_worst_slack -max -digits 1 > $reports/before.rpt
report_tns -max -digits 1 >> $reports/before.rpt
report_worst_slack -min -digits 1 >> $reports/before.rpt
report_tns -min -digits 1 >> $reports/before.rpt

proc flavor_of {inst} {
    regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> flavor
    return $flavor
}

# The timer's incremental worst slack went stale after the swaps of a round: the final report read
# -653.4 ps of setup while every path read +21.1 ps. Each round therefore ends with a full update.
proc refresh_timing {} {
    sta::delays_invalid
    sta::worst_slack_cmd max
}

proc swap_flavor {inst flavor} {
    set name [[$inst getMaster] getName]
    regsub {_ASAP7_75t_(L|R|SL)$} $name _ASAP7_75t_$flavor new_name
    set master [[ord::get_db] findMaster $new_name]
    if {$master eq "NULL" || $new_name eq $name} {
        return 0
    }
    $inst swapMaster $master
    lappend ::eco_swaps "[$inst getName] $name $new_name"
    return 1
}

set ::eco_swaps {}
source $::env(BLOCK_DIR)/eco.tcl

proc data_cells {end} {
    set cells {}
    foreach point [get_property $end points] {
        set pin [get_property $point pin]
        # Ports on the path have no cell to swap.
        if {[get_property $pin direction] ne "output"} {
            continue
        }
        set cell [get_cells -quiet -of_objects $pin]
        if {$cell eq ""} {
            continue
        }
        set inst [sta::sta_to_db_inst $cell]
        if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} {
            continue
        }
        set net [[sta::sta_to_db_pin $pin] getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            continue
        }
        lappend cells [list $inst $pin]
    }
    return $cells
}

# {SI pin, buffers from the scan input port to it} for every chain head
proc scan_input_buffers {} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {![string match {scan_in\[*} [$bterm getName]]} {
            continue
        }
        set buffers {}
        set net [$bterm getNet]
        for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
            set next "NULL"
            foreach iterm [$net getITerms] {
                if {[$iterm getIoType] ne "INPUT"} {
                    continue
                }
                set inst [$iterm getInst]
                if {[[$iterm getMTerm] getName] eq "SI"} {
                    lappend found "[$inst getName]/SI" $buffers
                } elseif {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
                    lappend buffers $inst
                    set next [[$inst findITerm Y] getNet]
                }
            }
            set net $next
        }
    }
    return $found
}

# setup
# repair_timing's own swap stops with a segmentation fault on this database, so every cell of a
# failing path goes one flavor faster in each round. A cell with little hold slack is left alone,
# since a faster cell shortens its short paths too. The cells of all paths are collected before
# any slack is asked for, because a timing update invalidates the paths (the lookup of a point
# then crashes the timer).
for {set round 0} {$round < 4} {incr round} {
    set ends [find_timing_paths -path_delay max -group_path_count 100 -slack_max $::eco_setup_margin]
    set entries {}
    foreach end $ends {
        lappend entries {*}[data_cells $end]
    }
    set end_count [llength $ends]
    set faster {}
    foreach entry $entries {
        lassign $entry inst pin
        set flavor [dict get {R L L SL SL ""} [flavor_of $inst]]
        if {$flavor ne "" && [get_property $pin slack_min] > $::eco_hold_guard} {
            dict set faster [$inst getName] $flavor
        }
    }
    set swapped 0
    dict for {name flavor} $faster {
        incr swapped [swap_flavor [[ord::get_db_block] findInst $name] $flavor]
    }
    refresh_timing
    utl::info FLW 49 "setup round $round: $end_count endpoints under the margin, $swapped cells swapped"
    if {!$swapped} {
        break
    }
}

# slews
# A driver whose load sees too slow an edge goes to SLVT, which drives the same load harder.
# Sign-off read up to 6 ps more slew than this session on the scan enable tree, so the drivers
# are chosen against a tighter limit.
set_max_transition $::eco_slew_limit [current_design]
sta::redirect_string_begin
report_check_types -max_slew -violators
set violators [sta::redirect_string_end]
set drivers {}
foreach line [split $violators \n] {
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin_name]} {
        continue
    }
    # Ports among the violators have no driving cell of ours.
    if {![string match */* $pin_name]} {
        continue
    }
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} {
        utl::warn FLW 53 "slow edge at $pin_name: pin not found, driver left as it is"
        continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        continue
    }
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver ne "NULL"} {
        dict set drivers [[$driver getInst] getName] 1
    }
}
foreach name [dict keys $drivers] {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst ne "NULL"} {
        swap_flavor $inst SL
    }
}
refresh_timing
utl::info FLW 50 "[dict size $drivers] drivers of slow edges swapped to SLVT"

# hold
# Each cell of a short path goes one flavor slower, where its setup slack allows, until the
# endpoints have the hold margin.
for {set round 0} {$round < 4} {incr round} {
    set ends [find_timing_paths -path_delay min -group_path_count 100 -slack_max $::eco_hold_margin]
    set entries {}
    foreach end $ends {
        lappend entries {*}[data_cells $end]
    }
    set end_count [llength $ends]

    # Paths from the scan inputs count from the register nearest the mean clock arrival, which
    # this session picks for both corners at once and sign-off for each corner alone, so the
    # buffers between a scan input and its chain head get a wider margin.
    foreach {pin_name buffers} [scan_input_buffers] {
        if {[get_property [get_pins $pin_name] slack_min] >= $::eco_port_hold_margin} {
            continue
        }
        incr end_count
        foreach inst $buffers {
            lappend entries [list $inst [get_pins "[$inst getName]/Y"]]
        }
    }
    set slower {}
    foreach entry $entries {
        lassign $entry inst pin
        set flavor [dict get {SL L L R R ""} [flavor_of $inst]]
        # drivers just made SLVT for their slews stay so
        if {[dict exists $drivers [$inst getName]]} {
            continue
        }
        if {$flavor ne "" && [get_property $pin slack_max] > $::eco_setup_guard} {
            dict set slower [$inst getName] $flavor
        }
    }
    set swapped 0
    dict for {name flavor} $slower {
        incr swapped [swap_flavor [[ord::get_db_block] findInst $name] $flavor]
    }
    refresh_timing
    utl::info FLW 51 "hold round $round: $end_count endpoints under the margin, $swapped cells swapped"
    if {!$swapped} {
        break
    }
}

# splits
# A net whose driver is already SLVT and whose loads still see too slow an edge is slow in its
# wires, not in its driver: the release 1.2 build had one 90-pin select net spread over 30 um of
# the lower metals, 83 ps at its BUFx10 and up to 369 ps at the far loads. Its loads are cut into
# groups of at most eco_split_loads along the longer side of their box, and each group gets a
# buffer at its centre. flow/lib/eco_apply.tcl inserts them and routes the changed nets again.
sta::redirect_string_begin
report_check_types -max_slew -violators
set violators [sta::redirect_string_end]
set split_nets [dict create]
foreach line [split $violators \n] {
    if {![regexp {^(\S+/\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin_name]} {
        continue
    }
    set iterm [sta::sta_to_db_pin [get_pins $pin_name]]
    set net [$iterm getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [flavor_of [$driver getInst]] ne "SL"} {
        continue
    }
    dict set split_nets [$net getName] $net
}
set file [open $reports/splits.rpt w]
puts $file "# net buffer x_um y_um load_pins..., one line a buffer"
set split_count 0
foreach name [lsort [dict keys $split_nets]] {
    set net [dict get $split_nets $name]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "INPUT"} {
            set box [[$iterm getInst] getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            lappend loads [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $x $y]
        }
    }
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set loads [lsort -integer -index $axis $loads]
    set groups [expr {([llength $loads] + $::eco_split_loads - 1) / $::eco_split_loads}]
    set size [expr {([llength $loads] + $groups - 1) / $groups}]
    for {set first 0} {$first < [llength $loads]} {incr first $size} {
        set group [lrange $loads $first [expr {$first + $size - 1}]]
        set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / double([llength $group])}]
        set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / double([llength $group])}]
        puts $file "$name eco_split_$split_count [format %.3f [um $x]] [format %.3f [um $y]] [join [lmap load $group {lindex $load 0}]]"
        incr split_count
    }
    utl::info FLW 66 "net $name: [llength $loads] loads split under $groups buffers"
}
close $file
utl::info FLW 67 "[dict size $split_nets] nets with slow edges behind SLVT drivers, $split_count split buffers"

# reports
set file [open $reports/swaps.rpt w]
puts $file "# instance from to"
puts $file [join $::eco_swaps \n]
close $file
utl::info FLW 52 "[llength $::eco_swaps] cells swapped in all"
# Reports of the swapped database before any split; flow/lib/eco_report.tcl writes those of the final one.
report_worst_slack -max -digits 1 > $reports/swapped_timing.rpt
report_tns -max -digits 1 >> $reports/swapped_timing.rpt
report_worst_slack -min -digits 1 >> $reports/swapped_timing.rpt
report_tns -min -digits 1 >> $reports/swapped_timing.rpt
report_check_types -max_slew -max_capacitance -violators > $reports/swapped_electrical.rpt
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {fanout cap slew} -digits 1 > $reports/swapped_worst_paths.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -fields {fanout cap slew} -digits 1 > $reports/swapped_worst_hold.rpt
