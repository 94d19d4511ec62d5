# Pin-access unroute of the release 1.2 ECO layout; not part of the build or of CI
#
# At commit d6fa067 (release 1.2) flow/albite_fde/functional_eco.tcl ran this block in its unroute
# step, between the checks of the new cells and eco_round_unroute, with $block, $::changed_nets and
# $routed as that script sets them. Every incremental routing round on the release 1.2 base stopped
# once on the pin below (DRT-1231) and routed clean in a second session with its net unrouted too,
# so the ECO unrouted that net ahead. The layout built with the room around sched has other
# placements, and flow/lib/eco_route.sh still unroutes any net whose pin loses access in a session.
# A pin that is gone is only reported.
set access_pins [list {u_eq.equalized\[3\]\[18\]$_SDFFE_PP0P_/D}]
set access_nets {}
foreach pin_name $access_pins {
    set slash [string last / $pin_name]
    set inst [$block findInst [string range $pin_name 0 $slash-1]]
    set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $pin_name $slash+1 end]]}]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        utl::warn FLW 70 "$pin_name is not a connected pin of this database; nothing unrouted for it"
        continue
    }
    if {![dict exists $::changed_nets [[$iterm getNet] getName]]} {
        lappend access_nets [$iterm getNet]
    }
}
if {$routed} {
    foreach net $access_nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
}
