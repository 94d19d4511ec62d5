# Grant loop slack and the position of sched on one database, slow corner
# Seen to fail on the placed database of a netlist without sched (no sched registers found).
source flow/lib/common.tcl

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$::build/eco/final.odb"}]
if {![file readable $database]} {
    puts "FAIL database $database can't be read"
    exit 1
}
read_slow_corner
read_db $database
set block [ord::get_db_block]
# CHECK_SPEF names the parasitics when they are not beside the database.
set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : "[file rootname $database].spef"}]
if {[file readable $spef]} {
    read_spef $spef
    set parasitics "extracted ($spef)"
} else {
    set_wire_parasitics
    estimate_parasitics -placement
    set parasitics "estimated from the placement"
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
puts "grant loop: $database, slow corner, parasitics $parasitics"

# position of sched
set sched $::env(SCHED_INSTANCE)
set xs {}
set ys {}
foreach inst [$block getInsts] {
    if {[string first "$sched." [$inst getName]] == 0 && [[$inst getMaster] isSequential]} {
        set box [$inst getBBox]
        lappend xs [um [expr {([$box xMin] + [$box xMax]) / 2}]]
        lappend ys [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
}
if {[llength $xs] < 10} {
    puts "FAIL only [llength $xs] registers of $sched found"
    exit 1
}
set xs [lsort -real $xs]
set ys [lsort -real $ys]
set middle [expr {[llength $xs] / 2}]
set centre_x [lindex $xs $middle]
set centre_y [lindex $ys $middle]
puts [format "%s registers: %d, median (%.1f, %.1f) um, middle half x %.1f to %.1f, y %.1f to %.1f" $sched [llength $xs] \
    $centre_x $centre_y [lindex $xs [expr {[llength $xs] / 4}]] [lindex $xs [expr {3 * [llength $xs] / 4}]] \
    [lindex $ys [expr {[llength $ys] / 4}]] [lindex $ys [expr {3 * [llength $ys] / 4}]]]
set total 0.0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [[$inst findITerm clk] getBBox]
    set distance [expr {abs([um [$box xMin]] - $centre_x) + abs([um [$box yMin]] - $centre_y)}]
    set total [expr {$total + $distance}]
    puts [format "  %-16s pins at (%.1f, %.1f) um, %.1f um from the median" [$inst getName] [um [$box xMin]] [um [$box yMin]] $distance]
}
puts [format "sum of distances to the 13 macros' pins: %.1f um" $total]

# slack of the loop
# The loop starts and ends at sched's registers and at the wrappers' registers. The capture unit's
# queue registers take the write grant as well.
proc loop_slack {label from to} {
    if {$from eq ""} {
        set paths [find_timing_paths -path_delay max -to $to -group_path_count 1]
    } else {
        set paths [find_timing_paths -path_delay max -from $from -to $to -group_path_count 1]
    }
    if {![llength $paths]} {
        puts "FAIL $label: no path"
        incr ::failures
        return
    }
    set path [lindex $paths 0]
    puts [format "%-42s %7.1f ps  %s" $label [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}
set failures 0
set sched_clocks [get_pins $sched.*/CLK]
set wrapper_d [get_pins -quiet [list cap?.*/D fe?.*/D ie?.*/D est?.*/D ref_ram.*/D]]
loop_slack "to sched's registers" "" [get_pins $sched.*/D]
loop_slack "sched to the wrapper registers" $sched_clocks $wrapper_d
loop_slack "sched to the capture unit's registers" $sched_clocks [get_pins u_capture.*/D]
exit [expr {$failures ? 1 : 0}]
