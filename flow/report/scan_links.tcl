# Hold slack and clock skew of every scan link at the fast corner, from a views folder (VIEWS_DIR)

foreach name {VIEWS_DIR DESIGN_NAME FAST_LIBS} {
    if {![info exists ::env($name)]} {
        puts "FAIL $name is not set"
        exit 1
    }
}
set views $::env(VIEWS_DIR)
set top $::env(DESIGN_NAME)
foreach file [list $views/$top.v $views/${top}_fast.spef $views/${top}_shift.sdc] {
    if {![file readable $file]} {
        puts "FAIL $file can't be read"
        exit 1
    }
}
foreach lib $::env(FAST_LIBS) {
    read_liberty $lib
}
read_verilog $views/$top.v
link_design $top
read_spef $views/${top}_fast.spef
read_sdc $views/${top}_shift.sdc

proc driver_of {pin} {
    set net [get_nets -of_objects $pin]
    foreach driver [get_pins -of_objects $net -filter "direction==output"] {
        return $driver
    }
    return ""
}

# links
# The slack is read first. With the arrivals asked for first, the timer crashed on this netlist.
# Each SI pin is walked back through the hold cells in front of it to the QN that launches it.
set links 0
set buffered 0
set cells 0
set skews [dict create]
set unbuffered_slacks {}
foreach pin [get_pins -hierarchical */SI] {
    regsub {/SI$} [get_full_name $pin] {} capture
    set slack [get_property $pin slack_min]
    set driver [driver_of $pin]
    set count 0
    while {$driver ne "" && ![string match */QN [get_full_name $driver]] && $count < 20} {
        incr count
        regsub {/Y$} [get_full_name $driver] {} buffer
        set driver [driver_of [get_pins $buffer/A]]
    }
    if {$driver eq "" || ![string match */QN [get_full_name $driver]]} {
        continue
    }
    regsub {/QN$} [get_full_name $driver] {} launch
    set skew [expr {[get_property [get_pins $capture/CLK] arrival_min_rise] - [get_property [get_pins $launch/CLK] arrival_min_rise]}]
    set bucket [expr {$skew < -5 ? "below -5" : $skew < 0 ? "-5 to 0" : $skew < 5 ? "0 to 5" : $skew < 10 ? "5 to 10" : "10 and more"}]
    dict incr skews "$bucket links"
    dict incr skews "$bucket cells" $count
    incr links
    if {$count} {
        incr buffered
        incr cells $count
    } else {
        lappend unbuffered_slacks $slack
    }
}
if {!$links} {
    puts "FAIL no scan link found in $views/$top.v"
    exit 1
}

puts "scan links at FF, shift mode: $links links, $buffered with buffers in front, $cells buffers (hold cells and repair buffers)"
puts [format "%-12s %7s %10s" "skew ps" links buffers]
foreach bucket {"below -5" "-5 to 0" "0 to 5" "5 to 10" "10 and more"} {
    set count [expr {[dict exists $skews "$bucket links"] ? [dict get $skews "$bucket links"] : 0}]
    set held [expr {[dict exists $skews "$bucket cells"] ? [dict get $skews "$bucket cells"] : 0}]
    puts [format "%-12s %7d %10d" $bucket $count $held]
}
set sorted [lsort -real $unbuffered_slacks]
set size [llength $sorted]
if {$size} {
    puts [format "links without buffers: %d, hold slack min %.1f ps, 10%% %.1f ps, median %.1f ps" $size \
        [lindex $sorted 0] [lindex $sorted [expr {$size / 10}]] [lindex $sorted [expr {$size / 2}]]]
}
