# flow/check/clock_report.tcl on the release build's ECO database with the slow SPEF of its views (CHECK_SPEF), one session per mode and corner, run after the release
clock report: build/albite_fde_eco/layout/final.odb, mode func (clk), slow corner, parasitics extracted (build/albite_fde_eco/views/albite_fde_slow.spef)
latency from the clk port to each clock pin, rising edge, in ps, without derates

group      pins      min     mean      max     skew
flops     13952    376.8    390.9    415.3     38.6
srams        13    352.0    362.2    375.5     23.6
all       13965    352.0    390.8    415.3     63.4

flops by clock gate (ungated: no gate between the clock mux and the flop)
group      pins      min     mean      max     skew  gate
ungated    4468    377.2    390.3    415.3     38.1
gated       192    384.5    392.6    399.8     15.3  u_egress.u_data_gate.u_cell
gated        91    388.3    391.8    393.9      5.7  u_egress.u_hold_gate.u_cell
gated      1088    378.4    388.1    400.5     22.1  u_eq.u_clock_gate.u_cell
gated       222    385.5    393.6    399.9     14.4  u_est.u_hold_gate.u_cell
gated      2587    387.1    395.3    410.2     23.2  u_est.u_lane_gate.u_cell
gated      2403    376.8    391.1    404.6     27.8  u_fwd.u_clock_gate.u_cell
gated      2901    381.7    388.2    401.5     19.8  u_inv.u_clock_gate.u_cell
gated      9484    376.8    391.1    410.2     33.5  all gates
gated minus ungated mean arrival: 0.8 ps

SRAM clock pin against the mean of the wrapper registers that drive its inputs (negative is earlier)
sram           sram  registers      count   offset
cap0          360.5      399.2         73    -38.7
cap1          360.8      398.4         73    -37.6
est0          360.0      395.6         73    -35.6
est1          368.8      396.2         73    -27.4
fe0           352.0      381.2         73    -29.2
fe1           360.2      382.2         73    -22.0
fe2           367.0      399.7         73    -32.7
fe3           375.5      399.9         73    -24.4
ie0           354.6      383.0         73    -28.4
ie1           364.8      383.2         73    -18.4
ie2           353.5      388.8         73    -35.3
ie3           362.7      390.8         73    -28.1
ref_ram       367.9      391.7         42    -23.8
SRAM minus wrapper registers: min -38.7, mean -29.4, max -18.4 ps (planned about -30)

clock report: build/albite_fde_eco/layout/final.odb, mode func (clk), fast corner, parasitics extracted (build/albite_fde_eco/views/albite_fde_slow.spef)
latency from the clk port to each clock pin, rising edge, in ps, without derates

group      pins      min     mean      max     skew
flops     13952    217.3    230.5    249.9     32.7
srams        13    204.2    212.9    224.4     20.2
all       13965    204.2    230.4    249.9     45.7

flops by clock gate (ungated: no gate between the clock mux and the flop)
group      pins      min     mean      max     skew  gate
ungated    4468    218.9    228.9    249.9     31.0
gated       192    226.5    233.1    238.9     12.4  u_egress.u_data_gate.u_cell
gated        91    228.6    232.1    234.3      5.7  u_egress.u_hold_gate.u_cell
gated      1088    217.3    227.1    236.7     19.4  u_eq.u_clock_gate.u_cell
gated       222    225.5    232.7    237.7     12.2  u_est.u_hold_gate.u_cell
gated      2587    226.3    233.4    246.4     20.0  u_est.u_lane_gate.u_cell
gated      2403    221.8    231.7    242.1     20.3  u_fwd.u_clock_gate.u_cell
gated      2901    225.8    230.0    239.3     13.5  u_inv.u_clock_gate.u_cell
gated      9484    217.3    231.2    246.4     29.1  all gates
gated minus ungated mean arrival: 2.2 ps

SRAM clock pin against the mean of the wrapper registers that drive its inputs (negative is earlier)
sram           sram  registers      count   offset
cap0          211.5      234.9         73    -23.3
cap1          212.2      234.1         73    -21.9
est0          208.3      230.5         73    -22.2
est1          218.3      230.5         73    -12.2
fe0           205.8      223.3         73    -17.5
fe1           215.6      224.1         73     -8.5
fe2           214.8      234.9         73    -20.1
fe3           224.4      235.2         73    -10.8
ie0           205.5      223.3         73    -17.8
ie1           217.0      223.4         73     -6.5
ie2           204.2      225.6         73    -21.3
ie3           214.4      227.4         73    -13.0
ref_ram       215.7      228.7         42    -13.0
SRAM minus wrapper registers: min -23.3, mean -16.0, max -6.5 ps (planned about -30)

clock report: build/albite_fde_eco/layout/final.odb, mode shift (scan_clk), slow corner, parasitics extracted (build/albite_fde_eco/views/albite_fde_slow.spef)
latency from the scan_clk port to each clock pin, rising edge, in ps, without derates

group      pins      min     mean      max     skew
flops     13952    376.2    390.3    414.7     38.6
srams        13    351.3    361.6    374.9     23.6
all       13965    351.3    390.2    414.7     63.4

flops by clock gate (ungated: no gate between the clock mux and the flop)
group      pins      min     mean      max     skew  gate
ungated    4468    376.6    389.7    414.7     38.1
gated       192    383.9    392.0    399.2     15.3  u_egress.u_data_gate.u_cell
gated        91    387.6    391.2    393.3      5.7  u_egress.u_hold_gate.u_cell
gated      1088    377.8    387.5    399.9     22.1  u_eq.u_clock_gate.u_cell
gated       222    384.8    393.0    399.3     14.4  u_est.u_hold_gate.u_cell
gated      2587    386.4    394.7    409.6     23.2  u_est.u_lane_gate.u_cell
gated      2403    376.2    390.5    404.0     27.8  u_fwd.u_clock_gate.u_cell
gated      2901    381.1    387.6    400.9     19.8  u_inv.u_clock_gate.u_cell
gated      9484    376.2    390.5    409.6     33.5  all gates
gated minus ungated mean arrival: 0.8 ps

SRAM clock pin against the mean of the wrapper registers that drive its inputs (negative is earlier)
sram           sram  registers      count   offset
cap0          359.9      398.5         73    -38.7
cap1          360.2      397.8         73    -37.6
est0          359.4      395.0         73    -35.6
est1          368.1      395.6         73    -27.4
fe0           351.3      380.6         73    -29.2
fe1           359.6      381.6         73    -22.0
fe2           366.3      399.0         73    -32.7
fe3           374.9      399.3         73    -24.4
ie0           354.0      382.4         73    -28.4
ie1           364.2      382.6         73    -18.4
ie2           352.9      388.2         73    -35.3
ie3           362.1      390.1         73    -28.1
ref_ram       367.3      391.1         42    -23.8
SRAM minus wrapper registers: min -38.7, mean -29.4, max -18.4 ps (planned about -30)

clock report: build/albite_fde_eco/layout/final.odb, mode shift (scan_clk), fast corner, parasitics extracted (build/albite_fde_eco/views/albite_fde_slow.spef)
latency from the scan_clk port to each clock pin, rising edge, in ps, without derates

group      pins      min     mean      max     skew
flops     13952    215.9    229.1    248.6     32.7
srams        13    202.9    211.6    223.1     20.2
all       13965    202.9    229.1    248.6     45.7

flops by clock gate (ungated: no gate between the clock mux and the flop)
group      pins      min     mean      max     skew  gate
ungated    4468    217.6    227.6    248.6     31.0
gated       192    225.1    231.8    237.5     12.4  u_egress.u_data_gate.u_cell
gated        91    227.3    230.7    233.0      5.7  u_egress.u_hold_gate.u_cell
gated      1088    215.9    225.7    235.3     19.4  u_eq.u_clock_gate.u_cell
gated       222    224.1    231.3    236.3     12.2  u_est.u_hold_gate.u_cell
gated      2587    225.0    232.1    245.0     20.0  u_est.u_lane_gate.u_cell
gated      2403    220.5    230.4    240.8     20.3  u_fwd.u_clock_gate.u_cell
gated      2901    224.5    228.6    238.0     13.5  u_inv.u_clock_gate.u_cell
gated      9484    215.9    229.8    245.0     29.1  all gates
gated minus ungated mean arrival: 2.2 ps

SRAM clock pin against the mean of the wrapper registers that drive its inputs (negative is earlier)
sram           sram  registers      count   offset
cap0          210.2      233.5         73    -23.3
cap1          210.9      232.7         73    -21.9
est0          206.9      229.1         73    -22.2
est1          217.0      229.1         73    -12.2
fe0           204.5      222.0         73    -17.5
fe1           214.2      222.7         73     -8.5
fe2           213.5      233.5         73    -20.1
fe3           223.1      233.8         73    -10.8
ie0           204.2      222.0         73    -17.8
ie1           215.6      222.1         73     -6.5
ie2           202.9      224.2         73    -21.3
ie3           213.1      226.1         73    -13.0
ref_ram       214.4      227.4         42    -13.0
SRAM minus wrapper registers: min -23.3, mean -16.0, max -6.5 ps (planned about -30)

