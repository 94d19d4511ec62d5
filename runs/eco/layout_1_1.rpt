cells added: 21, 4 of them flops
  u_sched.capture_wait\[0\]\[0\]$_SDFFCE_PN0P_       SDFHx1_ASAP7_75t_L      103.626  181.170
  u_sched.capture_wait\[0\]\[1\]$_SDFFCE_PN0P_       SDFHx1_ASAP7_75t_L      102.816  180.900
  u_sched.capture_wait\[1\]\[0\]$_SDFFCE_PN0P_       SDFHx1_ASAP7_75t_L      103.410  184.680
  u_sched.capture_wait\[1\]\[1\]$_SDFFCE_PN0P_       SDFHx1_ASAP7_75t_L      102.870  184.950
  u_sched.p0f_bank_fast$eco                          INVx2_ASAP7_75t_L        91.044  186.840
  u_sched.capture_urgent\[0\]$eco                    NOR2x1_ASAP7_75t_L      102.600  182.790
  u_sched.capture_urgent\[1\]$eco                    NOR2x1_ASAP7_75t_L      102.708  185.220
  u_sched.capture_bank_free$eco                      AOI22x1_ASAP7_75t_L      92.718  185.490
  u_sched.p0f_grant_gate$eco                         AND2x2_ASAP7_75t_L       82.296  183.330
  u_sched.capture_read\[0\]$eco                      AND2x2_ASAP7_75t_L       91.854  186.300
  u_sched.capture_write_grant\[0\]$eco               NOR2x1_ASAP7_75t_L      101.898  179.820
  u_sched.capture_wait_clear\[0\]$eco                OR2x2_ASAP7_75t_L       104.598  165.780
  u_sched.capture_wait_carry\[0\]$eco                NOR2x1_ASAP7_75t_L      104.868  181.980
  u_sched.capture_wait_next\[0\]\[0\]$eco            AOI221x1_ASAP7_75t_L    104.220  179.550
  u_sched.capture_wait_next\[0\]\[1\]$eco            AOI221x1_ASAP7_75t_L    102.816  180.630
  u_sched.capture_read\[1\]$eco                      AND2x2_ASAP7_75t_L       93.312  186.300
  u_sched.capture_write_grant\[1\]$eco               NOR2x1_ASAP7_75t_L      102.708  182.250
  u_sched.capture_wait_clear\[1\]$eco                OR2x2_ASAP7_75t_L       104.760  167.670
  u_sched.capture_wait_carry\[1\]$eco                NOR2x1_ASAP7_75t_L      104.814  185.220
  u_sched.capture_wait_next\[1\]\[0\]$eco            AOI221x1_ASAP7_75t_L    103.896  182.250
  u_sched.capture_wait_next\[1\]\[1\]$eco            AOI221x1_ASAP7_75t_L    103.680  182.520
base cells moved: 0
pins reconnected: 1 (pin, old net, new net)
  _166835_/Y u_sched.p0f_grant_raw u_sched.p0f_grant_buffered
base nets taken (pin, net)
  u_sched.p0f_bank_fast$eco/A net12782
  u_sched.capture_urgent\[0\]$eco/A _011004_
  u_sched.capture_urgent\[1\]$eco/A _010980_
  u_sched.capture_bank_free$eco/A1 net12782
  u_sched.capture_read\[0\]$eco/A net9523
  u_sched.capture_read\[0\]$eco/B net12782
  u_sched.capture_write_grant\[0\]$eco/A _011004_
  u_sched.capture_wait_clear\[0\]$eco/A _003649_
  u_sched.capture_wait_carry\[0\]$eco/A _011004_
  u_sched.capture_wait_next\[0\]\[0\]$eco/B1 _011004_
  u_sched.capture_wait_next\[0\]\[1\]$eco/A2 _011004_
  u_sched.capture_read\[1\]$eco/A net9523
  u_sched.capture_write_grant\[1\]$eco/A _010980_
  u_sched.capture_wait_clear\[1\]$eco/A _003649_
  u_sched.capture_wait_carry\[1\]$eco/A _010980_
  u_sched.capture_wait_next\[1\]\[0\]$eco/B1 _010980_
  u_sched.capture_wait_next\[1\]\[1\]$eco/A2 _010980_
clock leaves (flop, leaf, um to its buffer)
  u_sched.capture_wait\[0\]\[0\]$_SDFFCE_PN0P_ clknet_leaf_89_cap0.clk_regs 10.6
  u_sched.capture_wait\[0\]\[1\]$_SDFFCE_PN0P_ clknet_leaf_89_cap0.clk_regs 10.0
  u_sched.capture_wait\[1\]\[0\]$_SDFFCE_PN0P_ clknet_leaf_90_cap0.clk_regs 15.1
  u_sched.capture_wait\[1\]\[1\]$_SDFFCE_PN0P_ clknet_leaf_90_cap0.clk_regs 15.4
scan splices (chain, position, flop, after, before, um to each, clock arrival of the flop before it minus its leaf's, ps at SS)
  12 181 u_sched.capture_wait\[0\]\[0\]$_SDFFCE_PN0P_ fwd_c_unit\[0\]$_SDFF_PN0_ u_capture.g_queue\[0\].tail_addr\[4\]$_DFFE_PP_ 8.4 11.1 +0.0
  15 20 u_sched.capture_wait\[0\]\[1\]$_SDFFCE_PN0P_ cap1.wdata\[12\]$_DFFE_PP_ cap1.rdata\[28\]$_DFF_P_ 38.1 44.0 -1.0
  13 280 u_sched.capture_wait\[1\]\[0\]$_SDFFCE_PN0P_ cap0.wdata_q\[3\]$_DFF_P_ cap1.wdata_q\[7\]$_DFF_P_ 8.9 9.9 -0.5
  14 431 u_sched.capture_wait\[1\]\[1\]$_SDFFCE_PN0P_ cap1.wdata_q\[1\]$_DFF_P_ cap1.wdata_q\[0\]$_DFF_P_ 12.0 12.5 -2.6
scan hold buffers: 4
  eco_scan_hold_12 at 109.620 186.030 ahead of u_capture.g_queue\[0\].tail_addr\[4\]$_DFFE_PP_/SI, 0.8 um from it
  eco_scan_hold_15 at 128.682 198.720 ahead of cap1.rdata\[28\]$_DFF_P_/SI, 0.8 um from it
  eco_scan_hold_13 at 111.780 184.140 ahead of cap1.wdata_q\[7\]$_DFF_P_/SI, 2.6 um from it
  eco_scan_hold_14 at 113.778 182.250 ahead of cap1.wdata_q\[0\]$_DFF_P_/SI, 3.8 um from it
chains: 16 of 872 flops
nets changed: 39
  _001656_
  _003649_
  _010980_
  _011004_
  _012467_
  _012540_
  clknet_leaf_89_cap0.clk_regs
  clknet_leaf_90_cap0.clk_regs
  eco_scan_hold_net_12
  eco_scan_hold_net_13
  eco_scan_hold_net_14
  eco_scan_hold_net_15
  net12782
  net13048
  net13235
  net13252
  net9523
  u_sched.capture_bank_free
  u_sched.capture_read\[0\]
  u_sched.capture_read\[1\]
  u_sched.capture_urgent\[0\]
  u_sched.capture_urgent\[1\]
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
  u_sched.capture_write_grant\[0\]
  u_sched.capture_write_grant\[1\]
  u_sched.p0f_bank_fast
  u_sched.p0f_grant_buffered
  u_sched.p0f_grant_raw
routing sessions: 2
nets unrouted for pin access (DRT-1231): 1
  net13318
routing violations: 0
