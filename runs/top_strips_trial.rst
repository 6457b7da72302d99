Top with port-buffer strips and the new clock tree (T2)
=======================================================

This trial took the top from synthesis to global routing in a build folder
of its own, with the views of the routed partition of R5. Its floorplan is
the one now in ``flow/top``: a 5.4 um strip of rows round the partitions,
plain channels without rows or taps, and M7 straps of 0.544 um every
1.632 um for each net. The partition's M6 pins in these views are still the
0.288 um straps of R5, so the trial says nothing about the top's drop.

Global routing
--------------

The trial top of ``top_clock_tree_trial.rst`` overflowed by 185,413. Its
congestion report put every overflowing tile over the end partitions, on
the nets ``rb0_in``, ``rb1_in``, ``rb0_out``, ``rb1_out`` and the receive
lanes. The flow's port buffers for those ports had been placed in the
spine, the only rows of that top, so each wire ran from the die's edge
across a partition to the spine and back. With the strips the buffers stand
between each port and its partition pin.

========= ============================ ===========================
Layer     Usage, trial top             Usage, T2
========= ============================ ===========================
M2        56.2%, overflow 36,846       23.75%, no overflow
M3        38.6%, overflow 141,877      7.75%, no overflow
M4        43.8%, overflow 2,982        22.29%, no overflow
M5        11.7%, overflow 2,381        2.68%, no overflow
M6        17.6%, overflow 933          13.84%, no overflow
M7        3.0%, overflow 394           0.05%, no overflow
Total     33.2%, overflow 185,413      13.33%, no overflow
========= ============================ ===========================

Clock tree and repair
---------------------

The tree builder clocked the top's registers from the port and the hand
trunk and H-tree clocked the partitions. Three rounds of delay buffers
brought the top's registers to 815.0 ps at the slow corner, the partitions'
pins (503.1 to 505.1 ps) plus their insertion delay (310.9 ps). Repeaters
every 150 um fixed the scan wires along the spine, which had missed setup by
912 ps before.

Hold repair then found 8,518 endpoints and needed 19,169 buffers, first
stopping at the default buffer limit (``RSZ-0060``). The worst paths ran
from registers behind a clock gate to free registers:

.. code-block:: text

   u_drain_arbiter.g_column[1].u_node.hold_data_q[66]/CLK    570.4 ps (fast)
   u_drain_arbiter.g_column[1].u_node.chain_out_data[66]/CLK 759.2 ps (fast)
   -134.4   slack (VIOLATED)

The tree builder had put the 40 clock gates on a shallow tree of their own
and the free registers on a deeper one. The gate balancing in
``flow/top/post_cts.tcl`` handled only late gates, and measured the
farthest gate 27.9 ps late. It now gives early gates delay buffers ahead of
their clock pins as well.

============================== ======================= ======================
Figure                         After the tree (T2)     After global route (T2)
============================== ======================= ======================
Setup WNS, slow                -67.7 ps                -41.3 ps (gating check
                                                       at ``u_out_gate``)
Hold WNS, slow / fast          -9.9 / -35.8 ps         +15.0 ps
Hold buffers added             19,169                  1,746 more
Cells placed                   about 45,000            47,383
============================== ======================= ======================

Not run: detailed routing, GDS and sign-off, since the final top takes the
routed partition of R6 instead.
