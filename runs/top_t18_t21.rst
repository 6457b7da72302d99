T18 to T21: the output stage's late clock leaves
=================================================

T18 to T21 take T15's placement (``3_place.odb`` of the second clean
checkout, ``release.rst``) through the clock tree and global routing with
the head's flow and one change each, at ten threads. Each is judged at the
tree and at global route by the stage report, which now gives the port
registers' distance from the mean clock arrival at each corner, as the
specification's port-skew limit (5% of the period, 55.55 ps) reads it.
T21 is routed (below).

The stage report's port figure, run on T15's routed top with its extracted
wires, reads what sign-off read:

.. code-block:: text

   report_stage: port registers of core_clk at slow, mean 787.4 ps, farthest +67.0 ps
     (u_drain_arbiter.out_q[230]$_DFFE_PP_/CLK), 106 of 333 over 55.55 ps

Sign-off read 66.98 ps on 106 of 331 port registers. On T15 the same figure
reads +46.0 ps after the tree and +52.8 ps at global route, so the output
stage lost about 14 ps between global and detailed routing.

Cause
-----

A probe replayed T15's tree from its placement (the tree builder, then
``flow/top/post_cts.tcl`` up to ``peel_far_loads``) and listed the loads of
``clknet_4_15__leaf_core_clk_regs`` before the step. The net carried 31 leaf
buffers, 13 of them 80 to 110 um from its driver, beyond the step's 50 um
radius, and one load that is not a leaf buffer:
``clkbuf_leaf_62_core_clk_regs``, which drives a repeater of the tree
builder's ``repair_clock_nets``. The step gave up on a whole net at the
first such load, so the 13 far leaf buffers stayed. ``repair_design`` then
found the net longer than 150 um and put two repeaters beside the driver
(``wire13489`` and ``max_length13490``, 3.6 um and 3.2 um from it in
``4_0_balanced.odb``); ``wire13489`` is the repeater that T15's sign-off
path runs through.

Changes
-------

- ``peel_far_loads`` keeps loads that are not leaf buffers on the net and
  moves the far leaf buffers alone. On T15's placement it now peels 18 nets
  and 144 leaf buffers (17 and 130 before).
- ``balance_port_registers``, after ``repair_design``: each buffer above the
  leaves whose port registers clock more than ``TOP_PORT_LATE_PS`` (15 ps)
  after the mean at the slow corner goes, with its leaf buffers, to the
  super-low threshold voltage; if still late, the buffer above goes to
  BUFx16f and then BUFx24, and back when the next round reads it later.
- ``TOP_MAX_FANOUT`` (32): a fanout limit in the repair after the tree.
  T15's enable net of the output stage drove 146 loads from one BUFx16f over
  22 um by 16 um. Global routing estimated 136 ps of slew on it (probe on
  T16's ``5_1_grt.odb``); its routed wires read 358 ps, over the 320 ps
  limit, with 229 ps of wire delay on the worst setup path.

Two forms of the balance were tried on T18's ``4_cts.odb`` before the runs:

- Moving the buffer above up the tree, to the net ahead of its driver, did
  not converge: the latest group read 36.8, 25.6, 55.5, 38.6, 60.0 and
  26.4 ps over six rounds, since the nets above lie as far from the
  registers and each move loaded them.
- Making the group faster in place took the latest group from 36.8 ps to
  20.2 ps and 14.1 ps in two rounds.

Placed before ``repair_design`` in a first T20, the balance read a clock
gate's tree (``clkbuf_0_u_cfg_router.pin_skid_clk``) 35.8 ps late, and the
larger buffers made it later (28.8, 32.7, 38.2 ps), while T18's finished tree
had that group 7 ps late. That T20 and T21 were stopped; the balance now
runs after ``repair_design`` and takes back a size that made things later.

Results
-------

Stage report at global route, each after the repair on the global routes
(``flow/top/grt_repair.tcl``). Port registers are the farthest from the
mean clock arrival at the slow corner.

==================== ========== ========== ========== ========== ==========
Global route         T15        T18        T19        T20        T21
==================== ========== ========== ========== ========== ==========
Change               none       peel fix   T18, fan-  T18,       T18, both
                                           out 32     balance
Setup at SS          -1.3 ps    +15.6 ps   +12.1 ps   +16.5 ps   +17.1 ps
Hold at FF           +6.5 ps    +9.8 ps    +7.7 ps    +8.4 ps    +7.5 ps
Port registers, SS   +52.8 ps   +34.5 ps   +32.7 ps   +17.8 ps   -18.8 ps
Port registers, FF   +45.1 ps   +25.4 ps   -27.2 ps   +22.6 ps   -22.1 ps
Nets over 40 pins    \-         136        0          134        0
Overflow             0          0          0          0          0
Cells                35,148     36,261     37,481     35,928     37,203
==================== ========== ========== ========== ========== ==========

T15's column is its stage report at global route, before the repair on the
global routes existed. T20 and T21 made the same clock changes:

.. code-block:: text

   post_cts: port registers below clkbuf_4_6__f_core_clk_regs_far 30.6 ps late, 14 buffers to the super-low threshold voltage
   post_cts: port registers below clkbuf_4_14__f_core_clk_regs_far 36.9 ps late, 14 buffers to the super-low threshold voltage
   post_cts: port registers below clkbuf_4_15__f_core_clk_regs_far 34.9 ps late, 15 buffers to the super-low threshold voltage
   post_cts: port round 0, mean 826.2 ps, latest buffer above port registers 36.9 ps late, 4 made faster
   post_cts: port round 1, mean 825.3 ps, latest buffer above port registers 20.3 ps late, 3 made faster
   post_cts: port round 2, mean 825.0 ps, latest buffer above port registers 14.2 ps late, 0 made faster

Hold buffers: T18 4,962 and 1,724 at the tree, 335 at global route; T21
4,931 and 1,708 at the tree, 236 at global route. The aim of 2,000 is not
met.

The stage report also gives the spread of all register clock arrivals. It
reads 234.3 ps at SS on T15's routed top, where ``scripts/check_layout.tcl``
read 194.4 ps: the report takes each register's active edge, the check the
rising edge at every register, and the latest register in both T18 and T21
is a scan lock-up latch (``scan_lockup_102_114``). At global route it reads
268.7 ps for T18 and 292.0 ps for T21, so the whole tree's skew, which
check-top-layout fails on T15, is not mended by these changes.

T21 was chosen for routing: it is the only one with both the port registers
and the fanout within their limits at global route.

T21 routed and signed off for slack, electrical and clocks
-----------------------------------------------------------

T21 went on from its repaired global route at ten threads: detailed
routing from 16:48 to 19:18 with 0 violations after the sixth iteration,
the ECO on the extracted wires (threshold voltages only) and the finish to
GDS at 19:38. The ECO read the committed SDC:

.. code-block:: text

   eco: reference core_clk,u_drain_arbiter.out_q[35]$_DFFE_PP_/CLK
   eco_before: slow setup wns 15.8 ps tns 0.0 ps
   eco_before: fast hold wns -6.1 ps tns -7.0 ps
   eco: 1 slack checks negative, 0 slew and 0 capacitance misses, 0 router markers
   eco: hold round 0, 4 cells slowed
   eco_hold_round_0: fast hold wns 2.1 ps tns 0.0 ps

Sign-off of slack, electrical and clocks alone (``signoff run
signoff/cfe_top.toml --only slack,electrical,clocks -j 6``, signoff 1.6d, in a
clone of commit ``41a254e`` whose ``build/`` is T21's build) passed every
item at every corner and mode. Its only failures were the five pending rows
under which nothing failed any more (setup, hold, slew, capacitance, port
skew), which the run asked to remove and which are removed:

========================= ================================================
Item                      T21
========================= ================================================
Setup, func, SS           +15.8 ps, ``read_slot_q[11]`` to ``skid_q[205]``
Hold, func, FF            +1.6 ps, ``trace_ready`` to ``out_q[120]``
Hold, shift, FF           +1.4 ps, the same path
Output setup, func, SS    +284.5 ps
Port skew, func           26.0 ps SS, 26.8 ps TT, 29.0 ps FF, 0 of 331
                          over 55.55 ps
Clock-pin slew, TT        35.1 ps, 0 of 8,409 pins over 60 ps
Signal slew               worst 305.2 ps at SS (320 ps), 0 pins over
Capacitance               worst 19.94 fF at FF (23.04 fF), 0 pins over
========================= ================================================

The project's checks on T21, in the same clone:

- ``make flat-timing``: PASS in all four sessions. func/slow setup
  +15.8 ps, func/fast and shift/fast hold +1.6 ps, crossing setup
  +46.3 ps, crossing hold +19.1 ps, register crossing setup +84.6 ps,
  no unconstrained or unannotated endpoint.
- ``make scan-flush``: 12 of 12 partition chains and 106 of 106 top chains.
- ``make check-top-layout``: FAIL on the clock tree, skew 212.6 ps and
  insertion 725.2 to 937.9 ps at SS (limits 150 ps and 900 ps), skew
  162.2 ps at FF; utilization, SLVT (3.02% of the top's cells, 5.47% with
  its partitions), channels and port sides pass.
- ``make top-image``: ``runs/images/t21_top.png``.

- The view target of ``make views`` (``cfe_top.lef`` and the slow, fast and
  typical Liberty views, one session a corner, with the write_abstract.tcl
  of commit ``662478e``) wrote all four files in 29 minutes at three
  threads. The derated checks moved 2,622 hold and 2,410 setup checks in
  each view (median 11.2 ps and 11.6 ps in the slow one), and the fast
  view's earliest arcs moved 1,764 tables. The copy step of ``make views``
  was not run: in that clone it would have made the whole flow again,
  since the clone's sources are newer than the build it links to.

A second sign-off run of more checks alone (``--only
routing,antenna,crossings,sdc,constrained,exceptions,placement,macros,grid,corners,parasitics,size,structure,frozen,power,ir
-j 8``, started at 20:07 UTC) passed size, structure, placement,
crossings, parasitics, corners, grid, power, macros, exceptions,
constrained and sdc; ``antenna`` and ``frozen`` are N/A (the kit has no
antenna rules; the configuration freezes nothing). Its ``routing`` and
``ir`` had not ended at 20:53, when this record was last written, and are
not judged here.

Not run on T21 in this session: ``drc``, ``lvs``, ``equiv``, ``gatesim``,
the function checks, ``levels``, ``record`` and a whole run with
``--record``; ``ir-per-instance`` and the power report.

T21's whole sign-off run
------------------------

``signoff run signoff/cfe_top.toml --record -j 10`` (signoff 1.6d), in a
clone of commit ``fe76849`` whose ``build/`` is T21's, with
``build/signoff/cfe_partition`` linked to the second clean checkout's
partition run (SIGNOFF PASS, on the same GDS and RTL), ran from 22:27 to
00:38 UTC:

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 2214 s
   PASS  slack        36 of 36 items passed, 3194 s
   PASS  clocks       10 of 10 items passed, 4373 s
   PASS  routing      6 of 6 items passed, 6219 s
   PASS  drc          3 of 3 items passed, 8250 s
           note: the deck ran on 521 of the die's 2604 windows; --seed draws others
           note: 421935 markers lie in 16 rules that stock blocks break too, and are not judged
   PASS  ir           2 of 2 items passed, 8350 s
   PASS  levels       1 of 1 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cfe_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The other checks that passed: lock, size, design, structure, crossings,
placement, coverage, bench, rtl, equiv, gatesim, grid, macros, electrical,
parasitics, corners, power, mutants, exceptions, constrained, sdc and goals.
Its figures: setup +15.8 ps (func, SS), hold +1.4 ps (shift, FF; +1.6 ps in
func), port skew 26.0 ps, 26.8 ps and 29.0 ps (SS, TT, FF) against
55.55 ps, clock-pin slew 35.1 ps at TT, IR 0.770% (VSS) and 0.700% (VDD) at
``clk_column_2_1`` against 1.6%, power 392.5 mW with the partitions,
0 DRC violations, 0 router violations, 665,167 um of wire. The
``record`` check is N/A in a run that writes the record; the figures
replace T3's in ``runs/signoff.csv``.

In the same clone after the run:

- ``make ir-per-instance``: pass, worst ``u_partition_1`` VSS, 1.367% at
  1.25 times peak against 3% (an estimate); the table is in
  ``doc/integration.rst``.
- ``make power-report``: both levels pass their checks; the top's report is
  ``runs/power_t21.rst`` (392.5 mW, 21.4 mW of the top's own logic).
- ``make drop-maps``: ``runs/images/t21_drop_VDD.png`` and
  ``runs/images/t21_drop_VSS.png``.

``make views`` in the same clone, after ``scripts/restore_mtime.py`` had
dated its files by their last commits (commit ``f1aecfe``), from 00:45 to
01:27 UTC at four threads: the partition's views were written again with
the head's ``write_abstract.tcl`` (newer than R10's views) and all four came
out byte for byte the same, so they kept their dates and the top was not
made again; the top's views were written again for their new stamp, and its
LEF, slow and typical views came out the same. Its fast view held the same
arcs with one pin's setup arcs of ``rx1_clk`` in another order (7 lines
moved). The copy step then collected 18 files (GDS, LEF, Liberty at three
corners, netlist, SPEF and both modes' SDC of each level) into
``build/views``. (A first try stopped itself after the partition's views:
its own count of unchanged views also counted make's echo of the command.)

The whole tree's skew
---------------------

On T15's routed top, ``scripts/check_layout.tcl``'s 194.4 ps spans the
configuration router's ``centre_skid_q`` registers (706.2 ps at SS) to
timestamp copies and the drain arbiter's fourth column (900.5 ps), from a
probe that lists the earliest and latest rising arrivals. A step that
delays leaves more than 60 ps before the mean and moves later ones and the
buffer above them to the super-low threshold voltage was tried on T21's
``4_0_balanced.odb`` and not kept: it found no early leaf, and the latest
leaves stayed 121 ps after the mean. Those are the 13 and 5 registers behind
two repeaters (``max_length13431`` and ``wire13430``) that the tree
builder's ``repair_clock_nets`` chained from ``clkbuf_leaf_62_core_clk_regs``,
two buffers deeper than the other leaves. The same leaf is the load that
made ``peel_far_loads`` pass over its net in T15.

T22 (T21 with ``TOP_LIFT_REPEATERS=1``, at four threads) hung the two
repeaters beside the leaves (``lift_leaf_repeaters: 2 repeaters``) and read
at global route, against T21:

====================================== ============== ==============
Global route                           T21            T22
====================================== ============== ==============
Setup at SS                            +17.1 ps       +25.2 ps
Hold at FF                             +7.5 ps        +9.5 ps
Port registers, SS                     -18.8 ps       +21.6 ps
Spread of register arrivals, SS        292.0 ps       216.8 ps
Rising arrivals at SS, as the layout   798.9 to       772.9 to
check reads them (probe)               1002.1 ps      949.7 ps
Hold buffers, tree and global route    6,639 and 236  5,941 and 6
Overflow                               0              0
====================================== ============== ==============

By the layout check's reading, both still miss the plan's top tree (skew
150 ps, insertion 900 ps at SS): T21 by 203.2 ps and 1,002.1 ps at global
route, T22 by 176.8 ps and 949.7 ps. The latest registers are timestamp
copies and the drain arbiter's nodes, the earliest the configuration
router's ``centre_skid_q``. T22 was not routed in this session; its
databases are in the build cache.
