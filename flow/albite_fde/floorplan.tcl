# albite_fde outline, SRAM strip, rows and taps

set block [ord::get_db_block]

proc snap_down {value step} {
    return [expr {floor($value / $step + 1e-9) * $step}]
}

proc macro_of {wrapper} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [regexp "^${wrapper}\[./\]" [$inst getName]]} {
            return $inst
        }
    }
    error "no SRAM macro inside $wrapper"
}

# outline
# The outline was fixed at RTL freeze, where the synthesized cells and the macros filled 52% of
# the core. It no longer follows the netlist, so that a later synthesis change cannot move it.
# The die is 1.5 times as tall as it is wide, with the long edge west, and the core sits 2.16 um
# (8 rows) inside it.
set die_width 160.38
set die_height 240.57
set margin 2.16
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
initialize_floorplan -site $::env(SITE) \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_left [um [$core xMin]]
set core_right [um [$core xMax]]
set core_bottom [um [$core yMin]]
set core_top [um [$core yMax]]
utl::info FLW 2 [format "die %.2f x %.2f um, core %.2f x %.2f um, cells %.0f um2, macros %.0f um2, utilization %.1f%%" \
    $die_width $die_height [expr {$core_right - $core_left}] [expr {$core_top - $core_bottom}] \
    $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / (($core_right - $core_left) * ($core_top - $core_bottom))}]]

# SRAM strip
# Two columns along the east edge, every macro in R0 so that its pins face west. The outer
# column is flush with the core's east edge and a 6-um channel in front of it takes its pins.
# The six rows of macros are stacked about the core's mid-height, where sched stands, to keep
# its grant nets short. A 4.32-um gap between rows (90 M4 tracks) stays free of cells, so M2 and
# M4 cross the strip there as well as M6 over the macros. Macro x positions are on a 0.432-um
# grid (sites and M5 tracks), y on the 0.048-um M4 track grid of the pins.
set inner {cap0 fe0 fe2 est0 ie0 ie2}
set outer {cap1 fe1 fe3 est1 ie1 ie3}
set channel 6.0
set gap 4.32
set macro_width [um [[[macro_of cap0] getMaster] getWidth]]
set macro_height [um [[[macro_of cap0] getMaster] getHeight]]
set outer_x [snap_down [expr {$core_right - $macro_width}] 0.432]
set inner_x [snap_down [expr {$outer_x - $channel - $macro_width}] 0.432]
set strip_height [expr {6 * $macro_height + 5 * $gap}]
if {$strip_height > $core_top - $core_bottom} {
    error "the core is too short for six rows of SRAMs"
}
set strip_bottom [snap_down [expr {($core_bottom + $core_top - $strip_height) / 2.0}] 0.048]
foreach inner_wrapper $inner outer_wrapper $outer row {0 1 2 3 4 5} {
    set y [expr {$strip_bottom + (5 - $row) * ($macro_height + $gap)}]
    place_macro -macro_name [[macro_of $inner_wrapper] getName] -location [list $inner_x $y] -orientation R0 -exact
    place_macro -macro_name [[macro_of $outer_wrapper] getName] -location [list $outer_x $y] -orientation R0 -exact
}
set strip_top [expr {$strip_bottom + $strip_height}]

# reference memory
# ref stands 20 um west of the inner column at mid height, in the estimator's region, so that
# it does not block the inner column's pin face.
set reference [macro_of ref_ram]
set reference_width [um [[$reference getMaster] getWidth]]
set reference_height [um [[$reference getMaster] getHeight]]
set reference_x [snap_down [expr {$inner_x - 20.0 - $reference_width}] 0.432]
set reference_y [snap_down [expr {($core_bottom + $core_top - $reference_height) / 2.0}] 0.048]
place_macro -macro_name [$reference getName] -location [list $reference_x $reference_y] -orientation R0 -exact

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}

# rows
# Rows stop 2 um west of the inner column over the strip's height (and 2 um beyond it), so no
# cell stands among the SRAMs, in their channel or in their gaps. North and south of the strip
# the rows run to the core's east edge. Around ref the same 2-um halo comes from tapcell.
set halo 2.0
set strip_left [dbu [expr {$inner_x - $halo}]]
foreach row [$block getRows] {
    set bounds [$row getBBox]
    if {[$bounds xMax] <= $strip_left || [um [$bounds yMax]] <= $strip_bottom - $halo || [um [$bounds yMin]] >= $strip_top + $halo} {
        continue
    }
    lassign [$row getOrigin] x y
    set site [$row getSite]
    set sites [expr {($strip_left - $x) / [$site getWidth]}]
    set name [$row getName]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    if {$sites > 0} {
        odb::dbRow_create $block $name $site $x $y $orient HORIZONTAL $sites [$site getWidth]
    }
}

# taps
tapcell -distance 25 -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
    -halo_width_x $halo -halo_width_y $halo

# clock mux
# The mux that joins clk and scan_clk stands at the centre of the south edge, by its pins, so that
# the tree starts there. It is found as the one cell on both clock ports' nets.
set clock_nets [list [[$block findBTerm clk] getNet] [[$block findBTerm scan_clk] getNet]]
set mux ""
foreach iterm [[lindex $clock_nets 0] getITerms] {
    foreach other [[lindex $clock_nets 1] getITerms] {
        if {[$iterm getInst] eq [$other getInst]} {
            set mux [$iterm getInst]
        }
    }
}
if {$mux eq ""} {
    error "no cell joins clk and scan_clk"
}
set site_width [um [[[lindex [$block getRows] 0] getSite] getWidth]]
set mux_width [um [[$mux getMaster] getWidth]]
set mux_x [expr {$core_left + [snap_down [expr {$die_width / 2.0 - $mux_width / 2.0 - $core_left}] $site_width]}]
set mux_y [expr {$core_bottom + 2 * 0.27}]
foreach row [$block getRows] {
    if {abs([um [lindex [$row getOrigin] 1]] - $mux_y) < 0.001} {
        $mux setOrient [$row getOrient]
    }
}
# Step east past any tap in the way.
set taps {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(TAP_CELL) && abs([um [lindex [$inst getLocation] 1]] - $mux_y) < 0.001} {
        lappend taps [um [lindex [$inst getLocation] 0]] [um [[$inst getBBox] xMax]]
    }
}
foreach {tap_left tap_right} $taps {
    if {$mux_x < $tap_right && $mux_x + $mux_width > $tap_left} {
        set mux_x [expr {$core_left + ceil(($tap_right - $core_left) / $site_width - 1e-9) * $site_width}]
    }
}
$mux setLocation [dbu $mux_x] [dbu $mux_y]
$mux setPlacementStatus FIRM
