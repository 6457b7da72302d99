Top with hold repaired by path class (T10a, T10b)
=================================================

T10a takes T9's placed top (R9b's views, placement of the flow of commit
2b5d7a4) and builds the tree and global route again with two changes of
the flow:

- Hold is repaired by class (``flow/top/hold_repair.tcl``). Every endpoint
  is first repaired to ``TOP_SCAN_HOLD_MARGIN`` (10 ps), the margin that
  scan ordering and the lock-up latches already give each hop. The scan
  inputs and the latches' data inputs are then set false for hold, the
  functional endpoints are repaired to ``HOLD_SLACK_MARGIN`` (22 ps), and
  the exception is removed. The global-route stage repairs the same way.
- ``split_leaves`` no longer skips a leaf that carries one of the tree
  builder's dummy loads (``clkload*`` inverters), which is the cause of the
  partition's open clock-pin slew in R9b (``partition_r10.rst``).

Its reason is T9's hold buffers. Traced from each chain of buffers to its
end, 7,200 of T9's 10,554 sat on scan hops (6,743 from a flop to the next
flop's SI, 404 to a lock-up latch's D, the rest on hops from larger flops).
Those hops had at least 10 ps of hold slack after ordering and latches,
but the repair worked to the 22 ps that paths across the partition boundary
need. A latch does not help there, because a latch clocked from the
launching leaf closes on the same edge as the launch.

Clock tree
----------

.. code-block:: text

   split_leaves: 291 leaves longer than 35 um split, 388 leaf buffers added
   post_cts: partitions lead the top registers by -10.8 ps after 3 rounds
   scan_reorder: 10 chains, 8006 flops, 34011 um (stitched 16762), hops under 10 ps 5256 stitched, 460 ordered, 1 after 483 latches; negative 4235, 124, 0
   repair_hold_by_class: 8006 scan inputs and 483 latch inputs at 10 ps
   [INFO RSZ-0046] Found 3713 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 4112 hold buffers.
   [INFO RSZ-0046] Found 1351 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 883 hold buffers.
   post_cts: slow setup wns 25.1 ps tns 0.0 ps
   post_cts: slow hold wns 9.8 ps tns 0.0 ps
   post_cts: fast hold wns -22.5 ps tns -1092.6 ps

========================= ========== ==========
Figure                    T9         T10a
========================= ========== ==========
Leaves split              256        291
Hold buffers, tree        10,554     4,995
Lock-up latches           419        483
Cells at global route     39,208     34,587
Overflow                  0          0
Setup after GRT, SS (ps)  +18.9      +27.0
Hold after GRT, FF (ps)   +18.1      -24.9
========================= ========== ==========

Global route
------------

Global routing had no overflow. Its repair ended with a hold miss that it
could not mend:

.. code-block:: text

   [INFO RSZ-0046] Found 1085 endpoints with hold violations.
       final |      71 |       0 |            0 |    +0.0% | -24.905 | -340.592 | u_drain_arbiter.out_q[197]$_DFFE_PP_/D
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The failing paths run from ``trace_ready`` into the output stage. At the
fast corner the capturing register is clocked at 638.8 ps, 124 ps after the
mean arrival that the port's delays count from. Its leaf buffer,
``clkbuf_leaf_71_core_clk_regs`` at the east end of the spine, reads
116.3 ps, most of it the wire of the net above it,
``clknet_4_15__leaf_core_clk_regs``. That net drove 16 loads over 139 um
in T9 and 32 over 155 um in T10a, since the copies that split leaves add
are driven from the same net. The path has no room for delay, because its
setup at the slow corner is tight as well.

Result
------

Repairing hold by class halved the hold buffers and took 4,600 cells off
the top, without overflow. The aim of fewer than 2,000 is still missed: the
first round added 4,112 buffers at 10 ps, so the hops have less slack at
the fast corner than the ordering's estimate. The second change, splitting
the leaves with dummy loads, loaded the nets above the leaves and cost the
trace stream's hold. T10a was not routed.

Splitting the crowded nets (T10b)
---------------------------------

T10b ran T10a's tree again with one more step after ``split_leaves``: every
clock net that drove more than 16 tree buffers (the tree builder's own
fanout there) was cut in halves by location, with a copy of its driver at
each part's centre. Nine nets were split. After the tree:

.. code-block:: text

   split_crowded_nets: 9 clock nets over 16 buffers split, 9 buffers added
   [INFO RSZ-0032] Inserted 4164 hold buffers.
   [INFO RSZ-0032] Inserted 577 hold buffers.
   post_cts: slow hold wns -15.2 ps tns -58.6 ps
   post_cts: fast hold wns -42.5 ps tns -653.9 ps

It was worse. With placement's wire estimate, the output stage's registers
missed hold by up to 108 ps at the fast corner, and their leaf buffer
``clkbuf_leaf_83_core_clk_regs`` read 140.9 ps, again mostly the wire from
the net above it. Moving drivers to the centres of their parts lengthens
the wires to the leaf buffers that the first move left far away. T10b was
stopped after the tree and the step was not kept in the flow.

Next step
---------

Both runs show that the output stage's registers, which take
``trace_ready`` at the port's minimum delay, have no room for a late leaf.
The next attempt is to leave the tree's upper nets as the builder made
them, with the split copies of a leaf driven from the leaf's own input pin
position rather than from the centre of their part, and to measure the
hops' slack for ordering at the fast corner.
