Clock tree and scan order
=========================

The first trees came out with far more hold buffers than the plan's 2,000 to 4,000, and with
the SRAMs clocked after the registers that feed them instead of about 30 ps before. Three runs
of the clock tree stage, all from the same placement (WNS +10.1 ps), settled how the SRAM clock
pins go back on the tree and in which order the scan chains are stitched.

Runs
----

The first run hung each SRAM's clock pin on the net that feeds the leaf buffer of most of its
wrapper's registers. Many of those registers are the read-data registers, which are placed near
the logic that reads them and not near the macro, so the tap was far up the tree and the macro
was clocked 135 ps before its read-data registers::

    238.6 source latency cap0.u_macro/clk ^
   -374.0 target latency cap0.rdata[20]$_DFF_P_/CLK ^
   -171.2 hold skew

The second run gave each macro a BUFx4 beside that same leaf buffer. That placed the buffer far
from the macro's clock pin, and the macros came out 29 to 109 ps after their input registers
(clock report, slow corner, fe1 worst). The chains were then stitched by location alone, and
hold repair added 9,752 cells. Of the hold buffers that drive a flop directly, 2,853 drove an
SI pin, against 174 on a D pin: most of the cost was in the chains, where a link between a
clock gate's branch and the ungated tree meets about 100 ps of skew.

The third run, which is the flow now, takes the leaf from the registers that drive the macro's
input pins, which placement puts in a band beside the macro, and hangs the macro straight on the
net that feeds that leaf buffer. Only leaves that reach the clock mux without a clock gate are
used, so a macro never loses its clock while its unit is idle. The chains are stitched strip by
strip as before, but one clock domain after another inside each strip.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - SRAM minus input registers (slow)
     - Hold cells
     - at SRAM inputs
     - Setup after repair
     - Hold after repair
   * - first (trial on the unstitched placement)
     - read-data registers 135 ps late
     - 4,814
     - 573
     - +5.7 ps
     - +9.2 ps
   * - second
     - +29 to +109 ps
     - 9,752
     - 914
     - -25.4 ps
     - +9.7 ps
   * - third (flow)
     - -45.6 to -6.6 ps, mean -30.4 ps
     - 3,973
     - 295
     - +5.2 ps
     - +7.7 ps

Stitching the third tree's placement by location alone gave 7,502 hold cells, so the domain
order saves about 3,500. It costs chain wire (26.7 mm to 39.7 mm) and one long link that loads a
critical flop output with 33 fF, which the scan stage reports at -133 ps before the tree and
which repair then clears. Putting the ungated domain last in each chain gave 3,972 cells, no
gain. The setup misses of the second run were from ``scan_en``, which the flow leaves free so
that the shift paths get hold repair. Its setup paths at the core period are now left out of
repair, because the signoff constraints hold it at 0 in the functional mode and time it against
the 10 ns shift clock.

At the fast corner the macros come out only 8 ps ahead of their input registers on average
(cap1 is 11.7 ps behind), because the leaf buffer is relatively faster there. Hold at the SRAM
inputs is left to repair, which put 295 buffers there.

Clock latency after the tree, from the clock report (placement parasitics, no derates):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Flops min / mean / max (ps)
     - Flop skew
     - SRAM skew
   * - func, slow
     - 407.6 / 469.9 / 528.8
     - 121.2
     - 60.4
   * - func, fast
     - 255.7 / 302.5 / 346.2
     - 90.4
     - 48.2
   * - shift, slow
     - 407.3 / 469.6 / 528.6
     - 121.2
     - 60.4
   * - shift, fast
     - 254.4 / 301.2 / 344.9
     - 90.4
     - 48.2

Most of the flop skew is between the clock gates' branches and the ungated tree. The tree builder
puts the seven clock gates on a small tree of their own (at about 200 ps) and builds each gated
net separately, so the gated flops arrive about 100 ps after the ungated ones.
``-balance_levels`` changed nothing. The gating checks lose that time as well: the worst one
before repair was ``u_fwd.m_in_valid`` to its own clock gate, with 292 ps of setup skew.

Not checked: the trees were compared with placement parasitics only, and the skew at the
routed database is in the first full pass record.
