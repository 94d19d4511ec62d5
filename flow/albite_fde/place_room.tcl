# albite_fde placement room, read by global placement
#
# Room around sched
# The specification's change order readiness keeps the placement density around sched below 60%,
# so that the change order's cells find room in its grant loop. The flow's global density is 0.6,
# but the placer raises it to about 0.72 for this floorplan (the free area left by the macros and
# the strip), and sched's registers gather at that density. A partial blockage over sched's area
# leaves global placement SCHED_ROOM_DENSITY percent of the sites there, so the registers spread.
# The floorplan check measures the density in a 30-um window centred on sched's registers; the
# blockage is larger, so that the window stays inside it when the registers move.
set sched_room_centre {50.0 167.0}
set sched_room_size 40.0
set sched_room_density 80
lassign $sched_room_centre room_x room_y
set half [expr {$sched_room_size / 2.0}]
create_blockage -region [list [expr {$room_x - $half}] [expr {$room_y - $half}] \
    [expr {$room_x + $half}] [expr {$room_y + $half}]] -max_density $sched_room_density
utl::info FLW 28 [format "room around sched: %.0f x %.0f um at (%.1f, %.1f), %d%% of the sites for global placement" \
    $sched_room_size $sched_room_size $room_x $room_y $sched_room_density]
