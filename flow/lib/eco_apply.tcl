# Applies the timing ECO's flavor swaps to the routed database
# Extraction in the ECO session drops the router's patches from the database that it would write
# (KLayout then joins short M2 segments when the GDS is streamed), so the swaps are made again here
# on a database that was never extracted.
source flow/lib/common.tcl

read_db $::build/route/final.odb
set block [ord::get_db_block]
set count 0
set swaps [open $::build/eco/swaps.rpt]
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
write_db $::build/eco/final.odb
write_verilog $::build/eco/final.v
