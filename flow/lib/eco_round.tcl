# One incremental routing round on a routed and filled database
# The edits go between eco_round_begin and eco_round_end. Only the nets that eco_round_end is given
# lose their wires, so detailed routing works on them and leaves the rest as routed.

proc eco_fillers {} {
    set fillers {}
    foreach flavor {L R SL} {
        foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
            lappend fillers ${cell}_ASAP7_75t_$flavor
        }
    }
    return $fillers
}

proc eco_round_begin {} {
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
        -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
    remove_fillers
    global_route -start_incremental
    set ::eco_round_start [clock seconds]
}

# Legalizes the new and moved cells alone: every other cell is locked for the placer.
proc eco_legalize {new_cells} {
    set locked {}
    set keep [dict create]
    foreach inst $new_cells {
        dict set keep [$inst getName] 1
    }
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $keep [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

# Takes the wires off the changed nets and ends the global routing round, which gives those nets
# new guides. The database is then written for eco_route.tcl, which routes it in sessions of its own.
proc eco_round_unroute {nets} {
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental
    utl::info FLW 60 "[llength $nets] nets unrouted for the round, [expr {[clock seconds] - $::eco_round_start}] s since it began"
}

# The trial edit routes in its own session.
proc eco_round_end {nets report_dir} {
    eco_round_unroute $nets
    detailed_route -output_drc $report_dir/drc.rpt -verbose 1
    utl::info FLW 61 "detailed route done, [expr {[clock seconds] - $::eco_round_start}] s since the round began"
    filler_placement [eco_fillers]
    global_connect
    check_placement -verbose
}
