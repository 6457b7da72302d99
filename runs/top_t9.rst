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
one buffer. Detailed routing started at 05:52 and was still running when
this session's time ended, so T9 has no routed database and no sign-off
run. Its stages up to global routing are saved, so the flow resumes at
detailed routing.

The hold buffers after the tree, 10,554, are five times the aim of fewer
than 2,000. Ordering the chains took the scan hops under 10 ps of hold
slack from 5,170 to 401, and the 419 lock-up latches took them to none.
The hold repair after the tree works to a margin of 22 ps, though, so
every hop between 10 and 22 ps still gets buffers. The split between scan
hops and functional paths among the 10,554 was not counted. The next
attempt is to place latches up to the repair's margin.
