# Scan flop swap by odb, because scan_replace does not handle this kit's SDFH cells

# Every DFFHQNxN becomes SDFHxN of the same flavor (same QN polarity, with SE and SI added).
# SE goes to scan_en. SI is tied back to the flop's own QN until the chains are stitched, which
# keeps the net local and leaves placement undisturbed.
proc swap_scan_flops {} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set scan_enable [[$block findBTerm scan_en] getNet]
    if {$scan_enable eq "NULL"} {
        error "scan_en drives nothing, so the scan flops have no enable"
    }

    set flops {}
    foreach inst [$block getInsts] {
        if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive flavor]} {
            lappend flops [list $inst SDFHx${drive}_ASAP7_75t_$flavor]
        }
    }

    foreach entry $flops {
        lassign $entry inst scan_name
        set scan_master [$db findMaster $scan_name]
        if {$scan_master eq "NULL"} {
            error "no scan flop $scan_name"
        }
        set name [$inst getName]
        set nets {}
        foreach pin {D CLK QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst

        set flop [odb::dbInst_create $block $scan_master $name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} {
                [$flop findITerm $pin] connect $net
            }
        }
        [$flop findITerm SE] connect $scan_enable
        set output [dict get $nets QN]
        if {$output eq "NULL"} {
            set output [odb::dbNet_create $block "${name}_scan_loop"]
            [$flop findITerm QN] connect $output
        }
        [$flop findITerm SI] connect $output
    }

    # Any other flop type would be left out of the chains.
    set left {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[regexp {^(DFF|DHL|DLL)} $master]} {
            lappend left "[$inst getName] ($master)"
        }
    }
    if {[llength $left]} {
        error "flops without a scan twin: [join [lrange $left 0 9] {, }]"
    }
    utl::info FLW 1 "swapped [llength $flops] flops to scan flops"
}
