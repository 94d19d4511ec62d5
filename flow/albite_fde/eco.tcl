# albite_fde timing ECO settings

# The first sign-off run missed setup by 8 ps on five equalizer multiplier paths and hold by
# about 1 ps on three endpoints. The flow's extraction read the same figures as sign-off's, so
# a small margin serves.
set ::eco_setup_margin 5
