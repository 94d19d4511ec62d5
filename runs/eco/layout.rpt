# layout report of the ECO round in the release build (build/albite_fde_eco/layout/layout.rpt, written by flow/albite_fde/functional_eco.tcl and flow/lib/eco_route.tcl)
cells added: 19, 4 of them flops
  u_sched.capture_wait\[0\]\[0\]$_SDFFCE_PN0P_       SDFHx1_ASAP7_75t_L       88.992  190.890
  u_sched.capture_wait\[0\]\[1\]$_SDFFCE_PN0P_       SDFHx1_ASAP7_75t_L       89.532  191.160
  u_sched.capture_wait\[1\]\[0\]$_SDFFCE_PN0P_       SDFHx1_ASAP7_75t_L       88.128  194.400
  u_sched.capture_wait\[1\]\[1\]$_SDFFCE_PN0P_       SDFHx1_ASAP7_75t_L       87.534  192.780
  u_sched.capture_urgent\[0\]$eco                    NOR2x1_ASAP7_75t_L       89.802  190.350
  u_sched.capture_urgent_bank1$eco                   NOR3x1_ASAP7_75t_L       86.724  191.160
  u_sched.capture_bank_free$eco                      AOI21x1_ASAP7_75t_L      83.322  189.810
  u_sched.p0f_completion_free$eco                    AND2x2_ASAP7_75t_L       78.354  189.540
  u_sched.capture_wait_clear\[0\]$eco                OR2x2_ASAP7_75t_L        88.668  191.160
  u_sched.capture_wait_carry\[0\]$eco                NOR2x1_ASAP7_75t_L       91.152  191.430
  u_sched.capture_wait_next\[0\]\[0\]$eco            AOI221x1_ASAP7_75t_L     89.424  190.620
  u_sched.capture_wait_next\[0\]\[1\]$eco            AOI221x1_ASAP7_75t_L     90.666  190.890
  u_sched.capture_wait_clear\[1\]$eco                OR2x2_ASAP7_75t_L        87.588  193.590
  u_sched.capture_wait_carry\[1\]$eco                NOR2x1_ASAP7_75t_L       89.316  193.320
  u_sched.capture_wait_next\[1\]\[0\]$eco            AOI221x1_ASAP7_75t_L     88.722  193.050
  u_sched.capture_wait_next\[1\]\[1\]$eco            AOI221x1_ASAP7_75t_L     87.642  193.050
  u_sched.p0f_step_toggle\[0\]$eco                   XNOR2x1_ASAP7_75t_L      78.084  189.000
  u_sched.p0f_step_select\[1\]$eco                   XNOR2x1_ASAP7_75t_L      77.706  189.810
  u_sched.p0f_step_drop\[1\]$eco                     NOR2x1_ASAP7_75t_L       78.300  189.270
base cells moved: 0
pins reconnected: 6 (pin, old net, new net)
  _110421_/B _043478_ u_sched.p0f_completion_free
  _110430_/A _043478_ u_sched.p0f_completion_free
  _110441_/A _043478_ u_sched.p0f_completion_free
  _180844_/B _043478_ u_sched.p0f_completion_free
  _172366_/A1 net12689 u_sched.p0f_step_toggle\[0\]
  _172341_/B _023258_ u_sched.p0f_step_drop\[1\]
base nets taken (pin, net)
  u_sched.capture_urgent\[0\]$eco/A _011125_
  u_sched.capture_urgent_bank1$eco/A net12690
  u_sched.capture_urgent_bank1$eco/B _003468_
  u_sched.capture_bank_free$eco/A1 net12690
  u_sched.p0f_completion_free$eco/A _043478_
  u_sched.capture_wait_clear\[0\]$eco/A net12967
  u_sched.capture_wait_clear\[0\]$eco/B _026283_
  u_sched.capture_wait_carry\[0\]$eco/A _011125_
  u_sched.capture_wait_next\[0\]\[0\]$eco/B1 _011125_
  u_sched.capture_wait_next\[0\]\[1\]$eco/A2 _011125_
  u_sched.capture_wait_clear\[1\]$eco/A net12967
  u_sched.capture_wait_clear\[1\]$eco/B _024814_
  u_sched.capture_wait_carry\[1\]$eco/A _003468_
  u_sched.capture_wait_next\[1\]\[0\]$eco/B1 _003468_
  u_sched.capture_wait_next\[1\]\[1\]$eco/A2 _003468_
  u_sched.p0f_step_toggle\[0\]$eco/A _000867_
  u_sched.p0f_step_select\[1\]$eco/A _004166_
  u_sched.p0f_step_drop\[1\]$eco/A _000867_
clock leaves (flop, leaf, um to its buffer)
  u_sched.capture_wait\[0\]\[0\]$_SDFFCE_PN0P_ clknet_leaf_88_cap0.clk_regs 12.2
  u_sched.capture_wait\[0\]\[1\]$_SDFFCE_PN0P_ clknet_leaf_88_cap0.clk_regs 13.0
  u_sched.capture_wait\[1\]\[0\]$_SDFFCE_PN0P_ clknet_leaf_88_cap0.clk_regs 14.9
  u_sched.capture_wait\[1\]\[1\]$_SDFFCE_PN0P_ clknet_leaf_88_cap0.clk_regs 12.7
scan splices (chain, position, flop, after, before, um to each)
  14 370 u_sched.capture_wait\[0\]\[0\]$_SDFFCE_PN0P_ cap0.wdata_q\[22\]$_DFF_P_ cap0.wdata_q\[21\]$_DFF_P_ 25.9 26.1
  12 556 u_sched.capture_wait\[0\]\[1\]$_SDFFCE_PN0P_ u_est.u_weight.u_reciprocal.g_stage\[14\].tag_stage\[30\]$_DFF_P_ u_est.u_weight.u_reciprocal.g_stage\[13\].partial_in\[6\]$_DFF_P_ 18.4 19.9
  15 10 u_sched.capture_wait\[1\]\[0\]$_SDFFCE_PN0P_ cap1.wdata\[56\]$_DFFE_PP_ cap1.wdata\[58\]$_DFFE_PP_ 45.4 48.1
  13 317 u_sched.capture_wait\[1\]\[1\]$_SDFFCE_PN0P_ u_capture.g_queue\[0\].tail_data\[56\]$_DFFE_PP_ cap0.wdata\[55\]$_DFFE_PP_ 24.6 24.9
scan hold buffers: 4
  eco_scan_hold_14 at 106.650 190.350 ahead of cap0.wdata_q\[21\]$_DFF_P_/SI, 9.0 um from it
  eco_scan_hold_12 at 107.136 191.970 ahead of u_est.u_weight.u_reciprocal.g_stage\[13\].partial_in\[6\]$_DFF_P_/SI, 2.1 um from it
  eco_scan_hold_15 at 131.058 199.260 ahead of cap1.wdata\[58\]$_DFFE_PP_/SI, 0.8 um from it
  eco_scan_hold_13 at 107.406 193.050 ahead of cap0.wdata\[55\]$_DFFE_PP_/SI, 5.3 um from it
chains: 16 of 872 flops
nets changed: 42
  _000867_
  _003468_
  _004166_
  _008933_
  _010133_
  _011125_
  _013480_
  _023258_
  _024814_
  _026283_
  _043478_
  clknet_leaf_88_cap0.clk_regs
  eco_scan_hold_net_12
  eco_scan_hold_net_13
  eco_scan_hold_net_14
  eco_scan_hold_net_15
  net12689
  net12690
  net12967
  net13274
  net13282
  net13301
  net16518
  u_sched.capture_bank_free
  u_sched.capture_urgent\[0\]
  u_sched.capture_urgent_bank1
  u_sched.capture_wait_carry\[0\]
  u_sched.capture_wait_carry\[1\]
  u_sched.capture_wait_clear\[0\]
  u_sched.capture_wait_clear\[1\]
  u_sched.capture_wait_n\[0\]\[0\]
  u_sched.capture_wait_n\[0\]\[1\]
  u_sched.capture_wait_n\[1\]\[0\]
  u_sched.capture_wait_n\[1\]\[1\]
  u_sched.capture_wait_next\[0\]\[0\]
  u_sched.capture_wait_next\[0\]\[1\]
  u_sched.capture_wait_next\[1\]\[0\]
  u_sched.capture_wait_next\[1\]\[1\]
  u_sched.p0f_completion_free
  u_sched.p0f_step_drop\[1\]
  u_sched.p0f_step_select\[1\]
  u_sched.p0f_step_toggle\[0\]
routing sessions: 2
nets unrouted for pin access (DRT-1231): 1
  net13959
routing violations: 0
