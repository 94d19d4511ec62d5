# Clock at the block boundary for the integration notes, from a views folder (VIEWS_DIR, CORNER)

foreach name {VIEWS_DIR CORNER DESIGN_NAME SLOW_LIBS FAST_LIBS} {
    if {![info exists ::env($name)]} {
        puts "FAIL $name is not set"
        exit 1
    }
}
set views $::env(VIEWS_DIR)
set top $::env(DESIGN_NAME)
set corner $::env(CORNER)
set liberty $views/${top}_$corner.lib
foreach file [list $views/$top.v $views/${top}_$corner.spef $views/${top}_func.sdc $liberty] {
    if {![file readable $file]} {
        puts "FAIL $file can't be read"
        exit 1
    }
}
foreach lib [expr {$corner eq "slow" ? $::env(SLOW_LIBS) : $::env(FAST_LIBS)}] {
    read_liberty $lib
}
read_verilog $views/$top.v
link_design $top
read_spef $views/${top}_$corner.spef
read_sdc $views/${top}_func.sdc

# reference pin of the port delays
set source [open $views/${top}_func.sdc]
set text [read $source]
close $source
if {![regexp -- {-reference_pin \[get_pins \{([^\}]+)\}\]} $text -> reference]} {
    puts "FAIL no -reference_pin in $views/${top}_func.sdc"
    exit 1
}

# flops
# The worst slack is read first, so that the arrivals below come from updated timing.
report_worst_slack -max -digits 1
set total 0.0
set count 0
foreach cell [get_cells -hierarchical -filter "ref_name =~ SDF*"] {
    set name [get_full_name $cell]
    set clock_pin [get_pins $name/CLK]
    set total [expr {$total + ([get_property $clock_pin arrival_min_rise] + [get_property $clock_pin arrival_max_rise]) / 2}]
    incr count
}
if {!$count} {
    puts "FAIL no scan flops in $views/$top.v"
    exit 1
}
set mean [expr {$total / $count}]
set pin [get_pins $reference]
set midway [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]

# Liberty of the views
set source [open $liberty]
set text [read $source]
close $source
set tree {}
set scalar {\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\);\s*\}\s*cell_fall\(scalar\) \{\s*values\("([0-9.]+)"\);}
foreach kind {min_clock_tree_path max_clock_tree_path} {
    if {![regexp -- "timing_type : $kind;$scalar" $text -> rise fall]} {
        puts "FAIL no $kind in $liberty"
        exit 1
    }
    lappend tree $kind $rise $fall
}
if {![regexp -- {pin\("m_axis_tdata\[0\]"\) \{.*?cell_rise\(template_1\) \{\s*index_1\("([0-9.]+),[^"]*"\);\s*values\("([0-9.]+),} $text -> load output_delay]} {
    puts "FAIL no clk to m_axis_tdata\[0\] table in $liberty"
    exit 1
}

puts [format "%s corner, %s" $corner $views]
puts [format "mean arrival at the %d scan flops, midway between early and late: %.1f ps" $count $mean]
puts [format "reference pin %s, midway between early and late: %.1f ps" $reference $midway]
foreach {kind rise fall} $tree {
    puts [format "Liberty %s rise / fall: %.1f / %.1f ps" $kind $rise $fall]
}
puts [format "Liberty clk to m_axis_tdata\[0\], rise at %.2f fF: %.1f ps" $load $output_delay]
