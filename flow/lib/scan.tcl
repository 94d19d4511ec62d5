# Scan stitching stage, on the placed database
source flow/lib/common.tcl
source flow/lib/scan_stitch.tcl

load_stage place
set reports $::build/scan
file mkdir $reports

# chains
set chain_count 16
set added [stitch_scan_chains $chain_count $reports/chains.txt $reports/chains.rpt]
set lengths [check_scan_chains $chain_count]
utl::info FLW 21 "chains walked back from scan_out: lengths [lsort -integer -unique $lengths]"

# legal placement for the new port buffers
if {$added} {
    detailed_placement
    check_placement -verbose
}

# functional timing after stitching
# Every QN now carries one more SI load, so the slack is reported beside the placement figures.
read_sdc $::env(SDC_FUNC)
unset_case_analysis [get_ports scan_en]
set_wire_parasitics
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -max -digits 1 > $reports/timing.rpt
report_tns -digits 1 >> $reports/timing.rpt

global_connect
save_stage scan
