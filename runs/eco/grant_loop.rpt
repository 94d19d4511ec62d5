# flow/check/grant_loop.tcl on the release build's base database (build/albite_fde/eco/final.odb, its extracted SPEF), SS
to sched's registers                         121.1 ps  u_sched.im_order_ready$_SDFF_PN1_/D
sched to the wrapper registers               125.1 ps  cap0.wdata[42]$_DFFE_PP_/D
sched to the capture unit's registers         85.3 ps  u_capture.g_queue[0].tail_data[35]$_DFFE_PP_/D

# the same on the ECO database (build/albite_fde_eco/layout/final.odb, SPEF of its views), SS
to sched's registers                         121.1 ps  u_sched.im_order_ready$_SDFF_PN1_/D
sched to the wrapper registers               105.1 ps  cap0.wdata[42]$_DFFE_PP_/D
sched to the capture unit's registers         64.5 ps  u_capture.accepted_count[7]$_SDFFE_PN0P_/D
