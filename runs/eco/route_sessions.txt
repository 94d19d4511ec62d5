# routing sessions of the ECO round in the release build (flow/lib/eco_route.sh), from build/albite_fde_eco/layout/layout.log
[INFO FLW-0064] routing session 1: 42 changed nets and 0 nets unrouted for pin access
[ERROR DRT-1231] Pin u_egress.late_word\[10\]$_DFF_P_/SE does not have access point
[WARNING FLW-0065] session 1 stopped after 830 s: u_egress.late_word\[10\]$_DFF_P_/SE has no access point, its net net13959 is unrouted for the next session
[INFO FLW-0064] routing session 2: 42 changed nets and 1 nets unrouted for pin access
[INFO DRT-0199]   Number of violations = 318.
[INFO DRT-0199]   Number of violations = 95.
[INFO DRT-0199]   Number of violations = 95.
[INFO DRT-0199]   Number of violations = 0.
[INFO FLW-0061] detailed route done in session 2, 1901 s
