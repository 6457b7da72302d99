Top on R10's views (T11 to T11d)
================================

T11 is the first top on the views of R10, the partition of record. It was
synthesized, floorplanned and placed again with the flow of this record at
eight threads, and four variants of the clock tree were judged after the
tree and at global route. T11d was taken to detailed routing.

Two changes came before the tree. The first is in the partition's views,
and the second in the top's leaf splitting.

Views that hid a hold miss
--------------------------

Flat timing of T9 failed hold by 43.2 ps from ``u_partition_3``'s
``u_cfg_decoder.ready`` into ``u_cfg_router.partition_valid[3]``, while the
top's sign-off on the views passed with +1.5 ps (``top_t9.rst``). The worst
path was compared term by term in both analyses at the fast corner. Every
term agreed within 3 ps except the partition's clock-to-output arc of
``cfg_ready``:

============================================== ========= =========
Term (fast corner, ps)                         Flat      View
============================================== ========= =========
Clock at ``u_partition_3/core_clk``            307.6     308.2
Partition clock pin to ``cfg_ready``           206.2     349.2
Data arrival at ``partition_valid[3]/D``       564.7     705.1
Capture clock at ``partition_valid[3]/CLK``    587.3     587.3
Slack                                          -43.2     +97.2
============================================== ========= =========

``cfg_ready`` is the decoder's ready register gated by the core reset. In
the partition alone its earliest arrival is 215.5 ps, from the decoder's
register, and its latest 356.5 ps, from the reset synchronizer through a
net of fanout 52. ``write_timing_model`` builds each clock-to-output arc
from the latest arrival, and the top reads the same arc for hold. The port
load of 10 fF in the partition's SDC added 13 ps more, because it counted
once in the arrival behind the arc and again in the arc's own load table.
Together they made the view 140.4 ps optimistic for hold on this path and
about 20 ps on the other outputs.

``flow/common/write_abstract.tcl`` now drops ``set_load`` with
``set_driving_cell``, and moves the fast view's tables to the earliest
arrival of each output (``flow/common/earliest_arcs.py``). The slow and
typical views keep the latest arcs. Rewritten for R10:

.. code-block:: text

   earliest_arcs: 1058 tables moved in .../cfe_partition_fast.lib, largest -134.3 ps on cfg_ready rise

========================================= ========= =========
Arc at 1.44 fF (ps)                       Before    After
========================================= ========= =========
``cfg_ready`` rise, fast view             351.7     204.2
``drain_data[0]`` rise, slow view         383.2     355.1
========================================= ========= =========

With views corrected this way in a probe of T9, the view-based hold of the
eight ``cfg_ready`` paths came out 5 to 7 ps below the flat figures, which
is the clock slew at the partition's pin that the arc cannot see.

Leaf splitting and the net above the leaves
-------------------------------------------

T9's routed leaves were read at the typical corner to size the split.
Unsplit leaves of 62 to 77 um read at most 38 ps, those of 89 to 108 um up
to 59 ps, and those of 131 um and more 75 to 211 ps. T11 split leaves over
70 um, taking the dummy-load leaves too. After the tree, hold missed by
79.8 ps at the fast corner on the output stage. In a probe with the
platform's clock wire estimate, the capturing leaf buffer ``clkbuf_leaf_75``
read 169 ps at the slow corner. The net above it,
``clknet_4_15__leaf``, drove 25 leaf buffers over 130 um from a driver at
its west end (16 in T9). T11 was stopped in global routing.

``peel_far_loads`` in ``flow/top/post_cts.tcl`` now moves the leaf buffers
that lie more than 50 um from their driver to a copy of the driver at their
centre, driven from the driver's own input net, so that they stay at their
level. The tree builder's dummy loads are left on the driver.

The first two variants with it (T11a at 70 um and T11b at 35 um) still
read -58.6 and -59.5 ps at the fast corner. In T11a the hold repair had
ended at +22 ps, and the stage's report read the miss after a last setup
repair that removed five buffers. That repair now runs with
``SKIP_BUFFER_REMOVAL``, and the stage reports slack after the hold passes,
after the setup repair and at the end. T11a and T11b also missed nets whose
dummy load was a ``CKINVDCx10`` cell, which the first version did not skip.

==================================== ========= ========= =========
Figure                               T11c      T11d      T10a
==================================== ========= ========= =========
Leaf split above (um)                70        35        35
Leaves split, buffers added          36, 75    284, 385  291, 388
Nets peeled, leaf buffers moved      15, 105   17, 127   \-
Hold buffers at the tree             5,809     5,361     4,995
Setup after hold passes, SS (ps)     -379.5    -147.3    \-
Setup after the tree, SS (ps)        +24.9     +25.9     +25.1
Hold after the tree, SS (ps)         -31.6     -1.3      +9.8
Hold after the tree, FF (ps)         -33.6     -16.3     -22.5
==================================== ========= ========= =========

After the tree, T11d's misses lay on the input ports' paths:
``u_cfg_router.pin_skid_q[27]`` and ``[8]`` from ``cfg_data``, and
``u_drain_arbiter.out_q`` from ``trace_ready``. The capturing leaves sit
up to 74 ps after the register that the port delays count from, and the
setup repair that follows the hold passes took back part of their delay.

Global route (T11d)
-------------------

.. code-block:: text

   Total          8384304       1145592           13.66%             0 /  0 /  0
   [INFO RSZ-0059] Removed 57 buffers.
   repair_hold_by_class: 8006 scan inputs and 420 latch inputs at 10 ps
   [INFO RSZ-0032] Inserted 143 hold buffers.
   [INFO RSZ-0032] Inserted 272 hold buffers.
   report_stage: 5_1_grt 33992 cells, 5834.5 um2 cells, utilization 78.9%
   report_stage: 5_1_grt: slow setup wns 37.1 ps tns 0.0 ps
   report_stage: 5_1_grt: slow hold wns 33.0 ps tns 0.0 ps
   report_stage: 5_1_grt: fast hold wns 10.0 ps tns 0.0 ps

Global routing had no overflow, and its repair met hold at both margins
(10 ps on scan hops, 22 ps elsewhere). The fast-corner worst of +10.0 ps is
a scan hop. T11d went on to detailed routing at eight threads.

Detailed routing and ECO (T11d)
-------------------------------

Detailed routing at eight threads took 2 h 32 min and ended with no
violations. The routed ECO round (``TOP_ECO_REPAIR=vt``) read the extracted
wires and swapped threshold voltages on the failing hold paths:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   eco_before: slow setup wns 37.0 ps tns 0.0 ps
   eco_before: slow hold wns 30.4 ps tns 0.0 ps
   eco_before: fast hold wns -7.8 ps tns -262.2 ps
   eco: hold round 0, 54 cells slowed
   eco_hold_round_1: fast hold wns -1.1 ps tns -3.3 ps
   eco: hold round 1, 0 cells slowed

Hold at the fast corner was left at -1.1 ps, because the swaps had no
slower threshold voltage left on the failing paths. The stages from the
tree to GDS took 3 h 31 min of wall-clock time.

.. figure:: images/t11d_top.png

   T11d routed, M2 to M6, from ``make top-image``

Sign-off (T11d)
---------------

``signoff run`` of T11d without ``drc`` (and with ``bench``) started at
19:41 UTC in a copy of commit ``26c34e2``'s files. Its first verdicts:

.. code-block:: text

   PASS  bench        23 of 23 items passed, 1420 s
   PASS  equiv        6 of 6 items passed, 1430 s
   PASS  gatesim      24 of 24 items passed, 1653 s
   PASS  crossings    6 of 6 items passed, 2074 s
   PASS  lvs          7 of 7 items passed, 2185 s
   FAIL  electrical   7 of 13 items passed, 2972 s
           fail capacitance/func/SS: 1 pins over; worst _20338_/Y 24.86 fF (at most 23.04)
   FAIL  slack        34 of 36 items passed, 2975 s
           fail hold/func/FF: -0.0011 ns (at least 0), u_timestamp_counter.g_copy[5].copy_q[34]$_DFF_P_/QN to u_partition_5/ts[34]; 6 of 20017 endpoints miss, by 0.00327 ns in all

Later verdicts of the same run:

.. code-block:: text

   PASS  corners      11 of 11 items passed, 2975 s
   PASS  exceptions   3 of 3 items passed, 4313 s
   PASS  constrained  19 of 19 items passed, 4314 s
   OPEN  clocks       8 of 10 items passed, 4314 s
           fail slew/func/TT: 88.195 ps (at most 60), u_timestamp_counter.g_copy[7].copy_q[25]$_DFF_P_/CLK; 11 of 8428 pins over
   PASS  sdc          28 of 28 items passed, 4318 s

The run ended at 21:42 UTC:

.. code-block:: text

   PASS  routing      6 of 6 items passed, 5508 s
   PASS  ir           2 of 2 items passed, 6558 s
   FAIL  levels       1 of 2 items passed, 0 s
           fail pending/cfe_partition: nothing fails under the pending row cfe_top:levels:cfe_partition: remove the row
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF FAIL cfe_top (not signed off): 21 passed; failed: slack, electrical, levels; open: clocks; not applicable: frozen, antenna, rebuilt, faults; not run: design, coverage, mutants, drc, record

``levels`` failed only on the pending row that T9 needed, since T11d holds
R10's layout, whose own run passes. The row is removed. Static IR read
0.828% (5.80 mV) on the top's own grid, setup +38.7 ps at SS, power
391.8 mW with the partitions, port skew 30.3 ps. ``make check-top-layout``
passed: skew 128.4 ps and insertion up to 833.6 ps at the slow corner on
the extracted wires.

Clock-pin slew fell from T9's 210.94 ps on 38 pins to 88.195 ps on 11. The
worst pins sit on ``clknet_leaf_115``, whose buffer stands at x = 740 um and
whose registers lie from 770 to 810 um. The leaf also drives
``max_length13658``, a repeater that the tree builder's
``repair_clock_nets`` put there, which carries the clock 90 um further
west to ``u_cfg_router.target_q[0]`` and another repeater. ``split_leaves``
leaves a net with a buffer among its loads whole, so this leaf was never
split.

The hold miss is the ECO's -1.1 ps, on the timestamp copies into
``u_partition_5``. The capacitance miss is the one that the ECO round
counted and that a threshold-voltage round cannot mend.

T11e takes T11d's routed database through a full ECO round
(``TOP_ECO_REPAIR=1``, hold margin 5 ps, setup margin 0): 144 hold buffers
and 28 repair buffers, 344 nets routed again.

.. code-block:: text

   [INFO RSZ-0032] Inserted 144 hold buffers.
   eco: 344 nets to route again

``split_leaves`` now takes a second argument that the top sets. A leaf
with a repeater among its loads is split as well, and every part gets a
copy of the buffer while the repeater stays on the buffer in place. On
T11d's tree with its latches ignored, ``clknet_leaf_115`` came out as
three parts of 2 to 12 um, with the repeater alone on the original buffer.
No tree has been built with this change yet.

Flat timing (T11d)
------------------

``make flat-timing`` on T11d took 31 min:

.. code-block:: text

   flat_timing: PASS func/slow setup 23.4 ps (TNS 0.0 ps, 0 violating), hold 29.1 ps (TNS 0.0 ps, 0 violating), ...
   flat_timing: FAIL func/fast setup 220.3 ps (TNS 0.0 ps, 0 violating), hold -15.5 ps (TNS -1600.8 ps, 201 violating), ...
   flat_timing: PASS shift/slow setup 1023.5 ps ...
   flat_timing: FAIL shift/fast ... hold -15.5 ps (TNS -1600.8 ps, 201 violating), ...
   flat_timing: func/fast hold path 1 -15.5 ps core_clk u_timestamp_counter.g_copy[5].copy_q[34]$_DFF_P_/CLK -> u_partition_5/ts_q[34]$_SDFF_PN0_/D

The slow corner now passes in both modes, and the ``cfg_ready`` paths that
failed on T9 no longer appear. At the fast corner, hold fails on the
timestamp copies into the partitions' ``ts_q`` registers, the paths that
sign-off on the views read at -1.1 ps. Flat timing reads them about 14 ps
worse, so the views are still optimistic for hold on inputs, in the
partition's hold constraints, which were not examined. Flat timing is the
gate for these paths until that is traced.

Project scripts (T11d)
----------------------

The scripts queued after sign-off all ran:

.. code-block:: text

   scan_flush: 106 passed, 0 failed
   ir_per_instance: worst u_partition_1 VSS at (237.616, 208.413) um, 1.365% at 1.25 x peak power against 3.0% (estimate)
   ir_per_instance: pass (estimate)
   drop_map: VSS worst 0.828 % (5.80 mV) at (577.64, 138.24) um
   power_report: cfe_top: verdict FAIL, power check pass, total 391.805 mW

The power report's verdict line repeats the sign-off run's verdict. The
IR and power figures of ``doc/integration.rst`` still come from T9 and
were not refreshed from T11d.

Not done or not met
-------------------

- The aim of fewer than 2,000 hold buffers is missed: T11d inserted 5,361
  at the tree and 415 at global route.
- The setup repair after the hold passes is where the port paths lose
  their hold margin. No step balances the port registers' leaves against
  the ports' reference register.
- The clock pins of two of the router's skid clock gates in T9 read 167 ps
  of slew at the typical corner, on a net that ``post_cts.tcl`` moved up the
  tree to balance the gates (``net13695``, 146 um from its buffer). Sign-off
  does not count clock-gate pins among its clock pins. T11d has not been
  measured for it.
- T11d's sign-off fails hold by 1.1 ps and capacitance on one pin. T11e's
  ECO had not ended when this record was written.
