# Parasitics and reports of the base database after the timing ECO
# The timing ECO session extracted the routed database before its swaps and splits. Swaps keep
# every wire, but split buffers change the routing, so the final database is extracted again here.
# Its SPEF is the one that the functional ECO revision and the clock reports read.
source flow/lib/common.tcl

define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
    read_liberty -corner fast $lib
}
read_db $::build/eco/final.odb
set_wire_parasitics
set reports $::build/eco
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $reports/final.spef
read_spef -corner slow $reports/final.spef
read_spef -corner fast $reports/final.spef
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
unset_case_analysis [get_ports scan_en]
# as in the timing ECO session
set_false_path -setup -from [get_ports scan_en]
source $::env(BLOCK_DIR)/eco.tcl
set_max_transition $::eco_slew_limit [current_design]

report_worst_slack -max -digits 1 > $reports/timing.rpt
report_tns -max -digits 1 >> $reports/timing.rpt
report_worst_slack -min -digits 1 >> $reports/timing.rpt
report_tns -min -digits 1 >> $reports/timing.rpt
report_check_types -max_slew -max_capacitance -violators > $reports/electrical.rpt
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {fanout cap slew} -digits 1 > $reports/worst_paths.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -fields {fanout cap slew} -digits 1 > $reports/worst_hold.rpt
set source [open $reports/electrical.rpt]
set over [regexp -all -line {\(VIOLATED\)} [read $source]]
close $source
utl::info FLW 69 "final database: $over pins over the $::eco_slew_limit ps slew or the capacitance limits (electrical.rpt)"
