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

Trace stream ready and scan inputs
----------------------------------

Four tests of the top bench check the trace stream's ready rule and the
scan inputs in functional mode. Sign-off allows twelve runs for a bench and
the top bench already had twelve, so the new tests follow an existing test
in two of the listed runs: ``+test=drain,ready_drop,ready_toggle,ready_stall``
and ``+test=gen1,scan_func``. A run that lists several tests runs each from
its own power-up reset and checks it in full before the next one starts.
You can run any of them alone with ``+test=NAME``.

Every bank row is one beat, so a beat's position is its place in one turn
of the round-robin while every partition has rows. ``ready_drop`` fills the
banks for 2,700 cycles with ``trace_ready`` at 0, as the workload run does,
and then drops ``trace_ready`` for one cycle once per turn at each of the
eight positions, in three sweeps with different spacings, followed by drops
1 to 9 cycles apart (33 drops in all). ``ready_toggle`` fills the banks for
1,000 cycles and toggles ``trace_ready`` in every cycle for 2,000 cycles.
``ready_stall`` fills the banks for 600 cycles and holds ``trace_ready`` at 0
for 400, 600 and 700 cycles while the links keep writing, with 150 or 250
cycles at 1 around the stalls. ``scan_func`` is the workload run with
``scan_en`` at 0 and every bit of ``scan_in`` drawn anew in every cycle from
power-up. Its trace signature (3,166 beats, ``081c6d6b039ad179``) is the
workload run's, because the scan bits come from a shift register of their
own and leave the ``$urandom`` sequence alone.

Each test ends with the bench's comparison of every record with the
reference model, and fails on a lost symbol or an overflow record. Two
checks are new for every run. An assertion requires ``trace_valid``,
``trace_data`` and ``trace_source`` to hold into the next cycle while
``trace_valid`` is 1 and ``trace_ready`` is 0. In the measured windows,
which end before the backlog in the banks can run out, every cycle with
``trace_ready`` at 1 must carry a beat, and the run prints the count.

The runs below passed with ``signoff run signoff/cfe_top.toml --only bench
-j 4`` on the RTL of the working tree, which held a reworked output stage
that was not yet committed. They also passed on the committed RTL in a
private copy. The bench step took 307 s, compilation included, and all
twelve runs took about 21 s together.

============== ========================================= ============================ ==========
Test           Run                                       Beats in cycles with ready 1 Result
============== ========================================= ============================ ==========
workload       ``test=workload``                         2,000 of 2,000               pass
ready_drop     ``test=drain,ready_drop,...``             473 of 473                   pass
ready_toggle   ``test=drain,ready_drop,...``             1,000 of 1,000               pass
ready_stall    ``test=drain,ready_drop,...``             900 of 900                   pass
scan_func      ``test=gen1,scan_func``                   2,000 of 2,000               pass
============== ========================================= ============================ ==========

Each fault was planted in a private copy of the committed RTL. The stream
faults sit in a wrapper at the output stage's ports, so the stage's own
logic was left as it is. The scan fault joins ``scan_in[7:0]`` to
partition 0's ``trig_in`` whenever the byte is ``A5`` and ``scan_en`` is 0.

===================================================== ======================================================
Planted fault                                         Failure seen
===================================================== ======================================================
Beat offered as ``trace_ready`` falls is taken and    Hold assertion and ``stalled beat changed`` in
lost                                                  ready_drop, ready_toggle and ready_stall, then the
                                                      model comparison
Beat taken as ``trace_ready`` rises is offered again  Model comparison in all three (``unknown record
                                                      type``, filler mismatches), and in the workload run
One idle cycle after the first beat that follows a    Beat rate check: ready_drop 461 of 492, ready_stall
stall, nothing lost                                   896 of 900, workload 1,999 of 2,000. ready_toggle
                                                      passed, since it never has two cycles at 1
Data changes from the third cycle of a stall          Hold assertion in every test with a stall,
                                                      workload included
Beat two cycles after a rise dropped with             Beat rate check (ready_drop 437 of 468) and the
``trace_valid`` at 0                                  model comparison
``scan_in`` reaches partition 0's ``trig_in``         scan_func: 2,002 model errors (records outside their
                                                      windows). workload and the ready tests passed
===================================================== ======================================================

Gen 2 COM blocks and the packer's write rate
--------------------------------------------

Three runs of the partition bench follow the specification's rules for a
Gen 2 control block with fewer than four COM dwords and for the packer's
queues. ``gen2_com`` trains both lanes at Gen 2 with no skew and then sends
16 control blocks of ``COM COM END SHP``, alternately on lane 0 and lane 1.
Half of them open a header packet after idle, and half cut a payload after
48 bytes. The run checks the lane of each block in the transmit log. Apart
from the comparison with the reference model, it requires one header
record with the sent bytes and no flags for each block, one truncated
segment of 48 bytes for each cut payload, and no event record but the two
lock events of training.

``gen1_trigger_rate`` and ``gen2_trigger_limit`` use the stress run's
rules: own triggers every ``limit + 1`` evaluations during ten
back-to-back 1 KB payloads, with the drain taking every row.
``gen1_trigger_rate`` fires every 2 evaluations at Gen 1x2 and must see no
overflow record. The stress run itself now fails on an overflow record as
well. ``gen2_trigger_limit`` fires every 3 evaluations at Gen 2x2 and must
see at least one overflow record. The model comparison then requires every
record after an overflow record to match a sent record in full, every
count of words lost to equal the words of the skipped records and lost
triggers, and every count of triggers lost to equal the triggers between
the record's first and last times that are missing from the trace.

These three runs end by stopping the sequencer and sending one link
command. An overflow record is written only ahead of the next record, so a
run that ends while records are dropped has no overflow record for its
last drop. An earlier probe of ``gen2_trigger_limit``'s stimulus without
that link command failed with ``missing record payload segment 7`` and 49
triggers missing from the trace. The last 1 KB payload had lost segments 7
to 15 and its triggers, and nothing followed them. The RTL behaves as the
specification says there, and the checker's message was right for the
trace it saw. With the closing link command the run gets 10 overflow
records, and every count matches.

The runs below passed with ``signoff run signoff/cfe_partition.toml --only
bench -j 4`` on the working tree. The bench step took 47 s, compilation
included, and the twelve runs took 2.6 s of simulation together.

============================== ======= ================================================== ======
Run                            Cycles  Result                                             Time s
============================== ======= ================================================== ======
``test=stress``                28,373  1,023 records, 2,559 trigger records, no overflow  0.22
``test=gen1_trigger_rate``     10,635  173 records, 1,300 trigger records, no overflow    0.10
``test=gen2_trigger_limit``    6,876   10 overflow records with 38 to 55 own triggers and 0.06
                                       101 to 145 words lost each, all counts matched
``test=gen2_com``              5,225   115 records, 16 headers and 8 cut payloads found   0.04
============================== ======= ================================================== ======

Each fault was planted in a private copy of the RTL, and the bench was
built on that copy with the same Verilator options as sign-off.

=============================================== ====================== =============================================
Planted fault                                   Run                    Failure seen
=============================================== ====================== =============================================
Every COM dword marked as a marker (the         ``gen2_com``           No header record for 14 of 16 blocks and no
committed ``descrambler.sv``)                                          segment for 5 of 8 cut payloads, then model
                                                                       mismatches with CRC and truncated flags
Event and trigger queue of 8 entries (the       ``gen1_trigger_rate``  10 overflow records in a run that must not
committed ``capture_packer.sv``)                                       overflow
Writer takes the next record one cycle after    ``stress``             10 overflow records in a run that must not
the last word, not with it                                             overflow
Own triggers lost saturate at 40                ``gen2_trigger_limit`` Overflow record 0 counts 40 own triggers
                                                                       lost, 48 expected
Triggers lost not counted in the words lost     ``gen2_trigger_limit`` Overflow record 0 counts 81 words lost, 129
                                                                       expected
Later words of a voided segment still queued    ``gen2_trigger_limit`` A header record of stale words matches no
                                                                       expected record after an overflow record,
                                                                       and the word counts are off
=============================================== ====================== =============================================

The 8-entry queue also passes ``stress`` at Gen 2x2, so only
``gen1_trigger_rate`` tells the two queue depths apart. Two faults in the
packer's void path passed ``gen2_trigger_limit``: voided words not taken
back from the data queue, and a record closing in its void cycle not
marked void. Neither change showed in the trace, probably because this
stimulus voids a segment only at its first data word, which was not
confirmed. Drops caused by events or global triggers within a slowly
arriving segment are not sent by any run. No run checks directly that the
banks have space while records drop. The drain takes every row, so they
stay nearly empty.

Top bench tests for surviving mutants
-------------------------------------

At commit "Order scan chains after the tree with lock-up latches", the
top's mutant check in ``make function`` caught 13 of 20 control mutants,
one short of the 14 that it needs. Three tests were added to the top bench for
the behaviours that the survivors break at the top's ports. The bench
already had twelve runs, so each test follows an existing test in one run,
from its own power-up reset.

``gen2_com`` sends the partition run's ``COM COM END SHP`` control block
on every link at Gen 2: four rounds on alternate lanes, each with one
block that opens a header packet and one that cuts a payload after 48
bytes. The lane of each block is checked in the transmit log. Besides the
model comparison, each partition must hold one header record with the
sent bytes and no flags for each block, and one truncated segment of 48
bytes for each cut payload. ``empty_payload`` sends, on every link, empty
payloads with 0, 120 and 240 pad dwords (plus the link number) before END
or EDB. An empty segment takes the time of its payload's SDP, so each
empty segment record must lie 4 to 96 cycles after its SDP, however late
the END arrives. ``burst_own`` is the burst run with a 64-byte packet, so
that partition 3 loses own triggers as well as global ones in the queue
ahead of the banks, and its overflow record must give the first and last
time of both kinds.

Each mutant was applied by hand to a private copy of the RTL, in the one
instance that the draw names, and the bench was built on that copy with
the same Verilator options as sign-off.

================= =============================== =================================== =======================================
Test              Run                             Mutant                              Failure seen
================= =============================== =================================== =======================================
``gen2_com``      ``test=resets,gen2_com``        103: ``descrambler.sv:347``,        Partition 1: 0 of 997 symbols exact,
                                                  ``queue_rd == 2'(i)`` inverted in   and none of the 8 headers or 4 cut
                                                  partition 1, lane 0                 segments found
``empty_payload`` ``test=overflow,empty_payload`` 91: ``capture_packer.sv:392``,      Partition 0: the four padded empty
                                                  ``keep_start`` inverted for         segments 204 to 392 cycles after their
                                                  ``open_time`` in partition 0        SDP. The model comparison passed
``burst_own``     ``test=burst,burst_own``        94: ``capture_packer.sv:498``,      ``overflow record 0: first lost trigger
                                                  ``front_own == 8'd0`` stuck at 0 in of kind 1 at 2005, record says 0``
                                                  partition 3
================= =============================== =================================== =======================================

The burst run alone (40 bytes) loses only global triggers and passes on
mutant 94. ``burst_own`` does not check by itself that own triggers are
lost. In the sign-off run (seed 1, after the burst test) it lost 3 own and
6 global triggers.

The bench step passed with ``signoff run signoff/cfe_top.toml --only
bench -j 4`` (23 of 23 items, 476 s with compilation on a loaded machine).
The three runs that gained a test took 1.5 s, 1.5 s and 0.6 s of wall
time, and the twelve runs about 23 s together. The mutant check then
passed with ``--only mutants -j 5`` in 1,244 s:

========= ==================== ==================== =========
Draw      Before               After                Bar
========= ==================== ==================== =========
All       28 of 30             28 of 30             26
Control   13 of 20 (65 %)      16 of 20 (80 %)      14 (70 %)
========= ==================== ==================== =========

Mutants 91, 94 and 103 were caught by the runs named above, with the
failures seen in the private copies. Four control mutants still survive,
and none of them was found to change a port:

- 109, counter 3 of partition 4 not cleared by the core reset. The reset
  clears ``SEQ_CTRL``, the sequencer takes no step while ``SEQ_CTRL[0]``
  is 0, and the write that enables it clears all four counters in the same
  cycle, so the stale count is never read.
- 104, ``single_event`` of the packer's trigger queue reset to 1. Every
  entry is written when it is pushed, before it can be read.
- 99, the delineator's event queue reset to ones. Entries beyond the count
  are never delivered as valid, and the event code reaches only the
  packer's queue, which reads it only for an entry that holds an event.
- 97, ``packet_kept`` of partition 7 stuck at 1. The packer acts on a
  passed dword only while a kept record is open, and every record opens
  with ``keep_start``, which also sets ``packet_kept``. No case in which a
  record stays open into a packet that was not kept was found.

These reasons were read from the RTL and were not proved. Sign-off's
equivalence search on the full top stopped undecided for all four.

Directed tests of the RTL repairs
---------------------------------

Ten directed tests of the partition bench cover the repairs of the lane
merge, of Gen 2 blocks with an invalid header, of the Gen 1 dword in the
last beat, of the packer's queue-full drops and of configuration addresses
past ``0xFFFF``. The bench already had twelve runs, so each test follows
the tests of an existing run and starts from its own power-up reset. You
can run any of them alone with ``+test=NAME``. Each test ends with the
comparison of every record with the reference model, times included, and
some add checks of their own.

- ``merge_start`` trains Gen 2 lanes from power-up with 160 back-to-back
  SYNC blocks and no other marker, so one lane locks long before the other.
  Lane 1 is later by 40, 41, 52, 53, 79 and 80 bits, and earlier by the
  same, each skew from its own power-up. Ten link commands follow.
- ``merge_relock`` runs Gen 2 without skew. In four rounds lane 1 loses
  lock by four invalid headers and relocks on 160 SYNC blocks while lane 0
  stays locked, and ten link commands follow each relock.
- ``merge_pairing`` runs Gen 1 with lane 0 28 bits behind lane 1. A
  receive reset is followed, 6 to 16 cycles after its release, by a
  training of six COM rows with two idle rows after each, and then by ten
  link commands. The second half repeats this after core resets in
  mid-traffic, with 30 bits of skew. In some rounds the lanes lock on COM
  ordered sets of two stripe positions.
- ``merge_restart`` breaks a marker on lane 0 or an SKP ordered set on
  lane 1, in Gen 1 and in Gen 2. The 4 or 9 link commands behind it are not
  judged. A good marker pair follows, then link commands, a 100-byte data
  packet and two more marker pairs with link commands.
- ``invalid_header_com`` sends Gen 2 lane blocks with header ``0x4``,
  ``0x8``, ``0xD`` or ``0xE`` that hold three COM dwords and an SHP, on
  alternate lanes, with the header packet's dwords in the partner block.
  Each COM dword must give an event 6, and the header record must carry the
  symbol error flag. Two more rounds hold END and EDB in place of COM. The
  lane of each block is checked in the transmit log.
- ``stop_of_beats`` runs Gen 1 at bit offset 0. In eight rounds a link
  command ends the last beat on both lanes, and no beat follows for 1,500
  cycles. Each link command record must come within the bench's latency
  window of 4 to 96 cycles after its last bit.
- ``overflow_order`` sends a 68-byte payload with ``trig_in`` high in 15
  cycles from its last segment, and then a 165-byte payload with one pulse
  swept over 70 offsets. A trigger record must not stand ahead of the
  overflow record that reports an earlier segment as lost.
- ``queue_drop`` sends a Gen 2 payload of 1,000 bytes with 12 pulses of
  ``trig_in`` every other cycle from its first segment, one pulse in its
  middle and one after it, then two link commands. Every segment but
  segment 3 must be written, and at most one overflow record, which must
  stand right ahead of segment 4 and count no trigger as lost. Both later
  pulses must be written as trigger records.
- ``gen1_queue_drop`` does the same at Gen 1 with a 960-byte payload and 20
  pulses in its first segment. The queue of events and triggers holds the
  first 16 pulses, so at most 4 global triggers can be lost, and segment 1
  is the first record queued after them. All 15 segments must be written,
  and the overflow record must stand right ahead of segment 1.
- ``config_address_end`` sends configuration packets to partition 0 from
  ``0xFFFF``, ``0xFFFE`` and ``0xFFF0`` whose words pass ``0xFFFF``, each
  followed by link commands and a data packet. The words past ``0xFFFF``
  must write nothing, so capture goes on and no trigger fires.

Each test was run alone on the RTL at commit ``517c260``, before the
repairs, with the bench and model of this branch, built with the same
Verilator options as sign-off. Every test failed there.

====================== ================================================ =========================================================
Test                   Run                                              First failure at ``517c260``
====================== ================================================ =========================================================
``merge_start``        ``test=skew,merge_start``                        ``missing record link command 02a702a7`` at all 12 skews
``merge_relock``       ``test=gen2_com,merge_relock``                   ``record word 32 type 8 ... does not match link command
                                                                        f2a9f2a9``, 7 errors
``merge_pairing``      ``test=overflow,merge_pairing,overflow_order``   ``LCW dword 4aab4aab, expected f2a9f2a9``, 2 errors after
                                                                        the receive resets and 40 after the core resets
``merge_restart``      ``test=gen2_trigger_limit,merge_restart,...``    ``LCW dword c2a2c2a2, expected 3aa33aa3``, then the header
                                                                        packet taken as a link command, 7 errors in Gen 1 and 8
                                                                        in Gen 2
``invalid_header_com`` ``test=errors,invalid_header_com``               ``does not match event 6`` in all 8 COM rounds
``stop_of_beats``      ``test=gen1_trigger_rate,stop_of_beats,...``     All 8 link commands 1,522 cycles after their last bit
``overflow_order``     ``test=overflow,merge_pairing,overflow_order``   ``overflow record 28 counts payload segment 1 ... lost ...
                                                                        behind word 4032 type 6``, 9 rounds
``queue_drop``         ``test=gen2_trigger_limit,merge_restart,...``    ``overflow record stands ahead of word 90 type 1 ... not
                                                                        of segment 4``, segments 4 to 15 and the middle pulse lost
``gen1_queue_drop``    ``test=gen1_trigger_rate,stop_of_beats,...``     ``overflow record counts 0 own and 5 global triggers
                                                                        lost, at most 0 and 4``, segments 1 to 14 lost
``config_address_end`` ``test=config,config_address_end``               ``missing record link command 02a702a7`` and ``19
                                                                        trig_out pulses, model fires 0 to 0``
====================== ================================================ =========================================================

On the repaired RTL all twelve runs passed with ``signoff run
signoff/cfe_partition.toml --only design,bench -j 3``. The bench step took
47 to 62 s with compilation on a loaded machine, and the twelve runs took
3.8 s of simulation together.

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
- Scan shift, and clock periods other than 1.111 ns. In the RTL the
  partitions' ``scan_in`` pins reach no register, because the chains are
  stitched after synthesis, so scan_func can only find a leak in the top's
  wiring. It reaches the scan multiplexers only when gate-level simulation
  repeats the run on a netlist with chains, which was not run here.
- The phase of a ready drop against the output stage's own registers. The
  drops are placed by ``trace_source`` and by spacing, from outside.
- Whether the measured windows have rows in every partition. That follows
  from the fill times, not from a reading of the banks, so a slower link
  mix could make a legal bubble fail the rate check.
- The top's timestamp record ahead of a delta above ``0xFFFF``, which only
  the partition bench reaches.
- Where a lane's hunt resumes after a loss of lock. A lock event may fall
  anywhere within its training, so the bench cannot tell a hunt that
  resumes as specified from one that resumes a few blocks later.
- The model's own Gen 1 receiver resumes its hunt after a loss of lock in
  the beat after the one that holds the end of the fourth marked dword,
  not its start. The predictor does not use that receiver, so no bench
  result rests on it.
