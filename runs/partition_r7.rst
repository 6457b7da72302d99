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
