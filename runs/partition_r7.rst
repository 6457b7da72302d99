Partition clock ECO on the routed R6 (R7)
=========================================

R7 starts from R6's routed database (``5_3_fillcell.odb``) and makes the
clock edits that R6's sign-off called for, on the extracted wires, in two
ECO rounds (``make partition-eco``):

- round 1 (``flow/partition/eco_clock.tcl``) splits each leaf with a clock
  pin over 50 ps into parts of half its span, and moves each ``core_clk``
  port register clocked more than 35 ps after the mean of the port
  registers up to the net ahead of its leaf buffer;
- round 2 extracts again and repairs slew and slack (``ECO_REPAIR=1``).

Timed on R6's extracted wires in the flow, 38 clock pins read over 60 ps at
the slow corner (the count that sign-off gave at the typical corner), and
the readback output registers up to 48 ps after the port-register mean
(64 ps in sign-off), where the placement estimate had read 14 ps.

Round 1
-------

The first try took ``scan_en`` among the inputs whose fan-out names the
port registers, found all 9,924 registers and moved 1,085; it was stopped
before routing, and the search now leaves out clocks, resets and
``scan_en``. Then it found 876 port registers, the sign-off count:

.. code-block:: text

   eco_clock: clknet_leaf_14_core_clk_regs, 18 sinks over 69.6 um, split into 7
   eco_clock: clknet_leaf_358_core_clk_regs, 16 sinks over 36.7 um, split into 3
   eco_clock: clknet_leaf_341_core_clk_regs, 16 sinks over 49.7 um, split into 4
   eco_clock: 876 core_clk port registers, mean arrival 305.9 ps, 29 moved one level up
   eco_clock: 37 edits, 49 nets to route again

Detailed routing stopped twice with ``DRT-1231`` (no access point on
``u_capture_packer.own_last[7]`` SE). A second ``detailed_route`` in the
same session undid most of the routing (13,503 violations at 80% of the
first iteration), so a failed session now names the instance in a file,
and the next session drops the wires around it before routing. For R7's
round 1 that file was written from the log by hand, since the rule came
after the failure; with it, round 1 routed.

Round 2
-------

On the new extracted wires the flow read setup -33.5 ps (TNS -620.2 ps) at
the slow corner and hold -6.9 ps at the fast corner, with two slew misses.
The repair changed 579 cells and routed 1,154 nets again. Its first session
stopped with ``DRT-1231`` on ``u_capture_packer.data_word[3][4]`` SI, and
the second dropped the wires within 2 um of every changed cell and of that
instance (30,598 wires).
Round 2 then routed with no violation, and the finish stage wrote the GDS.

Sign-off
--------

A complete ``signoff run signoff/cfe_partition.toml`` on R7 (from a
separate checkout of the same commit, whose ``build/`` held R7), against
R6's run:

================================== ===================== =====================
Figure (sign-off)                  R6                    R7
================================== ===================== =====================
Setup WNS, SS                      +2.4 ps               -21.7 ps (5 endpoints)
Hold WNS, FF                       +11.2 ps              -2.7 ps (1 endpoint)
Clock-pin slew at TT, worst        114.65 ps (38 pins)   82.7 ps (27 pins)
Port-register skew, SS             64.0 ps (19 over)     72.8 ps (106 over)
Signal slew over 0.32 ns at SS     1 pin                 0 pins
DRC, LVS, IR, gatesim, equiv       pass                  pass
================================== ===================== =====================

.. code-block:: text

   FAIL  slack    setup/func/SS: -0.021711 ns, u_capture_packer.chain_high[37]$_SDFFE_PN0P_/QN to u_capture_packer.front_own_first[4]$_SDFFE_PP0P_/D; 5 of 21644 endpoints miss
                  hold/func/FF: -0.002666 ns, u_trace_banks.g_bank[0].u_sram.write_data_q[8]$_SDFF_PN0_/QN to u_trace_banks.g_bank[2].u_sram.u_macro/wd_in[8]
   OPEN  clocks   port_skew/func/SS/core_clk: 0.072757 ns (at most 0.05555), u_readback_stage.rb_out[247]$_DFF_P_/CLK at 0.3411, mean 0.2684; 106 of 876 port registers over
                  slew/func/TT: 82.749 ps (at most 60), u_readback_stage.rb_out[202]$_DFF_P_/CLK; 27 of 10685 pins over

The verdict was ``SIGNOFF FAIL`` on slack, electrical (only its pending row,
which R7 no longer needs), record (setup -21.7 ps against R6's recorded
+2.4 ps) and, open, clocks; 25 groups passed, among them gatesim, equiv,
rtl, crossings, ir, drc and lvs. The slew pin is mended and the worst
clock-pin slew fell by a third, but the
port skew grew and setup and hold now miss, so R7 is not taken: R6 stays the
partition of record, and the top's runs use R6's views. The cause is
round 2: its repair changed 579 cells and dropped 30,598 wires within 2 um
of them, so the readback area's clock leaves were routed a third time, after
round 1 had chosen which registers to move on round 1's wires. The flow's
defaults are back to R6's single threshold-voltage round
(``PARTITION_ECO_CLOCK=0``, ``ECO_REPAIR=vt``); ``PARTITION_ECO_CLOCK=1
ECO_REPAIR=1`` gives R7's rounds. The worst
clock pins are now on the readback output registers themselves.
Moving those registers needs the routed leaves kept as they are, or the
lateness judged again after the last routing.
