# What the change order freezes and sign-off's [frozen] table has no key for: the ECO database
# against the base database it started from.
#   ECO_DB   the ECO revision's routed database
#   BASE_DB  the base revision's final database
# Macros must stand where they stood, with the same orientation; the power grid (every special
# wire and via of the supply nets) must be the same shape for shape; no base cell may be removed;
# the base cells other than fill must keep their masters. Exit 1 on any difference, or when a database can't be read.
# Seen to fail on a copy of the ECO's placed database with cap0.u_macro moved one site east, one VDD
# shape removed and _110421_ swapped to its SL flavour: eco_macros, eco_power_grid and
# eco_base_masters failed, exit 1.
set failures 0
proc result {ok name detail} {
    puts [format "%-4s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
    if {!$ok} {
        incr ::failures
    }
}

proc open_block {path} {
    if {![file exists $path]} {
        puts "FAIL database: $path is missing"
        exit 1
    }
    set db [odb::dbDatabase_create]
    if {[catch {odb::read_db $db $path} message]} {
        puts "FAIL database: $path can't be read: $message"
        exit 1
    }
    return [[$db getChip] getBlock]
}

proc fill {master} {
    return [expr {[$master getType] eq "CORE_SPACER"}]
}

# Every shape of the supply nets' special wiring, as text, sorted.
proc grid_shapes {block} {
    set shapes {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
            continue
        }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    set via [expr {[$box getTechVia] ne "NULL" ? [[$box getTechVia] getName] : [[$box getBlockVia] getName]}]
                    lappend shapes "[$net getName] via $via [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
                } else {
                    lappend shapes "[$net getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
                }
            }
        }
    }
    return [lsort $shapes]
}

set eco [open_block $::env(ECO_DB)]
set base [open_block $::env(BASE_DB)]
puts "info ECO database $::env(ECO_DB), base database $::env(BASE_DB)"

# macros
set macros 0
set moved {}
foreach inst [$base getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    incr macros
    set now [$eco findInst [$inst getName]]
    if {$now eq "NULL" || [$now getLocation] ne [$inst getLocation] || [$now getOrient] ne [$inst getOrient]
        || [$now getPlacementStatus] ne [$inst getPlacementStatus]} {
        lappend moved [$inst getName]
    }
}
result [expr {$macros > 0 && ![llength $moved]}] eco_macros "$macros macros in the base, [llength $moved] moved, turned or missing [lrange $moved 0 2]"

# power grid
set was [grid_shapes $base]
set now [grid_shapes $eco]
set differ 0
if {$was ne $now} {
    set count [dict create]
    foreach shape $was {
        dict incr count $shape 1
    }
    foreach shape $now {
        dict incr count $shape -1
    }
    dict for {shape balance} $count {
        if {$balance != 0} {
            incr differ
        }
    }
}
result [expr {[llength $was] > 0 && $was eq $now}] eco_power_grid "[llength $was] supply shapes in the base, [llength $now] in the ECO, $differ differ"

# base cells
set removed {}
set swapped {}
foreach inst [$base getInsts] {
    if {[fill [$inst getMaster]]} {
        continue
    }
    set now [$eco findInst [$inst getName]]
    if {$now eq "NULL"} {
        lappend removed [$inst getName]
    } elseif {[[$now getMaster] getName] ne [[$inst getMaster] getName]} {
        lappend swapped [$inst getName]
    }
}
result [expr {![llength $removed]}] eco_base_cells "[llength $removed] base cells removed [lrange $removed 0 2]"
result [expr {![llength $swapped]}] eco_base_masters "[llength $swapped] base cells changed master [lrange $swapped 0 2]"

if {$failures} {
    puts "ECO frozen check: $failures failed"
    exit 1
}
puts "ECO frozen check: passed"
