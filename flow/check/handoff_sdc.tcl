# The hand-off SDC of one mode and corner read alone in a fresh session: the kit's Liberty, the
# hand-off netlist and SPEF, and the SDC as the timer wrote it, nothing from constraints/.
#   VIEWS_DIR  a views folder of make views; CORNER slow or fast; MODE func or shift
# Fails when the SDC names a file to source, when it does not read, or when a port other than the
# other mode's clock has no input or output delay. Seen to fail on a copy of the base's func SDC
# without the two input delays of s_axis_tdata[7]: "1 ports without a delay besides scan_clk
# {s_axis_tdata[7]}", exit 1.
foreach name {VIEWS_DIR CORNER MODE DESIGN_NAME SLOW_LIBS FAST_LIBS} {
    if {![info exists ::env($name)]} {
        puts "FAIL $name is not set"
        exit 1
    }
}
set views $::env(VIEWS_DIR)
set top $::env(DESIGN_NAME)
set sdc $views/${top}_$::env(MODE).sdc
foreach file [list $sdc $views/$top.v $views/${top}_$::env(CORNER).spef] {
    if {![file readable $file]} {
        puts "FAIL $file can't be read"
        exit 1
    }
}
set source [open $sdc]
set text [read $source]
close $source
if {[regexp -line {^\s*source\s} $text]} {
    puts "FAIL $sdc sources another file"
    exit 1
}
foreach lib [expr {$::env(CORNER) eq "slow" ? $::env(SLOW_LIBS) : $::env(FAST_LIBS)}] {
    read_liberty $lib
}
read_verilog $views/$top.v
link_design $top
read_spef $views/${top}_$::env(CORNER).spef
if {[catch {read_sdc $sdc} message]} {
    puts "FAIL $sdc does not read alone: $message"
    exit 1
}
# Every port but the clocks must have its delay from this file: check_setup lists a port
# without one, and only the other mode's clock pin may stand there.
set log [file join [file dirname $sdc] logs check_setup_$::env(MODE)_$::env(CORNER).txt]
sta::redirect_file_begin $log
check_setup -verbose -no_input_delay -no_output_delay
sta::redirect_file_end
set source [open $log]
set listed [regexp -all -inline {\S+} [read $source]]
close $source
set other [expr {$::env(MODE) eq "func" ? "scan_clk" : "clk"}]
set strays {}
foreach word $listed {
    if {[llength [get_ports -quiet $word]] && $word ne $other} {
        lappend strays $word
    }
}
report_worst_slack -max -digits 2
report_worst_slack -min -digits 2
puts [format "%s %s %s: %d ports without a delay besides %s %s" $top $::env(MODE) $::env(CORNER) \
    [llength $strays] $other [lrange $strays 0 5]]
if {[llength $strays]} {
    puts "FAIL ports without a delay"
    exit 1
}
puts "PASS hand-off SDC $sdc reads alone"
