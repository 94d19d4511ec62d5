# Timing ECO on the routed database: repair against extracted parasitics, then route the changes
source flow/lib/common.tcl

define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
    read_liberty -corner fast $lib
}
read_db $::build/route/final.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
set_wire_parasitics
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE)
set reports $::build/eco
file mkdir $reports

# extracted parasitics
# The kit has one set of extraction rules, used at both corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $reports/before.spef
read_spef -corner slow $reports/before.spef
read_spef -corner fast $reports/before.spef
report_worst_slack -max -digits 1 > $reports/before.rpt
report_tns -max -digits 1 >> $reports/before.rpt
report_worst_slack -min -digits 1 >> $reports/before.rpt
report_tns -min -digits 1 >> $reports/before.rpt

# repair
# Only new and resized cells may move: everything else is locked around legalization and
# gets its own placement status back after it.
remove_fillers
proc instance_state {inst} {
    return [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set before [dict create]
set status [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    dict set before [$inst getName] [instance_state $inst]
    dict set status [$inst getName] [$inst getPlacementStatus]
}
global_route -start_incremental
set ::eco_nets {}
source $::env(BLOCK_DIR)/eco.tcl
# Slews read a little worse after extraction than the flow's estimates did, so repair_design
# runs again with a margin. Setup repair keeps to threshold-voltage swaps and sizing. Pin swaps and buffer removal would
# rewire nets without touching an instance, which the rerouting below would miss, and new
# buffers on a routed net stop the resizer (RSZ-0074, no tree from the global routes).
repair_design -slew_margin 15 -cap_margin 10
repair_timing -setup -repair_tns 100 -setup_margin $::eco_setup_margin -sequence vt_swap,sizeup
repair_timing -hold -hold_margin $::eco_hold_margin -repair_tns 100 -skip_pin_swap -skip_buffer_removal
if {[llength [info procs eco_after_repair]]} {
    eco_after_repair
}
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [lindex [instance_state $inst] 0]} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
set changed {}
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $status $name]} {
        $inst setPlacementStatus [dict get $status $name]
    }
    if {![dict exists $before $name] || [dict get $before $name] ne [instance_state $inst]} {
        lappend changed $inst
    }
}

# Every net on a new, resized or moved cell, and every net that the block's edits rewired,
# loses its wires and is routed again.
set rerouted 0
foreach net [lsort -unique $::eco_nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rerouted
    }
}
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr rerouted
        }
    }
}
global_route -end_incremental
set changed [llength $changed]
utl::info FLW 40 "ECO changed, added or moved $changed instances and reroutes $rerouted nets"

# routes and fill
detailed_route -output_drc $reports/drc.rpt -save_guide_updates -verbose 1
set fillers {}
foreach flavor {L R SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fillers ${cell}_ASAP7_75t_$flavor
    }
}
filler_placement $fillers
global_connect
check_placement -verbose
check_antennas -report_file $reports/antennas.rpt
write_db $reports/final.odb
write_verilog $reports/final.v

# reports
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $reports/final.spef
read_spef -corner slow $reports/final.spef
read_spef -corner fast $reports/final.spef
report_worst_slack -max -digits 1 > $reports/timing.rpt
report_tns -max -digits 1 >> $reports/timing.rpt
report_worst_slack -min -digits 1 >> $reports/timing.rpt
report_tns -min -digits 1 >> $reports/timing.rpt
set file [open $reports/changed.rpt w]
puts $file "changed_or_added_instances $changed"
close $file
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {fanout cap slew} -digits 1 > $reports/worst_paths.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -fields {fanout cap slew} -digits 1 > $reports/worst_hold.rpt
report_design_area
