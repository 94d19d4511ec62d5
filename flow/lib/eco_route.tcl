# One detailed routing session of an ECO round, on the database that eco_round_unroute wrote
# The router can stop on a pin without an access point on a net that the round did not touch
# (DRT-1231). That net then loses its wires as well, keeps its guides, and the next session routes
# it with the changed nets. eco_route.sh runs the sessions.
source flow/lib/common.tcl
source flow/lib/eco_round.tcl

set out $::env(ECO_OUT)
set try $::env(ECO_TRY)
read_slow_corner
read_db $out/edited.odb
set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set start [clock seconds]

proc read_names {path} {
    set names {}
    if {[file exists $path]} {
        set source [open $path]
        foreach line [split [read $source] \n] {
            if {[string trim $line] ne ""} {
                lappend names [string trim $line]
            }
        }
        close $source
    }
    return $names
}

set access_nets [read_names $out/access_nets.txt]
foreach name $access_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "no net $name in the edited database"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
utl::info FLW 64 "routing session $try: [llength [read_names $out/changed_nets.txt]] changed nets and [llength $access_nets] nets unrouted for pin access"

set log $out/route_try$try.log
utl::teeFileBegin $log
set failed [catch {detailed_route -output_drc $out/drc.rpt -verbose 1} message]
utl::teeFileEnd
if {$failed} {
    set source [open $log]
    set text [read $source]
    close $source
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text]
    if {$pins eq ""} {
        error "detailed route stopped: $message"
    }
    set listing [open $out/access_nets.txt a]
    foreach {match pin} $pins {
        set slash [string last / $pin]
        set inst [$block findInst [string range $pin 0 $slash-1]]
        if {$inst eq "NULL"} {
            error "DRT-1231 names $pin, whose instance is not in the database"
        }
        set iterm [$inst findITerm [string range $pin $slash+1 end]]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            error "DRT-1231 names $pin, which is not a connected pin"
        }
        set name [[$iterm getNet] getName]
        if {$name in $access_nets} {
            error "$pin has no access point although its net $name was unrouted in this session"
        }
        puts $listing $name
        utl::warn FLW 65 "session $try stopped after [expr {[clock seconds] - $start}] s: $pin has no access point, its net $name is unrouted for the next session"
    }
    close $listing
    exit 3
}
utl::info FLW 61 "detailed route done in session $try, [expr {[clock seconds] - $start}] s"
filler_placement [eco_fillers]
global_connect
check_placement -verbose
check_antennas -report_file $out/antennas.rpt
write_db $out/final.odb
write_verilog $out/final.v

set drc [open $out/drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $drc]]
close $drc
set report [open $out/layout.rpt a]
puts $report "routing sessions: $try"
puts $report "nets unrouted for pin access (DRT-1231): [llength $access_nets]"
foreach name $access_nets {
    puts $report "  $name"
}
puts $report "routing violations: $violations"
close $report
