Testbenches and planted faults
==============================

Both testbenches were run by ``signoff run --only lock,design,bench`` at
commit "Let a lane's loss of lock pass a stale marker while the merge
waits" and the commit before it. The partition bench has eight runs and
the top bench eight. Every run passed at 1.111 ns. The bench step took
about 27 s for the partition and 62 s for the top, compilation included.

=============== ============================================================= =================
Level           Figure                                                        Value
=============== ============================================================= =================
Partition       ``bench_rx_accept_pct`` (``test=workload``)                   100.000
Partition       ``bench_flood_rx_accept_pct`` (``test=flood``)                100.000
Partition       ``bench_drain_busy_pct`` (power window 5,399.9 to 6,028.2 ns) 100.0
Top             ``bench_rx_accept_pct`` (``test=workload``)                   100.000
Top             ``bench_trigger_latency_cycles``                              3
Top             ``bench_drain_busy_pct`` (power window 5,201.4 to 7,426.5 ns) 100.000
=============== ============================================================= =================

Two faults of the first RTL were found by the benches and fixed:

- The partition's ``test=skew`` failed with ``event 2 ... later than its
  window end``. After a rate change, lane 1's loss of lock waited behind an
  unpaired COM marker in ``lane_merge`` until lane 0 locked again. The
  merge now drops such a marker while the other lane is out of lock.
- The top's ``test=gen1`` failed beyond 40 bits of lane skew. The bench
  started Gen 1 training with a COM in the first bits of the link, where
  the hunt rule allows no lock, so the lanes locked on different COMs. The
  bench now leads training with idle units, and the RTL was left alone.

Planted faults
--------------

Each serious review finding was planted once in a private copy of the RTL,
and the bench run named below failed on it. The planted copies are not
part of the repository.

====== ================================================================ ===================================================
Item   Planted fault                                                    Failure seen
====== ================================================================ ===================================================
DR-1   Receive reset not passed to the FIFO's core side                 Partition: link records from stale beats
DR-1   Core reset not passed to the FIFO's receive side                 Partition: an old link command replayed
DR-2   ``cfg_ready`` not forced low by the reset                        Partition: ``cfg_ready is 1 while core_rst_n is
                                                                        asserted``
DR-2   Matcher clock gate enable without the reset term                 Partition: 34 fires after a core reset
DR-3   Readback stages cleared by the core reset                        Partition and top (``test=resets``): ``rb_out``
                                                                        mismatch
DR-4   FIFO read side stalled 40 cycles in every 2,048                  Partition: ``rx_accept_pct 0.017``
DR-5   Every other ``drain_row_done`` suppressed                        Partition: banks never reach the fill point
DR-6   Filler after every record (partition); a grant only in every     Partition: 27 overflow records in ``test=flood``;
       other cycle (top)                                                top: drain busy in 1,008 of 2,000 cycles
DR-7   One more register before ``trig_out`` (partition) or between     Partition: own trigger times one cycle off; top:
       the combiner and ``trig_in`` (top)                               global record 4 cycles later
DR-8   No filler after a trigger record or after 64 idle cycles         Partition: trigger record missing
DR-9   Router that does not discard after a reset                       Top (``test=config``): the resent tail clears
                                                                        ``XTRIG_MASK``
====== ================================================================ ===================================================

What the benches do not check is listed in the next section.

Not checked
-----------

- Counter saturation at ``0xFFFFFFFF`` and saturation of the words lost,
  which would take about 2^32 steps.
- The exact 64-cycle timing of idle filler. The benches check that it
  happens and that filler ends a row.
- The exact position of a trigger record among other records. The
  partition bench checks that records before it are at most 16 cycles
  later than the trigger.
- Record times to the cycle. A record's time must fall 4 to 96 core cycles
  after the last bit of its first dword reached the lane pins, which the
  specification does not bound. The RTL measured 19 to 64 cycles.
- Scan, which the benches hold at 0, and clock periods other than 1.111 ns.
- The top's timestamp record ahead of a delta above ``0xFFFF``, which only
  the partition bench reaches.
- The model's own Gen 1 receiver locks on the first comma without the hunt
  rule's check of the code group ahead of it. The predictor does not use
  that receiver, so no bench result rests on it.
