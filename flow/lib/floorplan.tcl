# Floorplan stage: outline, macros, pins, taps, then the scan flop swap
source flow/lib/common.tcl
source flow/lib/scan_swap.tcl

read_kit
read_verilog $::build/synth/synth.v
link_design $::top

source $::env(BLOCK_DIR)/floorplan.tcl
source $::env(BLOCK_DIR)/pins.tcl

swap_scan_flops
report_design_area
save_stage floorplan
