Top with ordered scan chains and lock-up latches (T7, T7b, T8)
=============================================================

These runs take the top from synthesis with the flow of commit 0ed2f80.

- The scan chains are ordered by clock leaf after the tree, with DLLx1
  lock-up latches on hops whose hold is under 10 ps.
- The kit's hold cells (``HB1xp67`` to ``HB4xp67``) are freed before the
  top's hold repair (``TOP_HOLD_CELLS=1``).
- The partitions' scan chains are wired in the RTL, with the functional
  budget of the scan ports in the top's SDC.
- The output stage is the skid buffer of commit 86e36a8.

T7 and T7b ran on R6's views written again from R6's ``6_final``, since
the early top had written the placed abstract over them. T8 ran on R8's
views up to the tree, and on R8b's after it. The two sets differ by the
nine cells of R8b's ECO.

The figures were read from the logs during the session that made them.
The databases and logs were lost in a reset of the build machine before
this record was written, so no report lines are quoted.

Results after the tree
----------------------

==== ============================= ========= ============= ============== =========== ========
Run  Change                        Latches   Hold buffers  Hold SS / FF   Setup (ps)  Overflow
==== ============================= ========= ============= ============== =========== ========
T3   (reference)                   0         20,620        -8.9 / -7.1    -27.8       0
T6   split leaves, hold repeated   0         28,382        \- / -11.1     +6.0        not ended
T7   ordered chains, HB cells      446       10,748        -51.4 / -47.2  \-          0
T7b  T7, clusters of 12 within     446       10,983        -53 / \-       \-          \-
     20 um, no split leaves
T8   T7 on R8's views              446       10,540        \- / -5.0      +27.2       0
==== ============================= ========= ============= ============== =========== ========

Ordering the chains by leaf and adding the latches halved the hold buffers
against T3, and global routing had no overflow in the spine, so the
spine's height was left as it is. The aim of fewer than 2,000 hold
buffers was not met.

In T7 the worst hold paths ran from ``trace_ready`` to the output stage's
registers (``u_drain_arbiter`` ``out_q``, ``out_valid_q`` and
``skid_valid_q``). Their leaf, ``clkbuf_leaf_77``, hangs on a branch net of
103 ps and is clocked about 100 ps after the mean. The split leaves of
``flow/common/split_leaves.tcl`` hang new leaf buffers on the parent nets,
which is the likely cause. T7b left the leaves unsplit and gained nothing,
so it was not taken. On R8's views the same paths read -5.0 ps at the fast
corner after the tree (T8), since the partitions' routed views clock their
port registers closer to the top's mean.

What is left
------------

T8 reached detailed routing, and the run was lost with the machine. T9
repeats it on the views of the partition of record.
