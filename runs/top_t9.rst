Top on the views of R9b (T9a, T9)
=================================

T9 takes the top with the flow of commit 2b5d7a4, the same as T8's, on the
views of the partition of record, R9b. It ran from a copy of that commit
whose ``build/`` held R9b.

First try (T9a)
---------------

To save time, T9a synthesized and placed the top while R9b was still in
detailed routing, against the abstract of R9b's placed database
(``make partition-abstract``). Once R9b was routed, its views were written
from the routed database before the ECO (``5_3_fillcell`` with its
extracted wires), and the top went on from the tree. The placed and routed
abstracts have the same LEF, byte for byte. After the tree:

.. code-block:: text

   post_cts: partition pins 505.7 to 507.7 ps, their registers about 812.9 ps, top registers 724.3 ps
   post_cts: partitions lead the top registers by -8.8 ps after 3 rounds
   [INFO RSZ-0032] Inserted 10718 hold buffers.
   post_cts: slow setup wns 22.4 ps tns 0.0 ps
   post_cts: fast hold wns -56.7 ps tns -523.9 ps

When R9b's final views were written after its ECO, the top's flow saw
newer Liberty files and started again from synthesis, which is what a
clean ``make signoff`` does. T9a's tree was dropped, and it did not show
whether the placed abstract or the pre-ECO views caused the hold miss.

T9
--

T9 is the top from synthesis on R9b's final views.

.. code-block:: text

   post_cts: partitions lead the top registers by -2.4 ps after 3 rounds
   scan_reorder: 10 chains, 8006 flops, 34943 um (stitched 16762), hops under 10 ps 5170 stitched, 401 ordered, 0 after 419 latches; negative 3881, 121, 0
   [INFO RSZ-0032] Inserted 10554 hold buffers.
   post_cts: slow setup wns 39.0 ps tns 0.0 ps
   post_cts: slow hold wns -1.4 ps tns -1.4 ps
   post_cts: fast setup wns 261.9 ps tns 0.0 ps
   post_cts: fast hold wns -17.4 ps tns -848.1 ps

========================= ========== ========== ==========
Figure after the tree     T8         T9a        T9
========================= ========== ========== ==========
Hold buffers              10,540     10,718     10,554
Lock-up latches           446        436        419
Setup, SS (ps)            +27.2      +22.4      +39.0
Hold, FF (ps)             -5.0       -56.7      -17.4
========================= ========== ========== ==========

Global routing had no overflow on any layer, 725,534 um of wire and 13.6%
of the tracks used, and the repair there closed both setup and hold:

.. code-block:: text

   [INFO GRT-0096] Final congestion report:
   Total          8384320       1141232           13.61%             0 /  0 /  0
          0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |  -15.173 |      -28.6 |      -37.5 |     22 | u_cfg_router.u_centre_word_gate.u_icg/ENA
         23* |       0 |      13 |        0 |      0 |     0 |    +0.0% |   18.883 |        0.0 |        0.0 |     22 | u_cfg_router.u_centre_word_gate.u_icg/ENA
           0 |       0 |       0 |            0 |    +0.0% | -28.592 | -941.406 | u_cfg_router.pin_ready_q$_SDFF_PN0_/D
       final |     137 |       1 |            0 |    +0.0% |  18.127 |   0.000 | u_drain_arbiter.out_q[179]$_DFFE_PP_/D
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The setup repair ended at +18.9 ps and the hold repair at +18.1 ps, short
of its 22 ps margin on the output stage's registers (``out_q``), which
sit on late leaves as in T7. Hold was repaired by resizing 137 cells and
one buffer.

Routing
-------

Detailed routing was stopped by the end of a session and resumed from
``5_1_grt.odb`` (``make top-final`` in the same copy). The resumed run took
2 h 54 min at eight threads beside R10's router and ended clean:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   eco_before: slow setup wns 28.7 ps tns 0.0 ps
   eco_before: fast hold wns 1.5 ps tns 0.0 ps
   eco: round 0 swapped 0 cells

The top's ECO works to 0 ps, so it swapped nothing.

Sign-off
--------

Sign-off read setup +25.8 ps (func, SS) and hold +1.5 ps (FF), 0.813%
of static drop on VSS, and 390.3 mW. The ``signoff run`` of T9 left out ``drc``, which is most of a top run, and
the function checks that CI runs on the same RTL (``design``, ``bench``,
``coverage``, ``mutants``), so its verdict is PARTIAL. It ran on the copy of
commit 2b5d7a4 with the pending list of that time, at six threads, for
about 80 minutes.

========================= ========== =================================================
Check                     Result     Items
========================= ========== =================================================
equiv, rtl                PASS       every partition chain reaches the top's ports; the pending rows of T3 no longer fail
slack                     PASS       every corner and mode (the pending row of T3 no longer fails)
electrical                PASS       signal slew at SS within 0.32 ns (the row of T3 no longer fails)
sdc                       PASS       the scan ports' functional budget (the row of T3 no longer fails)
crossings                 FAIL       96 partition ``scan_in`` paths taken as asynchronous in func
clocks                    OPEN       clock-pin slew 210.94 ps at TT on 38 of 8,427 pins
levels                    OPEN       R9b's own run is OPEN
ir                        PASS       0.813% VSS, 0.712% VDD against 1.6% (the row of T3 no longer fails)
goals                     ERROR      the bench figures that the goals use were not measured, since bench was left out
other checks              PASS       gatesim, lvs, power, grid, macros, routing, placement, structure, size, corners, parasitics, constrained, exceptions
========================= ========== =================================================

The crossings failure comes from the functional SDC, which removes setup
on the scan ports (DR-22): sign-off takes any input with a false path as
asynchronous. The paths are now listed as a crossing of scheme ``other``
with that reason (commit def6d28), and a crossings run on T9 with that entry
passed (1 of 1 checks). The pending rows that T9 closed were removed in the
same commit and in the one after it.

The clock-pin slew misses sit on seven leaves of the register tree, which
spread their sinks over 132 to 243 um:

.. code-block:: text

   clknet_leaf_94_core_clk_regs   sinks 17 over 17 worst 210.9 span 242.8
   clknet_leaf_11_core_clk_regs   sinks 18 over  2 worst 127.3 span 137.9
   clknet_leaf_119_core_clk_regs  sinks 16 over  2 worst 105.4 span 153.5
   clknet_leaf_133_core_clk_regs  sinks 16 over  2 worst 102.6 span 134.9
   clknet_leaf_126_core_clk_regs  sinks 16 over  1 worst  95.2 span 151.7
   clknet_leaf_9_core_clk_regs    sinks 16 over  9 worst  84.9 span 145.4
   clknet_leaf_7_core_clk_regs    sinks 16 over  5 worst  74.7 span 131.6

Every one of them carries a ``clkload`` dummy inverter, which stopped
``split_leaves`` from cutting it, as in the partition's R9b. The fix of
commit 59cc589 splits them (T10a), at the cost that ``top_t10a.rst``
records.

Project checks
--------------

On T9 with R9b, from the same copy:

- ``make bump-sources-check`` passed: the committed sources match the
  grid of the 19 x 6 centred array.
- The top's scan flush passed all 106 chains.
- ``make ir-per-instance`` passed (estimate): the worst instance is
  ``u_partition_1`` on VSS, 0.626% at the top plus 0.411% of its own, 1.037%
  at peak and 1.297% at 1.25 times peak, against 3%. The table is in
  ``doc/integration.rst``.
- ``make check-top-layout`` passed: SLVT 2.83% of the top's cells and
  5.45% of all 527,712 with the partitions, channels of 10.8 um with no
  cells, skew 131.3 ps and insertion up to 867.6 ps at the slow corner
  (limits 150 and 900 ps).
- ``make power-report`` gave 390.3 mW over the drain-busy window, 370.0 mW
  of it the eight partitions at R9b's 46.25 mW, and 20.4 mW the top's own
  logic (``power_t9.rst``). It first failed on the top, because the
  partitions' power counts in the total but not in the instance list; the
  target now passes each partition's power from the partition's run.
- ``make drop-maps`` drew ``images/t9_drop_VDD.png`` (worst 0.712% of the
  supply, at (577.6, 138.0) um in the spine) and ``images/t9_drop_VSS.png``
  (0.813%). Inside the partitions the map shows only the run's one reading
  for each supply pin, so the worst points of the table come from the
  per-instance check, not from the map.
- ``make flat-timing`` failed on hold in every session, with setup met
  (+25.2 ps at func/slow):

  .. code-block:: text

     flat_timing: FAIL func/slow setup 25.2 ps (TNS 0.0 ps, 0 violating), hold -23.9 ps (TNS -30.2 ps, 2 violating), crossing setup 54.1 ps, crossing hold -23.9 ps, register crossing setup 119.4 ps, register crossing hold -23.9 ps, 0 unconstrained, 0 unannotated (3 failures, 552 s)
     flat_timing: FAIL func/fast setup 263.1 ps (TNS 0.0 ps, 0 violating), hold -43.2 ps (TNS -142.0 ps, 9 violating), crossing setup 330.8 ps, crossing hold -43.2 ps, register crossing setup 448.9 ps, register crossing hold -43.2 ps, 0 unconstrained, 0 unannotated (3 failures, 640 s)
     flat_timing: func/fast crossing register hold worst -43.2 ps core_clk u_partition_3/u_cfg_decoder.ready$_DFF_P_/CLK -> u_cfg_router.partition_valid[3]$_SDFFE_PN0P_/D (595 s)

  The shift sessions read the same paths. The worst runs from a
  partition's configuration decoder out of its ``cfg_ready`` pin into the
  top's router, a register path across the boundary that the top's own
  sign-off, timed with the partition's Liberty views, passed at +1.5 ps.
  Why the views read it so much later has not been traced; it stands in
  ``signoff/pending``.

``make check-top-layout``, the IR table, the drop maps, the power report,
the scan flush and flat timing ran on T9 from the copy of commit 2b5d7a4
with the scripts of this commit. Nothing of T9 ran ``drc``.

