# Congestion map from the global routes
# Sourced after global_route, with $reports set by the stage. The guides and the facts below
# (gcell grid, tracks, macros and the blockages on the signal layers) are all the map needs.
set congestion_layers {M2 M3 M4 M5 M6 M7}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set gcells [$block getGCellGrid]
if {$gcells eq "NULL"} {
    error "congestion map: the block has no gcell grid, so global_route has not run"
}
write_guides $reports/route.guide

set facts [open $reports/congestion.facts w]
puts $facts "dbu [$block getDbUnitsPerMicron]"
set die [$block getDieArea]
puts $facts "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"

# gcells and tracks
puts $facts "gcell_x [$gcells getGridX]"
puts $facts "gcell_y [$gcells getGridY]"
foreach name $congestion_layers {
    set layer [$tech findLayer $name]
    set tracks [$block findTrackGrid $layer]
    if {$tracks eq "NULL"} {
        error "congestion map: no track grid on $name"
    }
    if {[$layer getDirection] eq "HORIZONTAL"} {
        puts $facts "tracks $name horizontal [$tracks getGridY]"
    } else {
        puts $facts "tracks $name vertical [$tracks getGridX]"
    }
}

# macros and their obstructions
# Obstructions are moved by the macro origin alone, which holds for R0, the only orientation
# the floorplan uses.
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    if {[$inst getOrient] ne "R0"} {
        error "congestion map: macro [$inst getName] is [$inst getOrient], not R0"
    }
    set box [$inst getBBox]
    puts $facts "macro [$inst getName] [$master getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    lassign [$inst getLocation] x y
    foreach obstruction [$master getObstructions] {
        set layer [$obstruction getTechLayer]
        if {$layer ne "NULL" && [$layer getName] in $congestion_layers} {
            puts $facts [format "blockage %s %d %d %d %d" [$layer getName] \
                [expr {[$obstruction xMin] + $x}] [expr {[$obstruction yMin] + $y}] \
                [expr {[$obstruction xMax] + $x}] [expr {[$obstruction yMax] + $y}]]
        }
    }
}

# power grid wires
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                continue
            }
            set layer [$box getTechLayer]
            if {[$layer getName] in $congestion_layers} {
                puts $facts "blockage [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
            }
        }
    }
}
close $facts

set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
exec $python flow/lib/congestion_map.py $reports/route.guide $reports/congestion.facts \
    --adjustment 0.25 --output $reports/congestion_map >@ stdout 2>@ stderr
