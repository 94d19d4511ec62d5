# Global routing stage: congestion, repair on routed-wire estimates, antennas
source flow/lib/common.tcl
source flow/lib/corners.tcl
source flow/lib/scan_stitch.tcl

load_stage_corners cts
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
unset_case_analysis [get_ports scan_en]
# scan_en is a constant in the functional mode, and sign-off times it against the shift clock, so
# its setup paths at the core period are left out of repair. Its hold paths stay in.
set_false_path -setup -from [get_ports scan_en]
set_wire_parasitics
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE)
set reports $::build/grt
file mkdir $reports

# global route
# A quarter of every layer's tracks is held back for detailed routing's own detours and pin access.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
global_route -congestion_report_file $reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 1 > $reports/before_repair.rpt
report_tns -digits 1 >> $reports/before_repair.rpt
report_worst_slack -min -digits 1 >> $reports/before_repair.rpt

# repair on routed wires
# Routed wires came out slower than these estimates: the first full sign-off run found 35 pins
# up to 27 ps over the 320 ps slew limit, on wide nets, and hold 1 ps short on three endpoints.
# Slew is repaired here to a fifth under the limit and hold to 15 ps, so that detailed routing
# keeps both inside. Scan links keep the tree stage's own margin.
set loop_pins [get_pins -quiet [list $::env(SCHED_INSTANCE).*/CLK cap?.*/CLK fe?.*/CLK ie?.*/CLK est?.*/CLK ref_ram.*/CLK \
    u_capture.*/CLK cap_head_*/CLK]]
set_clock_uncertainty -setup [expr {28 + 80}] $loop_pins
repair_design -slew_margin 20
repair_timing -setup -repair_tns 100 -setup_margin 5
unset_clock_uncertainty -setup $loop_pins
set scan_inputs [scan_link_pins]
set_false_path -hold -to $scan_inputs
repair_timing -hold -hold_margin 15 -repair_tns 100
unset_path_exceptions -hold -to $scan_inputs
repair_timing -hold -hold_margin 4 -repair_tns 100
global_route -start_incremental
pad_sched_window
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_after_repair.rpt

# antennas
repair_antennas -iterations 3
check_placement -verbose
check_antennas -report_file $reports/antennas.rpt
estimate_parasitics -global_routing

# reports
# Both corners, with wires estimated from the global routes and the clock tree propagated.
report_worst_slack -max -digits 1 > $reports/timing.rpt
report_tns -max -digits 1 >> $reports/timing.rpt
report_worst_slack -min -digits 1 >> $reports/timing.rpt
report_tns -min -digits 1 >> $reports/timing.rpt
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {fanout cap slew} -digits 1 > $reports/worst_paths.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -fields {fanout cap slew} -digits 1 > $reports/worst_hold.rpt
report_checks -path_delay max -to [get_pins $::env(SCHED_INSTANCE).*/D] -fields {fanout cap} -digits 1 > $reports/sched_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
report_design_area
global_connect
save_stage grt
