# Cell, pin and scan-link tables of one database for the recovery report (RECOVERY_DB, RECOVERY_DIR)

foreach name {RECOVERY_DB RECOVERY_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL $name is not set"
        exit 1
    }
}
set database $::env(RECOVERY_DB)
set out $::env(RECOVERY_DIR)
if {![file readable $database]} {
    puts "FAIL $database can't be read"
    exit 1
}
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL" || [llength [$block getInsts]] == 0} {
    puts "FAIL $database holds no placed block"
    exit 1
}
file mkdir $out
set microns [$block getDbUnitsPerMicron]

proc clean {name} {
    return [string map {\\ {}} $name]
}

proc is_buffer {inst} {
    return [regexp {^(BUF|HB|DLY)} [[$inst getMaster] getName]]
}

# scan links
# Returns the SI pins that a net reaches through buffers alone, and how many other loads it has
# on the way. Nets are remembered, since a buffer chain is walked once from each of its buffers.
proc scan_reach {net} {
    if {[dict exists $::reach $net]} {
        return [dict get $::reach $net]
    }
    dict set ::reach $net [list {} 0]
    set targets {}
    set others 0
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] ne "INPUT"} {
            incr others
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI" && [string match SDF* [[$inst getMaster] getName]]} {
            lappend targets [clean [$inst getName]]
        } elseif {[is_buffer $inst]} {
            set next "NULL"
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal]} {
                    set next [$output getNet]
                }
            }
            if {$next eq "NULL"} {
                continue
            }
            lassign [scan_reach $next] far_targets far_others
            lappend targets {*}$far_targets
            incr others $far_others
        } else {
            incr others
        }
    }
    dict set ::reach $net [list $targets $others]
    return [list $targets $others]
}
set ::reach [dict create]

# cells
set cells [open $out/cells.tsv w]
set columns {instance master type area_um2 status source outputs output_net output_sigtype scan_si other_loads}
puts $cells [join $columns \t]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $microns / $microns}]
    set output_net "NULL"
    set outputs 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            incr outputs
            if {$output_net eq "NULL"} {
                set output_net [$iterm getNet]
            }
        }
    }
    set net_name -
    set sigtype -
    set scan_si -
    set other_loads -
    if {$output_net ne "NULL"} {
        set net_name [clean [$output_net getName]]
        set sigtype [$output_net getSigType]
        if {[is_buffer $inst]} {
            lassign [scan_reach $output_net] targets other_loads
            if {[llength $targets] > 0} {
                set scan_si [join $targets ,]
            }
        }
    }
    puts $cells [join [list [clean [$inst getName]] [$master getName] [$master getType] [format %.6f $area] \
        [$inst getPlacementStatus] [$inst getSourceType] $outputs $net_name $sigtype $scan_si $other_loads] \t]
}
close $cells

# pins
# One line per net connection, so the report can follow nets without another session.
set pins [open $out/pins.tsv w]
puts $pins [join {net sigtype instance pin role} \t]
foreach net [$block getNets] {
    set sigtype [$net getSigType]
    if {$sigtype in {POWER GROUND}} {
        continue
    }
    set name [clean [$net getName]]
    foreach iterm [$net getITerms] {
        set role [expr {[$iterm isOutputSignal] ? "driver" : "load"}]
        puts $pins [join [list $name $sigtype [clean [[$iterm getInst] getName]] [[$iterm getMTerm] getName] $role] \t]
    }
    foreach bterm [$net getBTerms] {
        set role [expr {[$bterm getIoType] eq "INPUT" ? "driver" : "load"}]
        puts $pins [join [list $name $sigtype PORT [clean [$bterm getName]] $role] \t]
    }
}
close $pins

# masters of every library, for the synthesis netlist's areas
set masters [open $out/masters.tsv w]
puts $masters [join {master type area_um2} \t]
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        set area [expr {double([$master getWidth]) * [$master getHeight] / $microns / $microns}]
        puts $masters [join [list [$master getName] [$master getType] [format %.6f $area]] \t]
    }
}
close $masters

set source [open $out/database.txt w]
puts $source "database\t[file normalize $database]"
puts $source "bytes\t[file size $database]"
puts $source "modified\t[clock format [file mtime $database] -format {%Y-%m-%d %H:%M:%S}]"
puts $source "instances\t[llength [$block getInsts]]"
close $source
puts "recovery tables of $database written to $out"
