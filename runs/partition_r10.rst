Partition with dummy loads split (R10)
======================================

R10 is the fifth attempt at the partition's clock-pin slew. It starts from
R9b's placed database (``3_place.odb``) and runs the flow of commit
59cc589 from the clock tree on, at seven threads.

Cause
-----

R9b's worst clock pins (73.6 ps at typical against 60 ps, 5 of 11,426)
were five registers of ``clknet_leaf_468_core_clk_regs``. Read on R9b's
routed database with the typical SPEF of its sign-off run, that leaf has
13 sinks in two groups, eight beside the leaf buffer at x = 145 um and
five at x = 167 to 169 um. The near ones read 22 to 31 ps and the far ones
72.7 to 73.6 ps, while the leaf buffer's own output reads 21.7 ps:

.. code-block:: text

   clknet_leaf_468_core_clk_regs  drv clkbuf_leaf_468_core_clk_regs BUFx12_ASAP7_75t_L loads 13 bbox 24.4x6.2 in_slew 86.8 out_worst_load 73.6
     load  u_capture_packer.select_high[25]  SDFHx1_ASAP7_75t_L (167.2, 32.3) slew 73.6
     load  u_capture_packer.chosen_time[33]  SDFHx1_ASAP7_75t_L (145.4, 37.7) slew 28.4
     DRV   clkbuf_leaf_468_core_clk_regs     BUFx12_ASAP7_75t_L (147.3, 36.0) slew 21.7

So the wire to the far group sets the slew, not the 86.8 ps at the leaf
buffer's input that R9b's record named. Swapping that buffer and the one
above it to SLVT moved the worst pin only from 73.6 to 72.2 ps. The leaf
spans 24.5 um, over the 24 um at which ``split_leaves`` cuts a leaf, and
was left whole because one of its loads is the tree builder's dummy load
(``clkload207``, an INVx1 whose output drives nothing), which counted as a
foreign load. Since commit 59cc589 such loads stay on the leaf's first
part and no longer stop the split.

Flow
----

.. code-block:: text

   split_leaves: 22 leaves longer than 24 um split, 31 leaf buffers added
   scan_reorder: 12 chains, 11296 flops, 23280 um (stitched 16616), hops under 10 ps 1876 stitched, 105 ordered, 0 after 106 latches; negative 355, 4, 0
   [INFO RSZ-0032] Inserted 4422 hold buffers.
   post_cts: slow setup wns 61.0 ps tns 0.0 ps
   post_cts: fast hold wns 14.1 ps tns 0.0 ps
   [INFO RSZ-0032] Inserted 396 hold buffers.
   [INFO DRT-0199]   Number of violations = 0.
   eco_before: slow setup wns 10.1 ps tns 0.0 ps
   eco_before: fast hold wns 8.4 ps tns 0.0 ps
   eco_hold_round_1: slow setup wns 23.4 ps tns 0.0 ps
   eco_hold_round_1: fast hold wns 10.8 ps tns 0.0 ps

The ECO swapped 2 cells to faster threshold voltages and 16 to slower
ones, and kept every wire. The stages from the tree to GDS took 2 h 36 min,
of which detailed routing took 1 h 43 min beside the top's router.

========================= ========== ==========
Figure                    R9b        R10
========================= ========== ==========
Leaves split              18         22
Hold buffers, tree        4,433      4,422
Hold buffers, GRT         191        396
Setup after ECO, SS (ps)  +25.2      +23.4
Hold after ECO, FF (ps)   +12.0      +10.8
========================= ========== ==========

Sign-off
--------

The whole ``signoff run`` with ``--record`` ran on a copy of commit def6d28
whose ``build/`` held R10, at seven threads beside the top's sign-off run
(42 minutes). Its verdict:

.. code-block:: text

   PASS  clocks       16 of 16 items passed, 1313 s
   PASS  drc          3 of 3 items passed, 1452 s
   SIGNOFF PASS cfe_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

A first run on the same database, stopped after 17 minutes, had failed
clocks only on the pending row for clock-pin slew, which no pin failed any
more. The row was removed (commit def6d28) and the run started again.

============================== ============ ============
Figure (sign-off)              R9b          R10
============================== ============ ============
Verdict                        OPEN         PASS
Clock-pin slew, TT (ps)        73.6, 5 over 20.6, 0 over
Setup, SS (ps)                 +25.2        +23.4
Hold, FF (ps)                  +12.4        +12.1
Port-register skew, SS (ps)    \-           32.9
Clock skew (ps)                \-           102.4
Static IR drop                 \-           0.55%
Power (mW, SRAM estimated)     46.2         46.4
Placed cells                   61,063       61,286
============================== ============ ============

The project's own checks on R10 passed: ``make check-partition-layout``
(utilization 52.76%, SLVT 5.65%, skew 88.3 ps and insertion 342.0 ps at
the slow corner, 985 pins on their edges), the scan flush of all 12
chains, and the power report by unit (``power_r10.rst``, 100% of 224,377
pins annotated). ``doc/images/partition.png`` is R10's layout. The run's
lock check compared the limits (2 of 2 passed), since the copy had the
specification's lock beside it. The port-register skew limit is 55.6 ps.

R10 is the partition of record. The top has not yet been built on its
views: T9 used R9b's, whose ports and timing arcs come from the same
placement but not the same tree.
