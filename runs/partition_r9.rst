Partition with split leaves (R9, R9b)
=====================================

The build machine was reset after R8b, so its databases were gone. R9
started the flow of commit 906c2cb again from synthesis at eight threads,
to rebuild R8b. R9b started the same flow at seven threads beside it, with
one change for the clock-pin slew that R8 failed. After the tree is built,
``flow/common/split_leaves.tcl`` splits every register leaf whose sinks
span more than 24 um of half-perimeter (``PARTITION_LEAF_SPAN_UM``), so
that each part gets a copy of the leaf buffer at its centre.

R9 matched R8 through global routing (4,435 hold buffers at the tree and
355 at global route, the same counts as R8). With two detailed routers at
21 GB each, the machine had 5 GB left, so R9 was stopped in detailed
routing to make room for the top, and R9b went on. R9b is the partition of
record. Its flow is that of commit 2b5d7a4.

Flow
----

.. code-block:: text

   split_leaves: 18 leaves longer than 24 um split, 25 leaf buffers added
   scan_reorder: 12 chains, 11296 flops, 23289 um (stitched 16616), hops under 10 ps 1867 stitched, 105 ordered, 0 after 106 latches; negative 358, 5, 0
   [INFO RSZ-0032] Inserted 4433 hold buffers.
   post_cts: slow setup wns 61.0 ps tns 0.0 ps
   post_cts: fast hold wns 14.6 ps tns 0.0 ps
   [INFO RSZ-0032] Inserted 191 hold buffers.
   [INFO DRT-0199]   Number of violations = 0.
   eco_before: slow setup wns -12.6 ps tns -116.2 ps
   eco_before: fast hold wns 5.6 ps tns 0.0 ps
   eco_hold_round_1: slow setup wns 25.2 ps tns 0.0 ps
   eco_hold_round_1: fast hold wns 12.0 ps tns 0.0 ps

The ECO swapped 4 cells to faster threshold voltages and 36 to slower
ones, and kept every wire. Detailed routing took 2 h 11 min at seven
threads, since the other router and a CI rehearsal shared the machine.
Synthesis to GDS took 3 h 18 min.

Sign-off
--------

A whole ``signoff run signoff/cfe_partition.toml -j 7`` on R9b, from a
copy of commit 2b5d7a4 whose ``build/`` held R9b:

================================== ======================= =====================
Figure                             R6                      R9b
================================== ======================= =====================
Setup slack, SS                    +2.4 ps                 +25.2 ps
Hold slack, FF                     +11.2 ps                +12.4 ps
Cells after synthesis              54,990                  58,504
Cell area                          8,780.8 um2             9,134 um2
Power on the drain-busy window     43.3 mW                 46.2 mW (SRAM estimate)
Clock-pin slew at TT, worst        114.65 ps (38 pins)     73.6 ps (5 pins)
Port-register skew                 64.0 ps (fail)          pass
Signal slew                        1 pin over              pass
DRC, LVS, IR                       pass                    pass
================================== ======================= =====================

.. code-block:: text

   OPEN  clocks       14 of 16 items passed, 1227 s
           fail slew/func/TT: 73.589 ps (at most 60), u_capture_packer.select_high[25]$_SDFFE_PN0P_/CLK; 5 of 11426 pins over
   FAIL  record       14 of 21 items passed, 0 s
   SIGNOFF FAIL cfe_partition (not signed off): 26 passed; failed: record; open: clocks; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The ``record`` check failed because ``runs/signoff.csv`` still held R6's
figures, and the new RTL moved them (cell area, power, setup slack,
synthesized cells, timed endpoints, wire length). A second whole run with
``--record`` (``-j 7``, 1 h 14 min beside the top's routing) wrote them to
``runs/signoff.csv``. Its verdict is OPEN, since every miss is pending:

.. code-block:: text

   PASS  rtl          6 of 6 items passed, 4268 s
   SIGNOFF OPEN cfe_partition (not signed off): 26 passed; open: clocks; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Its power check annotated 100% of 223,931 pins from the workload, and the
power report by unit (``make power-report``) gave 46.2 mW, 18.4 mW of it the SRAM estimate; R10's report replaced it (``power_r10.rst``).

The layout check passed (utilization 52.65%, SLVT 5.66%, skew 83.4 ps and
insertion up to 336.5 ps at the slow corner on extracted wires). The scan
flush passed on all 12 chains with 106 lock-up latches, and its damaged
copy failed on chains 2, 5 and 9, as it must.

The remaining miss
------------------

The split answered the leaf that R8 failed on (``u_sequencer.rule``), and
the pins over 60 ps fell from 10 to 5. The five left are all on
``clknet_leaf_468``, the second leaf that R8 named. A probe in OpenROAD on
R9b's routed database and SPEF at the typical corner read the same 73.6 ps
as sign-off.

.. code-block:: text

   leaf: u_capture_packer.select_high[25]$_SDFFE_PN0P_/CLK 73.6 net clknet_leaf_468_core_clk_regs sinks 13 span 30.629 um driver clkbuf_leaf_468_core_clk_regs BUFx12_ASAP7_75t_L input slew 86.8 from clknet_6_44_0_core_clk_regs
   leaf: u_readback_stage.rb_out[111]$_DFF_P_/CLK 19.3 net clknet_leaf_512_core_clk_regs sinks 6 span 30.985 um driver clkbuf_leaf_512_core_clk_regs BUFx12_ASAP7_75t_L input slew 30.4 from clknet_6_42_0_core_clk_regs

A leaf of the same span reads 19.3 ps where its buffer's input slew is
30 ps, so the cause is the net above the leaf (``clknet_6_44_0``, 86.8 ps
at this leaf buffer's input). The tree builder does not repair slew on its
inner nets. The leaf's 13 sinks also span 30.6 um on the routed database,
over the 24 um at which leaves are split, and why the split left it whole
was not found. This is the fourth attempt at the item, which stays in
``signoff/pending``. The next fix is to buffer or upsize the drivers of
inner clock nets whose slew at a leaf buffer's input is over about 50 ps,
when the tree is built.

Not run
-------

The R9b database has not yet fed a routed top. The project's flat timing
and per-instance drop checks need one.
