T23 and T24: the ends of the top's register tree trimmed
=========================================================

T23 takes T15's placement (``3_place.odb`` of the second clean checkout,
``release.rst``) through the clock tree and global routing with the flow of
commit ``aab4822``, ``TOP_LIFT_REPEATERS=1`` and ``TOP_TRIM_TREE=1`` (both
off by default then, and the defaults since ``02950dc``), ``TOP_MAX_FANOUT=32``, at four
threads. It is T22 with one change: ``flow/top/trim_tree.tcl``, run after
the port balance.

Cause
-----

A probe (``skew_groups.tcl``, outside the repository) lists every register's
rising clock arrival at the slow corner, as ``scripts/check_layout.tcl``
reads it, by the net on its clock pin with the chain of drivers above it.
On T21's routed top with its extracted wires it read a mean of 796.5 ps and
the body of the tree between 760 and 880 ps; the ends were two kinds of
group:

.. code-block:: text

   probe: 8409 registers, mean 796.5 ps, min 725.2319578210376, max 937.8674226123707
   probe: bin 720 111
   ...
   probe: bin 870 16
   probe: bin 920 5
   probe: bin 930 13
   probe: group 725.2..725.6 n=7 net=clknet_2_3__leaf_u_cfg_router.g_stage\[3\].skid_clk ...
     chain: ... u_cfg_router.g_stage\[3\].u_skid_gate.u_icg(ICGx1_R) < wire13485(BUFx16f_SL) < delaybuf_5_core_clk ...
   probe: group 936.7..937.9 n=13 net=net13430 ...
     chain: max_length13431(BUFx12f_SL) < clkbuf_leaf_62_core_clk_regs_far(BUFx12_L) < clkbuf_4_15__f_core_clk_regs ...

- Gated groups. The 111 earliest registers are the configuration router's
  skid stages below three clock gates. The gate balance of
  ``flow/top/post_cts.tcl`` stopped after its six rounds with gates still
  62.1 ps off on T22 (``gates round 5, ... farthest gate 62.1 ps off, 1
  early, 18 late``): a late gate's clock pin moved up one whole buffer and
  came out early, and delay buffers taken as 20 ps added 24 to 43 ps each.
- Free groups behind long-wire repeaters. The 18 latest registers hang 200 um
  from the leaf that feeds them, behind repeaters. In T22 the lifted
  repeater ``wire13430`` got two more from ``repair_design``
  (``wire13489``, ``wire13490``), and its five registers read 165 ps after
  the mean after the tree and 949.7 ps at global route.

The same probe after T22's tree (placement's estimated wires) found both
kinds at 91 ps before and up to 165 ps after the mean, so the trim can read
them at the tree.

Change
------

``trim_tree`` measures every register clock pin (flops and latches) at the
slow corner in each round and moves a group back when its mean lies more
than ``TOP_TRIM_PS`` (55 ps) from the mean of all:

- a late gate loses a delay buffer ahead of its clock pin, else its clock
  pin moves up to the net ahead of its driver when that lies within
  ``TOP_TRIM_REACH`` (60 um);
- an early gate gets delay buffers, its lead over ``TOP_CLOCK_DELAY_PS``
  rounded down;
- a late group inside a gate that is not late as a whole gets the super-low
  threshold voltage on the buffers from the gate down to it, then BUFx24 as
  its driver;
- the driver of a late free group takes the input net of the nearest leaf
  buffer within reach whose registers clock near the mean and whose input
  net has at most ``TOP_TRIM_FANOUT`` (16) loads, and repeaters left
  without a load are removed.

A first form classed groups by their registers' membership in a gate's tree
alone and took the lock-up latches on gated leaves for free registers: in a
probe on T22's ``4_0_balanced.odb`` it moved leaf buffers of the drain
arbiter's entry gates onto other gates' nets. The gate's tree is now taken
by its nets, and every group on them stays under its gate. That form never
ran in a flow.

Results
-------

In T23's tree (the flow's own estimate on the placement):

.. code-block:: text

   trim_tree: round 0, 8415 registers, mean 850.9 ps, 788.2 to 961.8 ps
   trim_tree: gate u_cfg_router.g_stage\[3\].u_skid_gate.u_icg -62.0 ps early, 3 delay buffers
   trim_tree: gate u_cfg_router.g_stage\[7\].u_skid_gate.u_icg -61.1 ps early, 3 delay buffers
   trim_tree: gate u_cfg_router.u_centre_skid_gate.u_icg -61.2 ps early, 3 delay buffers
   trim_tree: free group net13429 110.8 ps late, wire13430 joins the net of clkbuf_leaf_59_core_clk_regs 5.0 um away, 1 repeaters removed
   trim_tree: round 1, 8415 registers, mean 850.7 ps, 808.3 to 916.6 ps
   trim_tree: round 2, 8415 registers, mean 850.7 ps, 808.3 to 916.6 ps

Thirteen free groups joined a leaf of the body and six gated groups were
made faster. At global route, after the repair on the global routes:

====================================== ============== ============== ==============
Global route                           T21            T22            T23
====================================== ============== ============== ==============
Setup at SS                            +17.1 ps       +25.2 ps       +25.0 ps
Hold at FF                             +7.5 ps        +9.5 ps        +10.0 ps
Port registers, SS                     -18.8 ps       +21.6 ps       +25.7 ps
Rising arrivals at SS, as the layout   798.9 to       772.9 to       779.1 to
check reads them (probe)               1002.1 ps      949.7 ps       890.4 ps
Their spread                           203.2 ps       176.8 ps       111.4 ps
Hold buffers, tree and global route    6,639 and 236  5,941 and 6    5,824 and 205
Overflow                               0              0              0
Cells                                  37,203         35,990         35,165
====================================== ============== ============== ==============

T23 is the first tree inside the plan's 150 ps and 900 ps at global route,
by the probe's reading. The latest registers are still the configuration
router's ``centre_word_q[33]`` to ``[39]``, placed at x = 511 to 584 um, far from the
rest of their gate's registers, at 890.4 ps behind a BUFx24. The stage
report's spread, which takes each latch at its active edge, reads 188.6 ps
(779.1 to 967.6 ps, a lock-up latch the latest); ``scripts/check_layout.tcl``
takes the rising edge at every register, as the plan does.

On T21 global route read the latest registers 64 ps later than the routed
wires (1,002.1 against 937.9 ps) and the spread about the same (203.2
against 212.6 ps), so global route is the reading that decides routing.

Where the hold buffers go
-------------------------

A probe (``hold_classes.tcl``, outside the repository) listed the endpoints
with less than 22 ps of hold slack at the fast corner on T23's
``4_0_balanced.odb``, before hold repair, with ``scan_en`` free as the flow
has it there:

============================ ========= ==========================================
Endpoints under 0 ps         Count     Median slack, a path at the median
============================ ========= ==========================================
Functional (register D)      4,431     -22.5 ps, ``g_column[3].u_node.chain_out_data[118]``
                                       to ``g_entry[11].entry_q[118]``
Partition input pins         1,738     -29.7 ps, ``rx6_lane0[14]`` to ``u_partition_6``
Scan inputs and latch inputs 13        \-
Scan ports                   18        \-
============================ ========= ==========================================

So the buffers go to functional paths, not to scan hops: the drain arbiter's
column nodes (free registers, up to 50 ps before the mean) feed its entries
(gated, most 10 to 20 ps before the mean, three 47 to 52 ps after it), so
the capture clock runs later than the launch, and to the port paths into
the partitions, whose registers the clock balance puts 10.7 ps after the
top's.

Fine steps
----------

``TOP_TRIM_FINE_PS`` (off by default) adds fine steps to the trim for gates
and free leaves between it and ``TOP_TRIM_PS`` from the mean: delay buffers
ahead of an early one, one per ``TOP_TRIM_DELAY_PS`` (30 ps) of its lead,
rounded; the super-low threshold voltage for a late one, a gate with its
whole tree, once. A first form swapped masters before inserting the delay
buffers in the same round, and ``insert_buffer`` stopped on the stale
parasitics (``EST-0104``) in a probe; the buffers now go in first.

In a probe on T22's tree with the trim at 55 ps and fine steps at 15 ps,
the functional endpoints under 0 ps at the fast corner fell to 2,398 (median
-17.0 ps, now ``hold_data_q`` to ``chain_out_data`` inside a column node);
the partition input pins stayed at 1,757.

T24 is T23 with ``TOP_TRIM_FINE_PS=15``, from the same placement at four
threads:

.. code-block:: text

   trim_tree: round 0, 8415 registers, mean 850.9 ps, 788.2 to 961.8 ps
   trim_tree: round 1, 8415 registers, mean 850.4 ps, 823.4 to 916.7 ps
   trim_tree: round 2, 8415 registers, mean 850.3 ps, 823.4 to 916.7 ps
   trim_tree: 24 delay buffers added in 2 rounds

====================================== ============== ==============
Global route                           T23            T24
====================================== ============== ==============
Setup at SS                            +25.0 ps       +25.8 ps
Hold at FF                             +10.0 ps       +10.0 ps
Port registers, SS                     +25.7 ps       +23.3 ps
Rising arrivals at SS (probe)          779.1 to       800.9 to
                                       890.4 ps       890.9 ps
Their spread                           111.4 ps       90.1 ps
Hold buffers, tree and global route    5,824 and 205  5,226 and 249
Overflow                               0              0
Cells                                  35,165         35,041
====================================== ============== ==============

The hold buffers fell by 9%, far less than the probe's functional misses
suggested, and the aim of 2,000 stays missed: the repair also counts the
partition input pins, and its margin of 22 ps on functional paths keeps
buffers on paths that the tighter tree brought only to near 0 ps.

Both were started into detailed routing (T23 at five threads from 23:29
UTC, T24 at six from 01:24 UTC). T23's detailed routing ended at 03:38 with
0 violations after seven iterations (14,484, 1,886, 1,519, 44, 5, 5, 0).
Its ECO on the extracted wires (threshold voltages only) read:

.. code-block:: text

   eco: reference core_clk,u_drain_arbiter.g_column[2].u_node.chain_out_data[72]$_DFF_P_/CLK
   eco_before: slow setup wns 48.5 ps tns 0.0 ps
   eco_before: fast hold wns -2.1 ps tns -2.1 ps
   eco: 1 slack checks negative, 0 slew and 0 capacitance misses, 0 router markers
   eco: hold round 0, 1 cells slowed
   eco_hold_round_1: fast hold wns 1.2 ps tns 0.0 ps

T21 read +15.8 ps of setup at the same point. T23 reached GDS at 04:00.
``make check-top-layout FLOW_BUILD=/var/cache/solstice/t23`` on its
extracted wires passes, the plan's top tree included:

.. code-block:: text

   check_layout: pass core_clk at slow: insertion 720.5 to 821.5 ps, mean 763.4 ps, skew 101.0 ps over 8415 registers (extracted), limits: skew 150 ps, insertion 900 ps
   check_layout: pass core_clk at fast: insertion 460.1 to 531.7 ps, mean 486.9 ps, skew 71.6 ps over 8415 registers (extracted), limits: skew 150 ps, insertion 900 ps
   check_layout: pass

T21 read 212.6 ps and 937.9 ps there. T24 was in its detailed routing when
the session stopped, and it was not routed.

Whole sign-off
--------------

Commit ``02950dc`` made both settings the flow's defaults. T23's whole
sign-off ran in its clone with T23's build, beside the second clean
checkout's partition run for ``levels``, ``power`` and ``ir``, at seven
jobs from 05:25 to 08:34 UTC on 2026-12-27:
``signoff run signoff/cfe_top.toml --record -j 7``. It started at
``02950dc``; the clone was pulled to ``2f1462c`` while it ran, and none of
the files changed between them (documents, the power report, the view
names) is read by the run.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 3521 s
   PASS  clocks       10 of 10 items passed, 5318 s
   PASS  ir           2 of 2 items passed, 8114 s
   PASS  drc          3 of 3 items passed, 11656 s
           note: the deck ran on 521 of the die's 2604 windows; --seed draws others
   PASS  levels       1 of 1 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cfe_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

================================== ============================= =============================
Figure                             T21 (whole run)               T23 (whole run)
================================== ============================= =============================
Setup, func/SS                     +15.8 ps                      +42.5 ps (``trace_ready`` to
                                                                 ``out_q[19]``)
Hold, FF                           +1.4 ps (shift), +1.6 ps      +0.6 ps (func, ``scan_in[103]``
                                   (func)                        to ``entry_q[54]`` SI), +1.2 ps
                                                                 (shift)
Port-register skew, SS/TT/FF       26.0, 26.8, 29.0 ps           21.4, 21.8, 22.5 ps
Clock-pin slew, TT                 35.1 ps                       43.0 ps (``scan_lockup_103_164``)
Worst signal slew, SS              \-                            0.2906 ns (at most 0.32)
Static IR, VSS and VDD             0.770%, 0.700%                0.767%, 0.699%
Power                              392.5 mW                      392.1 mW
Cell area of the top               6,186.3 um2                   6,012.9 um2
Wire length                        665,167 um                    660,586 um
================================== ============================= =============================

The worst hold lies on a scan input in func, where only hold is checked.
The power report counts 6,305 cells whose names begin with ``hold`` and a
number, against the 6,029 that the repair logs report inserted; the
difference was not traced.

Project scripts
---------------

The project's checks ran in the same clone on T23's final databases, each
from its make target (``bump-sources-check``, ``flat-timing``,
``check-partition-layout``, ``check-top-layout``, ``scan-flush``,
``four-state``, ``ir-per-instance``, ``power-report``, ``drop-maps``) with
every bad case beside it. All passed, and every bad case failed as it must.

============================ ==========================================================================
Script                       Result
============================ ==========================================================================
flat-timing                  PASS in all four sessions: func/slow setup +23.4 ps (inside
                             ``u_partition_0``), func/fast hold +0.6 ps, crossing hold +4.5 ps at the
                             fast corner; both bad cases (``missing_spef``, ``slow_path``) failed
check-top-layout             pass: skew 101.0 ps, insertion 821.5 ps at SS; SLVT 3.20% of the top's
                             cells and 5.49% of all; channels 10.80 um with no cells
check-partition-layout       pass: skew 88.3 ps, insertion 342.0 ps at SS
scan-flush                   12 of 12 partition chains and 106 of 106 top chains; the bad case caught
                             chains 2, 5 and 9
ir-per-instance              pass (estimate): worst ``u_partition_1`` VSS 1.367% at 1.25 x peak
                             against 3%; all three bad cases failed
power-report                 ``runs/power_t23.rst``, 392.1 mW with 20.9 mW of the top's own; all
                             four bad cases failed
four-state                   pass; the damaged copy failed
bump-sources-check           pass, the committed bump sources match the top's grid
check-layout-bad             both damaged levels and a missing database failed
============================ ==========================================================================

The drop maps are ``images/t23_drop_VDD.png`` and ``images/t23_drop_VSS.png``,
and the layout picture ``images/t23_top.png``. T23 is the top of record from
this run on, and the pending row of the plan's top tree is removed.
