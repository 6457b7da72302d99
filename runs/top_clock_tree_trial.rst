Top with scan chains and its own clock tree
===========================================

These runs took the top through scan stitching, the clock tree and global
routing in a build folder of its own, because the routed partition's views
were not yet in ``build/``. The partition was represented by views written
with ``flow/common/write_abstract.tcl`` from a routed partition database in
a scratch build folder of the partition's routing run. Placement used the abstract of that
database before its final stage, and the clock tree and the later stages used
the final stage's slow and fast Liberty files, whose LEF was identical. The
bump sources and the grid are those of the trial grid record, with M7 straps
of 0.544 um every 2.7 um.

Scan
----

``flow/top/scan.tcl`` runs after global placement. It joins chain ``k`` of
``u_partition_N`` to ``scan_in[12N+k]`` and ``scan_out[12N+k]``, removes the
202 tie cells and buffers that held those pins and ports, and stitches the
top's 7,746 scan flops, all on ``core_clk``, into chains 96 to 105 by
location (774 or 775 flops each). Every scan port gets a buffer of its own,
since the flow buffers the ports before the chains reach them. The receive
chains' ports are now constrained against their own ``rxN_clk`` in both modes.

Clock tree
----------

``flow/top/cts.tcl`` places the trunk from the east-edge port to the centre
of the spine (four buffers, 115 um apart) and an H-tree of equal branches to
one tap per column. Each tap drives the two partitions of its column and one
buffer for the column's top registers, and ``clock_tree_synthesis`` builds
trees only below those four buffers and the 40 clock gates.
``flow/top/post_cts.tcl`` then balances the top registers against the
partitions' insertion delay (289.5 ps from the slow view), reads the SDC again
with ``::clock_tree_built`` set, and repairs timing.

.. code-block:: text

   post_cts: partition insertion delay 289.45520 ps
   post_cts: partition pins 707.9 to 712.1 ps, their registers about 999.7 ps, top registers 917.0 ps
   post_cts: partitions lead the top registers by -1.6 ps after 3 rounds

============================================== ======================
Figure (slow corner)                           Value
============================================== ======================
Placed cells (top's own)                       24,245, 82.5% with macros
Partition ``core_clk`` pins                    707.9 to 712.1 ps
Partition registers (pin plus insertion)       999.7 ps
Top registers, mean after balancing            1001.3 ps
Top registers, earliest to latest              584.4 to 1202.0 ps
Setup WNS / TNS after setup repair (func)      -910.9 ps / -25.5 ns
Hold WNS before hold repair                    -249.4 ps
============================================== ======================

The H-tree and the balance against the partitions work as intended. The trees
below the taps do not: ``clock_tree_synthesis -clk_nets`` builds each column
net and each gated net on its own, so the top registers spread over 617 ps.
Hold repair then stopped with ``RSZ-0060 Max buffer count reached`` after
5,679 buffers, with -224 ps left at
``u_drain_arbiter.g_column[0].u_node.hold_data_q[155]/SI``. That scan path
starts at a timestamp flop on the column's ungated tree and ends at a flop
behind a clock gate, whose tree is built later in the chain.

The worst setup paths run from ``scan_in[0]`` through its port buffer to
``u_partition_0/scan_in[0]``, about 810 um away. Repair did not split that
wire, so the chains' input nets need buffering along the spine.

Global route
------------

Global routing of this top (``make top-grt``, after a setup-only repair with
``TOP_HOLD_REPAIR=0``) failed with ``GRT-0116`` after its 30 extra
iterations. Most of the overflow is on M3 and M2, the layers that reach the
cells' pins in the spine, while M5 to M7 are lightly used.

========= ========= =========== ========
Layer     Usage     Overflow    Max H/V
========= ========= =========== ========
M2        56.2%     36,846      10 / 0
M3        38.6%     141,877     0 / 18
M4        43.8%     2,982       6 / 0
M5        11.7%     2,381       0 / 8
M6        17.6%     933         3 / 0
M7        3.0%      394         0 / 7
Total     33.2%     185,413     19 / 33
========= ========= =========== ========

The total wire length was 1,713,474 um. The spine carries the 192 partition
scan nets from the east edge besides the planned 385 wires, and the 5,679
hold buffers of the run before were not in this one.

Open
----

- Balance the gated trees against the ungated ones below each tap, then repeat
  hold repair.
- Stitch each chain so that it crosses between clock-gate branches as few
  times as possible.
- Buffer the long scan nets along the spine.
- Find where the M2 and M3 overflow lies in the spine (placement density or
  pin access) before detailed routing.

Not run: detailed routing, GDS and sign-off of this top, and the final run
with the routed partition views in ``build/``, which had not appeared.
