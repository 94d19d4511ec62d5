# Detailed routing stage: routes, fill, the final database and netlist
source flow/lib/common.tcl
source flow/lib/corners.tcl

load_stage_corners grt
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set reports $::build/route
file mkdir $reports

# detailed route
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
detailed_route -output_drc $reports/drc.rpt -save_guide_updates -verbose 1

write_db $reports/routed.odb

# fill, largest first
# Each row segment takes the filler of its cells' threshold voltage, so every flavor is listed.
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

# extraction
# The kit has one set of extraction rules, used at both corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $reports/final.spef
read_spef -corner slow $reports/final.spef
read_spef -corner fast $reports/final.spef
report_worst_slack -max -digits 1 > $reports/timing.rpt
report_tns -max -digits 1 >> $reports/timing.rpt
report_worst_slack -min -digits 1 >> $reports/timing.rpt
report_tns -min -digits 1 >> $reports/timing.rpt
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {fanout cap slew} -digits 1 > $reports/worst_paths.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -fields {fanout cap slew} -digits 1 > $reports/worst_hold.rpt
report_design_area
