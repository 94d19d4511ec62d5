# Area trial of the run record "Power and area recovery": power recovery (downsizing) at global route.
# Run on a global-routed database with the flow's environment, for example:
#   make -f Makefile -f <(printf 'trial:\n\t$(OPENROAD) runs/power_recovery/recover_trial.tcl\n') trial
# It reads build/albite_fde/grt/grt.odb and writes nothing.
source flow/lib/common.tcl
source flow/lib/corners.tcl
source flow/lib/scan_stitch.tcl
load_stage_corners grt
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
set_wire_parasitics
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
global_route
estimate_parasitics -global_routing
puts "before:"
report_design_area
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
set loop_pins [get_pins -quiet [list $::env(SCHED_INSTANCE).*/CLK cap?.*/CLK fe?.*/CLK ie?.*/CLK est?.*/CLK ref_ram.*/CLK \
    u_capture.*/CLK cap_head_*/CLK]]
set_clock_uncertainty -setup [expr {28 + 80}] $loop_pins
repair_timing -recover_power 100 -setup_margin 25 -verbose
unset_clock_uncertainty -setup $loop_pins
puts "after:"
report_design_area
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_check_types -max_slew -max_capacitance -violators
