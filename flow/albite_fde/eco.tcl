# albite_fde timing ECO settings

# The first sign-off run missed setup by 8 ps on five equalizer multiplier paths and hold by
# about 1 ps on three endpoints. The flow's extraction read the same figures as sign-off's, so
# a small margin serves.
set ::eco_setup_margin 5

# The second run missed hold by 1 ps on three endpoints after the setup swaps, so a swap for setup
# now needs 10 ps of hold slack at the cell, a swap for hold 20 ps of setup slack, and hold is
# repaired to 3 ps.
set ::eco_hold_guard 10
set ::eco_hold_margin 3
set ::eco_setup_guard 20

# With the chain ends moved, the timing ECO left hold 4.4 ps short at SS on a scan input path
# that this session read with more than 3 ps of slack, and six scan enable pins up to 326 ps at
# FF against the 320 ps limit, where this session saw one. Scan input paths are repaired to
# 12 ps of hold, and slew drivers are chosen against 290 ps.
set ::eco_port_hold_margin 12
set ::eco_slew_limit 290

# In the release 1.2 build, sign-off read up to 369 ps at SS on the far loads of one 90-pin net
# behind an SLVT BUFx10: a net whose slews stay over the limit above after its driver is SLVT is
# split into groups of at most 24 loads, each behind a BUFx6f SLVT at its centre.
set ::eco_split_loads 24
set ::eco_split_cell BUFx6f_ASAP7_75t_SL
