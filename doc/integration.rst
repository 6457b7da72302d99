Integration notes
=================

``cfe_top`` is delivered as one hard block on layers M1 to M7. It holds eight
placed copies of ``cfe_partition``, each capturing one direction of one
USB 3.2 Gen 2x2 link, and the shared logic between them. Its ports, budgets,
registers and trace format are given in the interface specification, and its
floorplan and power grid in the design plan.

Instances
---------

================= ==== ========== ===== =========== =====================
Instance          Port Direction  Row   Orientation Readback bus
================= ==== ========== ===== =========== =====================
``u_partition_0`` 0    Downstream Upper R0          ``rb0``, stage 1 of 4
``u_partition_1`` 1    Downstream Upper R0          ``rb0``, stage 2 of 4
``u_partition_2`` 2    Downstream Upper R0          ``rb0``, stage 3 of 4
``u_partition_3`` 3    Downstream Upper R0          ``rb0``, stage 4 of 4
``u_partition_4`` 0    Upstream   Lower MX          ``rb1``, stage 1 of 4
``u_partition_5`` 1    Upstream   Lower MX          ``rb1``, stage 2 of 4
``u_partition_6`` 2    Upstream   Lower MX          ``rb1``, stage 3 of 4
``u_partition_7`` 3    Upstream   Lower MX          ``rb1``, stage 4 of 4
================= ==== ========== ===== =========== =====================

Partitions ``n`` and ``n + 4`` form column ``n`` and face each other across
the spine. The upper bus enters at the west edge into partition 0 and leaves
at the east edge from partition 3, and the lower bus likewise through
partitions 4 to 7.

=================== ============================================================================
Edge of ``cfe_top`` Ports
=================== ============================================================================
North               ``rx0_*`` to ``rx3_*``, each over its partition
South               ``rx4_*`` to ``rx7_*``, each over its partition
West                ``rb0_in``, ``rb0_in_valid``, ``rb1_in``, ``rb1_in_valid``, in line with
                    the partitions' pins
East                ``rb0_out``, ``rb0_out_valid``, ``rb1_out``, ``rb1_out_valid``, in line with
                    the partitions' pins. ``cfg_*``, ``trace_*``, ``xtrig_out``, ``core_clk``,
                    ``core_rst_n``, ``scan_en``, ``scan_in`` and ``scan_out`` at the spine
=================== ============================================================================

Port budgets
------------

Each budget is the delay that the chip may spend outside the block, from a
clock edge to the port, or from the port to the next edge. Budgets on
``core_clk`` count from its mean arrival at the top's own registers, outside
the partitions. Budgets on ``rxN_clk``, which clocks none of those, count from
its edge at the top's port. The block's own constraints
(``constraints/cfe_top.func.sdc`` and ``cfe_top.shift.sdc``) hold exactly
these figures, with a minimum of 0 on every port, a ``BUFx4_ASAP7_75t_R``
driving each input and 10 fF on each output.

=============================================== ============ ===================== =====================
Ports                                           Clock        ``func``              ``shift`` (10 ns)
=============================================== ============ ===================== =====================
``rxN_lane0*``, ``rxN_lane1*``, ``rxN_valid``,  ``rxN_clk``  1,800 ps in           4,000 ps in
``rxN_rate``, ``rxN_rst_n``
``cfg_valid``, ``cfg_data*``, ``cfg_last``      ``core_clk`` 450 ps in             4,000 ps in
``cfg_ready``                                   ``core_clk`` 450 ps out            4,000 ps out
``trace_ready``                                 ``core_clk`` 560 ps in             4,000 ps in
``trace_valid``, ``trace_data*``,               ``core_clk`` 560 ps out            4,000 ps out
``trace_source*``
``rb0_in*``, ``rb1_in*``                        ``core_clk`` 500 ps in             4,000 ps in
``rb0_out*``, ``rb1_out*``                      ``core_clk`` 500 ps out            4,000 ps out
``xtrig_out``                                   ``core_clk`` 610 ps out            4,000 ps out
``scan_en``                                     ``core_clk`` 450 ps in, held at 0  held at 1
``scan_in``, ``scan_out`` of core chains        ``core_clk`` 112 ps, hold only     4,000 ps
``scan_in``, ``scan_out`` of receive chains     ``rxN_clk``  400 ps, hold only     4,000 ps
``core_rst_n``                                  ``core_clk`` 0 ps, within 4 ns     4,000 ps in
=============================================== ============ ===================== =====================

The resets assert asynchronously, so their paths are bounded at 4 ns from
the pin and need no hold check at the pin. Their release is timed at the
synchronizers inside the block. In ``func`` the scan ports carry no data and
only their hold is checked (see Scan below).

Supply
------

Each partition's supply pins are its M6 horizontal straps, which run across
its full width. The top joins them with M7 vertical straps over the whole
die, and those M7 straps are the top's supply pins. The bumps land on them
in an array of 19 columns by 6 rows at 50 um pitch, centred on the
943.92 x 280.80 um die. Bump ``(i, j)``, with ``i`` from 0 to 18 and ``j``
from 0 to 5, has its centre at ``(21.96 + 50i, 15.40 + 50j)`` um from the
die's lower-left corner. It is VDD where ``i + j`` is even and VSS where it
is odd, and it has a 20 x 20 um footprint.

This offset is a requirement on the chip's placement of the block. You must
place the block so that the package's bumps fall on these centres. The IR
figures of the block take the strap points under these footprints as its
supply sources, and they hold only for this offset. An array that starts at
``(25, 25)`` um, as in run T3, leaves the east port strip without a bump
and gave a drop of 1.6041% there against the top's share of 1.6%.

Static IR drop at peak power
----------------------------

The table gives each instance's drop at the worst point of its supply pins
in the whole sign-off run of T23, the top of record (SIGNOFF PASS, with the
second clean checkout's run of R10 as the partition's). The top's figure is read over the M6 pin shapes of the
instance (``make ir-per-instance``). The partition's own figure comes from
its own run, and the sum must stay under 3% at 1.25 times peak. Every
figure is an estimate, because the SRAMs count with 2 mW at one access per
cycle and have a typical-corner model only.

================= ==== ================ ===== =========== ===== ==================== ================= =============
Instance          Rail Worst point (um) Top % Partition % Sum % Sum at 1.25 x peak % Nearest bump (um) Distance (um)
================= ==== ================ ===== =========== ===== ==================== ================= =============
``u_partition_0`` VDD  (6.5, 174.0)     0.269 0.548       0.817 1.021                (12.9, 213.2)     39.8
``u_partition_0`` VSS  (6.5, 227.3)     0.230 0.463       0.693 0.866                (13.7, 263.2)     36.6
``u_partition_1`` VDD  (237.6, 225.3)   0.365 0.548       0.914 1.142                (213.6, 213.2)    26.8
``u_partition_1`` VSS  (237.6, 219.2)   0.630 0.463       1.094 1.367                (263.4, 213.2)    26.5
``u_partition_2`` VDD  (689.0, 203.7)   0.376 0.548       0.925 1.156                (713.0, 213.2)    25.8
``u_partition_2`` VSS  (689.0, 216.5)   0.628 0.463       1.092 1.364                (663.2, 213.2)    26.0
``u_partition_3`` VDD  (920.1, 163.2)   0.301 0.548       0.849 1.062                (913.7, 113.2)    50.3
``u_partition_3`` VSS  (920.1, 213.8)   0.233 0.463       0.696 0.871                (912.9, 263.2)    49.9
``u_partition_4`` VDD  (226.8, 54.0)    0.215 0.548       0.763 0.954                (263.4, 63.2)     37.8
``u_partition_4`` VSS  (6.5, 35.7)      0.285 0.463       0.748 0.935                (13.7, 63.2)      28.5
``u_partition_5`` VDD  (237.6, 70.2)    0.443 0.548       0.991 1.239                (263.4, 63.2)     26.7
``u_partition_5`` VSS  (237.6, 19.5)    0.554 0.463       1.017 1.271                (263.4, 13.2)     26.5
``u_partition_6`` VDD  (689.0, 70.2)    0.454 0.548       1.002 1.253                (663.2, 63.2)     26.7
``u_partition_6`` VSS  (689.0, 22.2)    0.552 0.463       1.015 1.269                (663.2, 13.2)     27.3
``u_partition_7`` VDD  (699.9, 72.9)    0.217 0.548       0.765 0.956                (663.2, 63.2)     37.9
``u_partition_7`` VSS  (699.9, 95.1)    0.293 0.463       0.756 0.945                (713.8, 63.2)     34.8
================= ==== ================ ===== =========== ===== ==================== ================= =============

``u_partition_1`` on VSS governs, at 1.367% at 1.25 times peak against 3%,
with ``u_partition_2`` on VSS next (1.364%). The inner partitions (1, 2, 5
and 6) drop most. Since the partition pitch of 235.44 um is not a multiple
of the 50 um bump pitch, each instance meets the array at another offset,
and the last columns give the bump nearest each worst point. The
partition's own run of record, R10, reads 0.548% on VDD and 0.463% on VSS.
The top's own worst point, 0.767% on VSS (0.699% on VDD), lies in the spine
at (577.6, 138.2) um, beside the clock H-tree buffer ``clk_column_2_1``,
within the top's share of 1.6%. The drop maps of both rails, drawn by
``scripts/drop_map.py`` from the same run, are ``runs/images/t23_drop_VDD.png``
and ``runs/images/t23_drop_VSS.png``.

Power at peak
-------------

Over the drain-busy window of the peak workload, with every pin annotated
from its simulation, the partition takes 46.4 mW (R10) and the whole block
392.1 mW (T23, which counts each partition with R10's 46.4 mW). Of a
partition's power, 18.45 mW is SRAM power, all of it an estimate (8.0 mW
configured and the rest from the SRAMs' Liberty views). The top's own logic
takes 20.9 mW (``runs/power_t23.rst``). The reports by unit are generated by
``make power-report`` and kept with the run records.

Clocks
------

============ ===================================================== ================== =========
Clock        Source                                                ``func``           ``shift``
============ ===================================================== ================== =========
``core_clk`` Core clock of the chip                                900 MHz (1.111 ns) 100 MHz
``rxN_clk``  Receive clock of the PHY that feeds partition ``N``,  250 MHz (4.0 ns)   100 MHz
             asynchronous to ``core_clk`` and to the other receive
             clocks
============ ===================================================== ================== =========

In ``shift`` every clock runs at 100 MHz and you hold ``scan_en`` at 1.

Resets
------

Both resets are active low. They are asserted asynchronously and released
through synchronizers inside the block. What each reset does alone is given
in the interface specification, section Resets.

============== ========================================== =================================
Reset          Clears                                     Minimum length
============== ========================================== =================================
``core_rst_n`` The core control logic of the top and of   32 ns (29 cycles of ``core_clk``)
               all eight partitions, not the readback
               stages or the data behind a valid flag
``rxN_rst_n``  The receive side of partition ``N``        32 ns (8 cycles of ``rxN_clk``)
============== ========================================== =================================

The minimum length counts clock cycles, because the registers clear on clock
edges. Keep ``core_clk`` and the receive clocks running for the whole length.
A core reset also clears the receive FIFO on both sides, and the receive side
clears only while its clock runs. If a PHY cannot deliver its clock during a
core reset, assert that partition's ``rxN_rst_n`` again once the clock runs.

Readback bus at power-up
------------------------

The readback stages have no reset, so that a core reset never drops a beat on
the chip's bus. At power-up, hold ``rb0_in_valid`` and ``rb1_in_valid`` at 0
for at least 8 core cycles while ``core_rst_n`` is low. Each bus passes eight
stages, so this flushes every valid bit. Later resets leave the bus running.

Configuration after reset
-------------------------

After a core reset the top's router discards words up to and including the
first word with ``cfg_last`` at 1, because it cannot tell whether a packet
was cut by the reset. Send a one-word no-op packet first after every reset
(``0xF0000000`` with ``cfg_last`` at 1), so that no real packet is lost.

Trace stream
------------

The stream follows the rules of the interface specification, section Trace
stream, and the output stage changes none of them. ``trace_ready`` has a
budget of 560 ps outside the block. Inside, it drives no clock gate. It
reaches only the load select and the other D inputs of the output stage's
registers, which form a two-entry skid buffer, and the drain arbiter's
pipeline sees a registered copy of it (Partition units, section Trace output
stage).

Scan
----

The block has 114 scan chains, and each chain stays within one clock domain.
The scan flops are ``SDFH`` cells, which have only a QN output, so a chain
of odd length returns its pattern inverted.

===================================== ================================================ ============
``scan_in`` and ``scan_out`` bit      Chain                                            Clock
===================================== ================================================ ============
``13N + k`` (N = 0 to 7, k = 0 to 11) Chain ``k`` of ``u_partition_N``                 ``core_clk``
``13N + 12`` (N = 0 to 7)             Receive chain (chain 12) of ``u_partition_N``    ``rxN_clk``
``104`` to ``113``                    The top's own flops                              ``core_clk``
===================================== ================================================ ============

Every chain holds fewer than 1,000 flops. Scan ports have 40% of the 10 ns shift period
outside the block in each direction.

A chain can contain lock-up latches. After the clock tree is built, the flow
orders each chain by clock leaf and arrival, and it puts a latch
(``DLLx1_ASAP7_75t_L``, named ``scan_lockup_*``) into every hop that would
otherwise miss hold. The latch is clocked from the launching flop's leaf and
is transparent while that clock is low, so it adds no shift cycle. The chain
map of each level, ``results/scan_chains.txt`` in ``build/cfe_partition``
and ``build/cfe_top``, lists every chain in shift order, with each latch on
the line ahead of the flop that it feeds. The order follows the placement
and the clock tree, so read it from the map of the same run as the netlist.

Sample ``scan_out`` in shift mode only. In ``func`` you hold ``scan_en`` at
0, so no register takes its scan input and the scan ports carry no data.
Their stated budget there is 10% of the period on each side (of
``core_clk``, or of ``rxN_clk`` for a receive chain), counted from the same
edge as the other budgets on that clock. The block's functional
constraints check hold on the scan port paths but not setup, because the
wires to the far partitions are about 840 um long.

Hand-off views
--------------

``make views`` builds both levels if needed and copies their hand-off views
to ``build/views/cfe_top`` and ``build/views/cfe_partition``. It stops
before copying if any view is missing or empty.

======= ============================================ ===============================================
View    How it is made                               What it leaves out
======= ============================================ ===============================================
GDS     ``6_final.gds`` of each level, streamed by   Nothing of the layout. The top's GDS holds the
        the flow's final stage                       partitions' GDS merged in, and both hold the
                                                     kit's cell layouts and the SRAM abstracts
LEF     Abstract of the routed database              Every shape inside the outline except pins,
        (``write_abstract_lef                        supply straps on the top layer and the
        -bloat_occupied_layers``)                    obstructions that cover the used layers
Liberty One file each for the slow, fast and typical Power, internal register-to-register arcs,
        corners, from ``write_timing_model`` on the  the ports' driving cells and loads (see
        routed database with its extracted wires     below)
        and propagated clocks, one corner a session
Netlist ``6_final.v`` of each level, with the scan   Supply connections (power and ground pins) and
        chains stitched and the lock-up latches in   the physical-only cells (taps, fill, decap)
        place
SPEF    ``6_final.spef`` of each level, copied as    Nothing per corner. The kit has one set of
        ``_slow``, ``_fast`` and ``_typical``        extraction rules, so the three files are the
                                                     same extraction
SDC     The constraints of each level for ``func``   The chip's own clocks and the wires to the
        and ``shift``                                block's ports, which the budgets above stand for
======= ============================================ ===============================================

Each corner's Liberty view is written in a session of its own, since with
several corners loaded the fast view took the slow clock-to-output. The
ports' driving cells and loads are left out, since a driving cell on the
clock port would count in every arc and a port load would count twice. The
fast view's clock-to-output arcs give the earliest arrival at each output,
and the slow and typical views the latest.

``write_timing_model`` builds every clock-to-output arc from the latest
arrival at the output, and the same arc serves setup and hold. Where an
output has a short and a long path, the arc hides hold misses at the
receiving register. On the partition's ``cfg_ready``, which is the decoder's
ready register gated by the core reset, the latest path runs from the reset
synchronizer and arrives 134 ps after the decoder's own register at the fast
corner. The fast view's arcs are therefore moved to the earliest arrival of
each output, measured in the session that writes the view. You must use the
fast view for hold only and the slow view for setup, because the fast view
is optimistic for setup by the same amount.

The model writes each input's setup and hold check as one value, with no
index for the clock's slew, and it sets the SDC's derates aside. Both made
the partition's input checks optimistic at the top: in T11d the fast view
read hold on ``ts[34]`` 14.4 ps better than flat timing, 11.2 ps of it from
the derates and 6.3 ps from the clock slew. The partition's views are
therefore written with the highest clock slew that the top's tree delivers
at the eight partition pins, and every input check is measured again with
the derates and written into the view.

============ ============ ============
Corner       ``core_clk`` ``rx_clk``
============ ============ ============
fast         45 ps        11 ps
typical      50 ps        15 ps
slow         61 ps        22 ps
============ ============ ============

These slews come from T11d's tree. If your top's tree delivers more at a
partition clock pin, write the views again with your figures.

The Liberty views model the ports' timing only. They hold no power figures
and no internal register-to-register arcs, so judge the power of a level from
its own power report and its inner timing from its own sign-off run.

Sign-off status
---------------

See the README for the current sign-off status.
