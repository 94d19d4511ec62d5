# Placement stage at the slow corner, timing-driven, with scan flops and clock gates in
source flow/lib/common.tcl

load_stage pdn

# constraints
# A constraint that matches nothing, an unclocked register or an unconstrained endpoint stops
# the flow here.
sta::redirect_string_begin
read_sdc $::env(SDC_FUNC)
set messages [sta::redirect_string_end]
puts -nonewline $messages
if {[string match -nocase *warning* $messages]} {
    error "$::env(SDC_FUNC) does not read clean"
}
sta::redirect_string_begin
check_setup -verbose -no_clock -unconstrained_endpoints -multiple_clock -loops -generated_clocks
set messages [sta::redirect_string_end]
if {[string trim $messages] ne ""} {
    puts $messages
    error "the constraints leave paths untimed"
}
set_wire_parasitics
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE)

# scan_en stays free in the flow, so that its net gets a buffer tree and the shift paths their
# repair. Sign-off holds it by case analysis in the functional mode.
unset_case_analysis [get_ports scan_en]
# scan_en is a constant in the functional mode, and sign-off times it against the shift clock, so
# its setup paths at the core period are left out of repair. Its hold paths stay in.
set_false_path -setup -from [get_ports scan_en]

# port buffers
# buffer_ports skips inputs under case analysis, so scan_mode gets its buffer by hand.
# It takes scan_clk for data in this mode, so that buffer comes out again: the tree of both clocks
# starts at the clock mux.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L
set scan_clock_buffers {}
foreach iterm [[[[ord::get_db_block] findBTerm scan_clk] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "BUFx2_ASAP7_75t_L"} {
        lappend scan_clock_buffers [[$iterm getInst] getName]
    }
}
if {[llength $scan_clock_buffers]} {
    remove_buffers [get_cells $scan_clock_buffers]
}
set net [[[ord::get_db_block] findBTerm scan_mode] getNet]
insert_buffer -net [$net getName] -buffer_cell BUFx2_ASAP7_75t_L -buffer_name scan_mode_buffer

# global placement
# The block's room file may put partial placement blockages over areas that must keep room for
# later cells. Global placement reads them; they come out again before legalization, so that
# the detailed placer and the later stages see only the cells.
set blockages_before [llength [[ord::get_db_block] getBlockages]]
source $::env(BLOCK_DIR)/place_room.tcl
set room_blockages [lrange [[ord::get_db_block] getBlockages] $blockages_before end]
global_placement -timing_driven -routability_driven -density 0.60 -pad_left 1 -pad_right 1
foreach blockage $room_blockages {
    odb::dbBlockage_destroy $blockage
}
utl::info FLW 27 "[llength $room_blockages] room blockages read by global placement and removed"
source $::env(BLOCK_DIR)/place.tcl

# Synthesis leaves one tie cell for each constant, so every load gets its own tie beside it.
foreach tie [list $::env(TIE_LOW) $::env(TIE_HIGH)] {
    lassign $tie cell port
    set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
    repair_tie_fanout -separation 0 $library/$cell/$port
}
estimate_parasitics -placement

# electrical repair and legal placement
repair_design
pad_sched_window
detailed_placement
estimate_parasitics -placement

# grant loop margin
# The change order adds logic inside sched's one-cycle grant loop, so the registers that end the
# loop (sched's own, the SRAM wrappers', the capture unit's and the top-level capture-head registers)
# are repaired against 80 ps more setup uncertainty.
# The extra is taken off again before the reports.
set loop_pins [get_pins -quiet [list $::env(SCHED_INSTANCE).*/CLK cap?.*/CLK fe?.*/CLK ie?.*/CLK est?.*/CLK ref_ram.*/CLK \
    u_capture.*/CLK cap_head_*/CLK]]
set_clock_uncertainty -setup [expr {28 + 80}] $loop_pins

# setup repair
# Each round aims 10 ps past zero, because legalization moves cells after it. A second round picks
# up what legalization and mirroring moved, and the last repair_design clears the slews that the
# repairs left.
repair_timing -setup -repair_tns 100 -setup_margin 10
detailed_placement
optimize_mirroring
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -setup_margin 10
repair_design
detailed_placement
check_placement -verbose
unset_clock_uncertainty -setup $loop_pins
estimate_parasitics -placement

# reports
# Slow corner with the SDC's derates and uncertainty, wires estimated from placement, clocks ideal.
set reports $::build/place
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -max -digits 1 > $reports/timing.rpt
report_tns -digits 1 >> $reports/timing.rpt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {fanout cap slew} -digits 1 > $reports/worst_paths.rpt
report_checks -path_delay max -to [get_pins $::env(SCHED_INSTANCE).*/D] -fields {fanout cap} -digits 1 > $reports/sched_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
report_design_area
global_connect
save_stage place
