Partition with wide M6 pins and tighter clock clusters (R6)
===========================================================

R6 took the partition of R5's netlist again from the floorplan to GDS and
views. Three things changed: the M6 supply straps (0.544 um every 2.7 um
for each net, in place of 0.288 um every 5.4 um), the clock clusters (at
most 16 sinks within 35 um), and the output ports, which are now buffered
after the clock tree. It was then judged by a complete ``signoff run
signoff/cfe_partition.toml --record``.

A first try of R6 also raised ``HOLD_SLACK_MARGIN`` from 15 to 20 ps, to
leave room for flat timing. Hold repair after the tree then met 9,552
endpoints and stopped at the buffer limit (``RSZ-0060``) after 11,088
buffers, so the margin went back to 15 ps, where the tree step found 5,277
endpoints and added 6,961 buffers.

Results
-------

================================== ===================== =====================
Figure (sign-off)                  R5                    R6
================================== ===================== =====================
Setup WNS, SS                      +3.4 ps               +2.4 ps
Hold WNS, FF                       +4.4 ps               +11.2 ps
Placed cells                       60,306                60,469
Utilization                        51.08%                51.11%
Static drop, VDD / VSS             0.59%                 0.43% / 0.41%
Power on the drain-busy window     44.0 mW               43.3 mW (18.4 SRAM)
Clock latency, skew (SS)           263 ps, 93 ps         268 ps, 100 ps
Clock-pin slew at TT, worst        61.9 ps (2 pins)      114.7 ps (38 pins)
Signal slew over 0.32 ns at SS     26 pins               1 pin (0.3234 ns)
Scan outputs without a buffer      9                     0
DRC, router markers, opens         0, 0, 0               0, 0, 0
================================== ===================== =====================

The SRAM power is the specification's estimate of 2 mW per SRAM at one
access per cycle, so the power and the drop are estimates.

The sign-off verdict was ``SIGNOFF FAIL`` on these items, all now in
``signoff/pending``:

.. code-block:: text

   FAIL  clocks   slew/func/TT: 114.65 ps (at most 60), u_capture_packer.chain_high[18]$_SDFFE_PN0P_/CLK; 38 of 10685 pins over
                  port_skew/func/SS/core_clk: 0.063965 ns (at most 0.05555), u_readback_stage.rb_out[103]$_DFF_P_/CLK
   FAIL  electrical slew/func/SS: 1 pins over; worst place6127/A 0.3234 ns (at most 0.32)
   FAIL  gatesim  synth/test=workload: fails from seed1, seed2, seed3, ones: BENCH FAIL workload:
                  drain_valid with no request outstanding

The worst clock pin hangs on ``clknet_leaf_358_core_clk_regs``, whose 17
sinks span 30 um in the channel beside bank 1. Its routed wiring was not
examined further. The readback output stage at the east end
gap is clocked 64 ps after the mean, over the 5% of the period that port
registers may stand from it. Neither was fixed in this session, because a
new tree would have moved the partition's views under the top's run.

The gate-level runs first failed with ``cfg_ready`` at 1 while
``core_rst_n`` was asserted: the bench held the reset low from time 0, and
the gate models of the reset synchronizer's flops react to the falling edge
only. The benches now assert their resets at 0.1 ns. The runs then fail
with ``drain_valid`` and no request outstanding, which the RTL runs never
show, and the cause was not found in this session.

Scan flush
----------

``scripts/scan_flush.sh`` on ``6_final.v`` passed all 12 chains (901 or 902
flops on the core chains, 747 on the receive chain) in 100 s.

Not run
-------

Flat timing of the top with this partition, and the top's per-instance
drop, wait for the routed top.
