# Clock tree stage, with timing repair at both corners after the tree
source flow/lib/common.tcl
source flow/lib/corners.tcl
source flow/lib/scan_stitch.tcl
source flow/lib/scan_ends.tcl

load_stage_corners scan
read_sdc $::env(SDC_FUNC)
unset_case_analysis [get_ports scan_en]
# scan_en is a constant in the functional mode, and sign-off times it against the shift clock, so
# its setup paths at the core period are left out of repair. Its hold paths stay in.
set_false_path -setup -from [get_ports scan_en]
set_wire_parasitics
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE)

source $::env(BLOCK_DIR)/clock.tcl
estimate_parasitics -placement
pad_sched_window
detailed_placement

# constraints after the tree
# The port budgets count from the mean clock arrival, which is only known once the tree is built,
# so the SDC is read again with propagated clocks.
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
unset_case_analysis [get_ports scan_en]
# scan_en is a constant in the functional mode, and sign-off times it against the shift clock, so
# its setup paths at the core period are left out of repair. Its hold paths stay in.
set_false_path -setup -from [get_ports scan_en]
estimate_parasitics -placement

set reports $::build/cts
file mkdir $reports
# scan chain ends near the mean clock arrival
# The scan shift simulation reads the chain file written here, since the order can change.
move_scan_chain_ends 16 30.0 5.0 $reports/chains.txt
set lengths [check_scan_chains 16]
utl::info FLW 46 "chains walked back from scan_out after moving their ends: lengths [lsort -integer -unique $lengths]"
estimate_parasitics -placement

report_clock_skew -setup -scenes slow -digits 1 > $reports/skew_before_repair.rpt
report_worst_slack -max -digits 1 >> $reports/skew_before_repair.rpt
report_worst_slack -min -digits 1 >> $reports/skew_before_repair.rpt

# setup repair
# The grant loop keeps its 80 ps margin for the change order, as at placement.
set loop_pins [get_pins -quiet [list $::env(SCHED_INSTANCE).*/CLK cap?.*/CLK fe?.*/CLK ie?.*/CLK est?.*/CLK ref_ram.*/CLK \
    u_capture.*/CLK cap_head_*/CLK]]
set_clock_uncertainty -setup [expr {28 + 80}] $loop_pins
repair_design -slew_margin 20
repair_timing -setup -repair_tns 100 -setup_margin 5
detailed_placement
estimate_parasitics -placement
unset_clock_uncertainty -setup $loop_pins

# hold repair
# The SRAMs' typical-only view asks for 50 ps of hold at every input, so the fast corner needs
# buffers there. Their count is reported for the design review.
set before [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    dict set before [$inst getName] 1
}
# Scan links (QN to the next SI, a few microns of wire) are repaired to a margin of their own. At
# the 10 ps of the other endpoints, a third of them took a hold buffer although their own hold
# slack at sign-off was 15 ps with a capture clock within 5 ps of the launch. The chain heads,
# fed from the scan_in pins across the south rows, keep the common margin: at 4 ps, one of them
# missed hold by 13.4 ps after routing.
set scan_inputs [scan_link_pins]
set_false_path -hold -to $scan_inputs
repair_timing -hold -hold_margin 10 -repair_tns 100
unset_path_exceptions -hold -to $scan_inputs
repair_timing -hold -hold_margin 4 -repair_tns 100
mend_scan_end_hold 10
detailed_placement
check_placement -verbose
estimate_parasitics -placement

set added 0
set on_sram 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $before [$inst getName]]} {
        continue
    }
    incr added
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL"} {
        continue
    }
    foreach iterm [$output getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            incr on_sram
            break
        }
    }
}

# reports
# Slow corner for setup and fast corner for hold, with the SDC's derates and uncertainty, wires
# estimated from placement and the clock tree propagated.
report_worst_slack -max -digits 1 > $reports/timing.rpt
report_tns -max -digits 1 >> $reports/timing.rpt
report_worst_slack -min -digits 1 >> $reports/timing.rpt
report_tns -min -digits 1 >> $reports/timing.rpt
set summary [open $reports/hold_cells.rpt w]
puts $summary "hold_repair_cells $added"
puts $summary "hold_repair_cells_at_sram_inputs $on_sram"
close $summary
report_clock_skew -setup -scenes slow -digits 1 > $reports/skew.rpt
report_clock_skew -hold -scenes fast -digits 1 >> $reports/skew.rpt
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {fanout cap slew} -digits 1 > $reports/worst_paths.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -fields {fanout cap slew} -digits 1 > $reports/worst_hold.rpt
report_checks -path_delay max -to [get_pins $::env(SCHED_INSTANCE).*/D] -fields {fanout cap} -digits 1 > $reports/sched_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
report_design_area
global_connect
save_stage cts
