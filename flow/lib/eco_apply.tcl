# Applies the timing ECO to the routed database: the flavor swaps, then the split buffers
# Extraction in the ECO session drops the router's patches from the database that it would write
# (KLayout then joins short M2 segments when the GDS is streamed), so the swaps are made again here
# on a database that was never extracted. Swaps alone keep every wire, and the database is written
# as final.odb. Split buffers need a routing round: the changed nets lose their wires, the database
# is written as edited.odb, and flow/lib/eco_route.sh routes it into final.odb.
source flow/lib/common.tcl
source flow/lib/eco_round.tcl
source $::env(BLOCK_DIR)/eco.tcl

set reports $::build/eco
foreach stale {final.odb final.v edited.odb edited.v changed_nets.txt layout.rpt} {
    file delete -force $reports/$stale
}
read_slow_corner
read_db $::build/route/final.odb
set block [ord::get_db_block]
set count 0
set swaps [open $reports/swaps.rpt]
while {[gets $swaps line] >= 0} {
    if {[string match #* $line] || [string trim $line] eq ""} {
        continue
    }
    lassign [regexp -all -inline {\S+} $line] name from to
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $from} {
        error "ECO swap $name: no such instance of $from in the routed database"
    }
    $inst swapMaster [[ord::get_db] findMaster $to]
    incr count
}
close $swaps
utl::info FLW 54 "$count flavor swaps applied"

# split buffers
set splits {}
set source [open $reports/splits.rpt]
while {[gets $source line] >= 0} {
    if {![string match #* $line] && [string trim $line] ne ""} {
        lappend splits [regexp -all -inline {\S+} $line]
    }
}
close $source
if {![llength $splits]} {
    write_db $reports/final.odb
    write_verilog $reports/final.v
} else {
    eco_round_begin
    set new_cells {}
    set changed [dict create]
    foreach split $splits {
        set pins [lassign $split net_name buffer x y]
        set net [$block findNet $net_name]
        if {$net eq "NULL"} {
            error "ECO split $buffer: no net $net_name in the routed database"
        }
        foreach pin_name $pins {
            set pin [get_pins -quiet $pin_name]
            if {$pin eq "" || [[sta::sta_to_db_pin $pin] getNet] ne $net} {
                error "ECO split $buffer: $pin_name is not a load of $net_name"
            }
        }
        dict set changed $net_name $net
        # insert_buffer appends a number to both names.
        insert_buffer -buffer_cell $::eco_split_cell -load_pins [get_pins $pins] -location [list $x $y] \
            -buffer_name ${buffer}_ -net_name ${buffer}_net_
        set driver [[[sta::sta_to_db_pin [get_pins [lindex $pins 0]]] getNet] getFirstOutput]
        set inst [expr {$driver eq "NULL" ? "NULL" : [$driver getInst]}]
        if {$inst eq "NULL" || ![string match ${buffer}_* [$inst getName]]} {
            error "ECO split: buffer $buffer was not inserted ahead of [lindex $pins 0]"
        }
        lappend new_cells $inst
        set out_net [[$inst findITerm Y] getNet]
        dict set changed [$out_net getName] $out_net
    }
    eco_legalize $new_cells
    global_connect
    foreach inst $new_cells {
        if {[$inst getPlacementStatus] ne "PLACED"} {
            error "ECO split: [$inst getName] is [$inst getPlacementStatus] after legalization"
        }
    }
    set nets [dict values $changed]
    eco_round_unroute $nets
    write_db $reports/edited.odb
    write_verilog $reports/edited.v
    set listing [open $reports/changed_nets.txt w]
    foreach name [lsort [dict keys $changed]] {
        puts $listing $name
    }
    close $listing
    set report [open $reports/layout.rpt w]
    puts $report "split buffers: [llength $new_cells] ($::eco_split_cell)"
    foreach inst $new_cells {
        set box [$inst getBBox]
        puts $report "  [$inst getName] at [um [$box xMin]] [um [$box yMin]]"
    }
    puts $report "changed nets: [llength $nets]"
    close $report
    utl::info FLW 68 "[llength $new_cells] split buffers placed, [llength $nets] nets to route"
}
