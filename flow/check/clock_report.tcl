# Clock latency and skew at the flops and SRAMs, one mode and one corner per session
# Seen to fail on the placed database (cap0.clk drives 4480 clock pins), on a missing and a corrupt
# database, and with an SDC that creates no clock.
source flow/lib/common.tcl

set lines {}
proc say {text} {
    lappend ::lines $text
    puts $text
}
proc finish {status} {
    if {[info exists ::env(CLOCK_REPORT)] && $::env(CLOCK_REPORT) ne ""} {
        set file [open $::env(CLOCK_REPORT) w]
        puts $file [join $::lines \n]
        close $file
    }
    exit $status
}
proc fail {text} {
    say "FAIL $text"
    finish 1
}

# mode and corner
set mode [expr {[info exists ::env(CLOCK_MODE)] ? $::env(CLOCK_MODE) : "func"}]
set corner [expr {[info exists ::env(CLOCK_CORNER)] ? $::env(CLOCK_CORNER) : "slow"}]
set clocks {func clk shift scan_clk}
set sdc_files [dict create func $::env(SDC_FUNC) shift $::env(SDC_SHIFT)]
if {![dict exists $clocks $mode]} {
    fail "mode $mode is not func or shift"
}
if {$corner ni {slow fast}} {
    fail "corner $corner is not slow or fast"
}
set clock_name [dict get $clocks $mode]

# database
# CHECK_DB is a stage name (cts, route) or a path, cts by default.
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "cts"}]
if {[regexp {^[a-z]+$} $database]} {
    set database [expr {$database eq "route" ? "$::build/route/final.odb" : "$::build/$database/$database.odb"}]
}
if {![file readable $database]} {
    fail "database $database can't be read"
}
foreach lib [expr {$corner eq "slow" ? $::env(SLOW_LIBS) : $::env(FAST_LIBS)}] {
    read_liberty $lib
}
if {[catch {read_db $database} message]} {
    fail "database $database: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
    fail "database $database holds no block"
}

# parasitics
# A routed database takes the SPEF beside it. Without one, and before routing, wires are estimated
# from the placement.
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
# CHECK_SPEF names the parasitics when they are not beside the database.
set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : "[file rootname $database].spef"}]
if {$routed && [file readable $spef]} {
    read_spef $spef
    set parasitics "extracted ($spef)"
} else {
    set_wire_parasitics
    estimate_parasitics -placement
    set parasitics [expr {$routed ? "estimated from the placement, because $spef is missing" : "estimated from the placement"}]
}

# constraints
# Derates come off after the SDC is read, so the latencies are nominal and skew is not widened by OCV.
set ::clock_tree_built 1
read_sdc [dict get $sdc_files $mode]
unset_timing_derate
if {[llength [all_clocks]] == 0 || [sta::find_clock $clock_name] eq "NULL"} {
    fail "no clock $clock_name in mode $mode"
}

say "clock report: $database, mode $mode ($clock_name), $corner corner, parasitics $parasitics"
say "latency from the $clock_name port to each clock pin, rising edge, in ps, without derates"

# tree present
# A net that feeds more than 100 clock pins has not been buffered, so the tree was never built.
set sinks {}
foreach pin [sta::all_registers -clock_pins] {
    set net [$pin net]
    if {$net ne "NULL"} {
        dict incr sinks [get_full_name $net]
    }
}
set largest 0
set largest_net ""
dict for {net count} $sinks {
    if {$count > $largest} {
        set largest $count
        set largest_net $net
    }
}
if {$largest == 0} {
    fail "no register clock pin found"
}
if {$largest > 100} {
    fail "no clock tree: $largest_net drives $largest clock pins"
}

# latencies
# The arrivals exist only once a full search has run.
sta::worst_slack_cmd max
proc latency {pin} {
    set vertex [lindex [$pin vertices] 0]
    set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
    if {$path eq "NULL" || ![regexp "\\m$::clock_name \\^ \\(clock prop\\)" [$path tag]]} {
        return ""
    }
    return [expr {[$path arrival] * 1e12}]
}

set flops {}
set srams {}
set unclocked {}
foreach pin [sta::all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    set name [$inst getName]
    if {[string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set time [latency $pin]
    if {$time eq ""} {
        lappend unclocked [get_full_name $pin]
        continue
    }
    if {[[$inst getMaster] isBlock]} {
        dict set srams $name $time
    } else {
        dict set flops $name $time
    }
}
if {[llength $unclocked]} {
    fail "[llength $unclocked] clock pins without a propagated $clock_name arrival: [lrange $unclocked 0 4]"
}
if {![dict size $flops] || [dict size $srams] != 13} {
    fail "found [dict size $flops] flops and [dict size $srams] of 13 SRAMs on $clock_name"
}

proc summary {label times {note ""}} {
    set values [dict values $times]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    say [string trimright [format "%-8s %6d %8.1f %8.1f %8.1f %8.1f  %s" $label [llength $values] $low $mean $high [expr {$high - $low}] $note]]
}
say ""
say [format "%-8s %6s %8s %8s %8s %8s" group pins min mean max skew]
summary flops $flops
summary srams $srams
summary all [dict merge $flops $srams]

# gated against ungated flops
# Each flop is grouped by the clock gate above it in the tree, or as ungated. The copies of a gate
# that the tree stage makes at the leaves count with it.
proc gate_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ungated
        }
        set cell [$driver getInst]
        if {[string match ICG* [[$cell getMaster] getName]]} {
            regsub {_leaf_[0-9]+$} [$cell getName] {} gate
            return $gate
        }
        set next NULL
        foreach iterm [$cell getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                set next [$iterm getNet]
            }
        }
        set net $next
    }
    return ungated
}
set groups [dict create]
dict for {name time} $flops {
    dict set groups [gate_of [$block findInst $name]] $name $time
}
say ""
say "flops by clock gate (ungated: no gate between the clock mux and the flop)"
say [format "%-8s %6s %8s %8s %8s %8s  %s" group pins min mean max skew gate]
set ungated_times [dict get $groups ungated]
set ungated_mean [expr {[tcl::mathop::+ {*}[dict values $ungated_times]] / [dict size $ungated_times]}]
summary ungated $ungated_times
set gated_times [dict create]
foreach gate [lsort [dict keys $groups]] {
    if {$gate eq "ungated"} {
        continue
    }
    set times [dict get $groups $gate]
    set gated_times [dict merge $gated_times $times]
    summary gated $times $gate
}
summary gated $gated_times "all gates"
set gated_mean [expr {[tcl::mathop::+ {*}[dict values $gated_times]] / [dict size $gated_times]}]
say [format "gated minus ungated mean arrival: %.1f ps" [expr {$gated_mean - $ungated_mean}]]

# SRAMs against their wrapper registers
# Each SRAM input is traced back through buffers and inverters to the register that drives it.
say ""
say "SRAM clock pin against the mean of the wrapper registers that drive its inputs (negative is earlier)"
say [format "%-10s %8s %10s %10s %8s" sram sram registers count offset]
set offsets {}
dict for {name time} $srams {
    set registers {}
    foreach iterm [[$block findInst $name] getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "clk" || [$iterm getNet] eq "NULL"} {
            continue
        }
        set net [$iterm getNet]
        for {set depth 0} {$depth < 16} {incr depth} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} {
                break
            }
            set inst [$driver getInst]
            if {[[$inst getMaster] isSequential]} {
                if {[dict exists $flops [$inst getName]]} {
                    dict set registers [$inst getName] [dict get $flops [$inst getName]]
                }
                break
            }
            set inputs {}
            foreach pin [$inst getITerms] {
                if {[$pin isInputSignal]} {
                    lappend inputs $pin
                }
            }
            if {[llength $inputs] != 1} {
                break
            }
            set net [[lindex $inputs 0] getNet]
        }
    }
    if {![dict size $registers]} {
        fail "no register found behind the inputs of $name"
    }
    set values [dict values $registers]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set offset [expr {$time - $mean}]
    lappend offsets $offset
    say [format "%-10s %8.1f %10.1f %10d %8.1f" [lindex [split $name ./] 0] $time $mean [llength $values] $offset]
}
# The plan taps the SRAM clock about 30 ps early for their input hold. That hold is judged by
# sign-off's FF timing, so the offset is reported here and not judged.
say [format "SRAM minus wrapper registers: min %.1f, mean %.1f, max %.1f ps (planned about -30)" [tcl::mathfunc::min {*}$offsets] \
    [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}] [tcl::mathfunc::max {*}$offsets]]
finish 0
