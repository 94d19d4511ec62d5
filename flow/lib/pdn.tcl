# Power grid stage
source flow/lib/common.tcl

load_stage floorplan
source $::env(BLOCK_DIR)/pdn.tcl
pdngen
check_power_grid -net VDD
check_power_grid -net VSS

# Every cell and macro must have both supplies.
set open {}
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
if {[llength $open]} {
    error "[llength $open] supply pins unconnected: [lrange $open 0 9]"
}
save_stage pdn
