# albite_fde functional mode (ASAP7 units: ps, fF)

# clock
set period 943
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# mode
# Hold the clock mux on clk and the scan enables off, because scan shift is its own mode.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so they get twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_*]

# port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# ingress from the front end
set_input_delay {*}$outside -max 380 [get_ports s_axis_*]
set_input_delay {*}$outside -min 0 [get_ports s_axis_*]

# egress to the demapper
set_output_delay {*}$outside -max 470 [get_ports m_axis_*]
set_output_delay {*}$outside -min 0 [get_ports m_axis_*]

# reset and scan pins
set pin_delay [expr {0.4 * $period}]
set_input_delay {*}$outside -max $pin_delay [get_ports {rst_n scan_mode scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n scan_mode scan_en scan_in*}]
set_output_delay {*}$outside -max $pin_delay [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
