RTL repairs after sign-off
==========================

Eight faults of the signed-off partition RTL (the RTL of commit
``517c260``, which R10 and T23 were built from) were repaired in the
receive path and the capture path. Each repair has a directed test in the
partition bench, written from the interface specification apart from the
RTL, which failed on the old RTL and passes on the repaired one. The
specification took the repaired rules in the same change (sections Receive
lanes, Gen 2 coding, Lane merge, Banks and overflow and Packets).

===== ============================================== ========================== ===================================================================
Item  Fault                                          Test (run)                 Failure on the old RTL
===== ============================================== ========================== ===================================================================
1     Gen 2 merge never started after back-to-back   ``merge_start``            ``missing record link command 02a702a7`` at every skew of 40, 41,
      SYNC blocks with one lane locked long before   (``skew``),                52, 53, 79 and 80 bits either way; ``record word 32 type 8 ...
      the other: 5-bit beat tags wrapped             ``merge_relock``           does not match link command f2a9f2a9`` after a relock
                                                     (``gen2_com``)
2     Gen 1 merge paired markers of two stripe       ``merge_pairing``          ``LCW dword 4aab4aab, expected f2a9f2a9`` after a receive reset
      positions (two beats of resolution)            (``overflow``)             at 28 bits of skew, and 40 errors after a core reset at 30 bits
3     After one lone marker or SKP the stripe        ``merge_restart``          ``LCW dword c2a2c2a2, expected 3aa33aa3``, then the header packet
      stayed one position off through later pairs    (``gen2_trigger_limit``     taken as a link command
4     COM dwords released from a Gen 2 block with an ``invalid_header_com``     ``does not match event 6`` in all eight COM rounds
      invalid header carried no symbol error         (``errors``)
5     A trigger record that came while a segment     ``overflow_order``         ``overflow record 28 counts payload segment 1 ... lost ... behind
      was open was written ahead of the overflow     (``overflow``)             word 4032 type 6`` (15 trigger cycles: with the issue's 12 the old
      record that reported the segment                                          RTL dropped nothing on this bench)
6     One queue-full drop inside a payload dropped   ``queue_drop``             ``overflow record 0 counts a trigger of kind 2 ... lost, after the
      the rest of the payload with the banks empty   (``gen2_trigger_limit``    , queues had drained``, at Gen 2 and at Gen 1
                                                     ``gen1_queue_drop``
                                                     (``gen1_trigger_rate``)
7     Gen 1 at alignment offset 0: the last dword    ``stop_of_beats``          ``link command 02a702a7 ... later than its window end``, 1,522
      before a stop of beats waited for the next     (``gen1_trigger_rate``)    cycles late
      beat
8     The configuration decoder's address wrapped    ``config_address_end``     ``missing record link command 02a702a7`` and ``19 trig_out pulses,
      from 0xFFFF to 0, so the next word wrote CTRL  (``config``)               model fires 0 to 0``
===== ============================================== ========================== ===================================================================

The repairs, in short:

- ``lane_aligner`` searches window bits 1 to 40, so every Gen 1 dword
  leaves with the beat that holds its last bit (item 7).
- Every lane item carries the bit time of its last bit, modulo 2048, in
  place of a 5-bit beat number. ``lane_merge`` pairs two head markers at
  most 80 bit times apart and drops the earlier one otherwise, ages a
  waiting marker by bit times, and restarts the stripe at every pair, also
  while it runs (items 1 to 3). The tag comparisons are made a cycle ahead
  from registers, so the merge decision is 13 gate levels deep as before.
- ``descrambler`` gives released COM dwords the error of their block, and
  passes an SKP dword with a symbol error on instead of removing it (item 4
  and the same cause in the SKP branch).
- ``capture_packer`` drops a record voided by the full data queue in its
  place in the queue, ends a run of queue-full drops at the next record that
  finds room, and writes the overflow record ahead of that record (items 5
  and 6).
- ``cfg_decoder`` counts addresses in 17 bits and ignores words at 0x10000
  and beyond. The top's router writes ``XTRIG_MASK`` only from the first
  word of a packet to address 0, so it needed no change (item 8).

The model follows the repaired rules, and ``tb/cfe_model_tb.sv`` puts the
stimuli of the receive-path tests through its receive model. The partition
bench's runs may list several tests, each from its own power-up reset, so
the ten tests joined the existing twelve runs.

Checks run on the merged RTL (commit "Merge the capture-path RTL repairs")
---------------------------------------------------------------------------

``signoff run --only lock,design,bench,mutants,coverage`` at the partition
(three jobs) passed.

============================ ==================== ==================
Figure                       Before (``517c260``) Repaired
============================ ==================== ==================
Bench runs passing           12 of 12             12 of 12
Bench simulation time        2.6 s                3.6 s
Line coverage                \-                   99.27%
Branch coverage              \-                   97.39%
Mutants caught (all)         \-                   26 of 30
Mutants caught (control)     \-                   19 of 20
Cells after synthesis        58,504               62,245
============================ ==================== ==================

The mutant survivors of that run were 0 (the first own trigger time lost,
one bit inverted), 9 (the reset value of the merge's ``newest_valid``), 20
(a matcher clock gate's clock pin), 21 (a constant bit of the packer's
single-queue tag) and 105 (``global_lost`` stuck at 1, control). Two tests
were added for them: ``lost_trigger_times`` (run ``stress``) checks each
overflow record's lost trigger counts and first and last times exactly, and
``merge_first_pair`` (run ``skew``) starts the merge on the single marker
pair after each reset. A mutants run after them caught 28 of 30 and 20 of
20. Mutant 21 is an equivalent change that the proof did not settle (the
entry is rewritten before it is read after reset), and mutant 20 moves a
matcher write half a cycle earlier, within the three cycles in which the
specification lets an evaluation use either value. The "before" column
leaves out what was not run on ``517c260`` in this session.

Layout of the repaired RTL
--------------------------

The first partition run of the repaired RTL (R11a, flow of the merge
commit) stopped in scan stitching after global placement:

.. code-block:: text

   Error: global_place.tcl, 78 scan_stitch: chain 0 on core_clk has 1012 flops, over 999

The repairs add about 580 core flops (tags of 11 bits in the lane items,
the packer's counts of a drop run waiting for their overflow record), so
the core's 11,130 or so no longer fit eleven chains under the plan's
1,000. The partition now has twelve core chains and the receive chain, on
``scan_in[12:0]``, and the top 114 chains. With them the placed partition
(R11) passes the placement gate and ``make check-floorplan``: chains of 928
and 929 core flops and 747 receive flops, and placed utilization 51.58%
(cells 8,983.6 um2, SRAM 2,809.0 um2, core 22,861.4 um2), within the
check's 44 to 52%. The flow's report after the floorplan gave 12,069 um2
(53%) for the repaired RTL and 11,574 um2 (51%) for the RTL of ``517c260``
on this machine, so the routed partition will stand further above its 52%
target than R10 (52.76%).

After the clock tree and its timing repair, R11's flow reports (five
threads) read as follows, against R10's +61.0 ps of setup and +14.1 ps of
hold at the same step:

.. code-block:: text

   post_cts: slow setup wns 103.5 ps tns 0.0 ps
   post_cts: slow hold wns 39.0 ps tns 0.0 ps
   post_cts: fast setup wns 430.1 ps tns 0.0 ps
   post_cts: fast hold wns 14.6 ps tns 0.0 ps

These are the flow's figures at the tree, before routing and extraction,
and not sign-off's. Global routing ended with no overflow (25.92% of the
resources used). On its parasitics the repair started from 1,066 setup
endpoints under its 20 ps margin and ended with none, and inserted 95 hold
buffers:

.. code-block:: text

      0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |  -44.749 | ... u_capture_packer.data_word\[10\]\[42\]$_SDFFCE_PN0P_/D
   final |       0 |      96 |        6 |      0 |     0 |    +0.0% |   23.665 | ... u_sequencer.g_counter\[2\].u_counter.count\[11\]$_SDFFE_PN0P_/D
   [INFO RSZ-0032] Inserted 95 hold buffers.

R11 was in detailed routing when this record was written.

Mutants at the top
------------------

At the top, the mutants run on the repaired RTL caught 27 of 30 and 14 of
20 control mutants, the latter exactly at the bar. Three top bench tests
were added: ``burst_again`` (partition 4 loses trigger records at a full
queue twice, and the second overflow record must count only its own run),
``relock`` (lane 0 of every Gen 2 link relocks 133 blocks after its fourth
invalid header, with lane 1 up to 80 bits behind) and ``cfg_wide`` (a
packet of 65,538 words to partition 7 from address 0xFFFF). They catch
survivors 96, 90 and 18, and a mutants run with them (six jobs, 1,101 s)
caught 28 of 30 and 16 of 20. The survivors left are 10 (``rx_fifo``
takes one more beat as its write side leaves reset, an edge that the
specification does not fix), 22 (the router's skid stage for partition 1,
used only while that partition's ``cfg_ready`` is 0), 95 (the reset of
``single_mark``, an entry rewritten before it is read), 102
(``packet_kept`` stuck at 1, where no record is open for the extra dwords),
104 (the reset of the delineator's ``queue``, read only behind a valid
count) and 107 (a skip lost in one descrambler, which moves later dwords by
at most a block, within the record latency that the specification allows).
These reasons were read from the RTL and are not proved.

One more top bench test, ``lone_marker``, follows ``relock`` in the run
``test=resets,gen2_com,relock,lone_marker``. Partition 6 trains alone at
Gen 2. After a marker pair, lane 1 sends a SYNC block with no partner while
lane 0 sends the control block of a link command; lane 1's next block holds
the LCW, and lane 0's holds COM, COM, SKP, END, so that the SKP is the first
dword of lane 0 that ends more than 80 bit times after lane 1's marker. The
beats stop after the beat that holds the SKP. The interface specification
passes a dword on once the beat that holds its last bit is taken, with no
later beat (section Receive lanes), so the link command's record must reach
the trace within the 300 cycles of the stop; the whole trace is then
compared with the model. Mutant 107 loses the skip that the SKP leaves in
the merge, so lane 1's marker waits for lane 0's next dword and the record
comes only after the beats resume. With the test, ``signoff run
signoff/cfe_top.toml --only lock,design,bench,mutants -j 2`` caught 28 of 30
and 17 of 20 control mutants (mutants step 2,448 s); 107 was caught by that
run with "partition 6: no link command record faa6faa6 in the trace 300
cycles after its last beat". The twelve bench runs took 29.9 s of
simulation (29.7 s before the test, on the same machine).

The other survivors were judged against the specification:

- 22 cannot be reached from the top's ports. A partition's ``cfg_ready`` is
  0 only while the logic behind it is in reset (section Configuration,
  Packets: "``cfg_ready`` is 0 while the logic behind it is in reset, and 1
  otherwise"), and the core reset holds the router in reset over the same
  cycles, so the router's stage for a partition never finds its port
  stalled. Only a bench of the router alone could drive that port.
- 102 changes no port. Its extra dwords and ends reach the packer only for
  packets that were not kept, while no record is open, and the packer then
  ignores them; every packet stays written whole or not at all (section
  Capture filter). The runs ``test=config`` and ``test=program`` drop link
  commands and payloads in partition 7 and pass on it.
- 10 is allowed. The section Resets says "A beat on the receive lanes is
  taken only when neither reset of its partition is asserted or being
  released" and gives no length for the release through the synchronizer,
  so the first beat taken after ``rxN_rst_n`` or ``core_rst_n`` rises is not
  fixed. The mutant takes the beat sampled one ``rx_clk`` edge earlier,
  after the synchronizers have released.
- 95 and 104 change no port: every ``single_mark`` entry is written when it
  is pushed, before it is read, and the delineator's queue entries beyond
  its count reach only the event code, which the packer reads only for an
  entry that holds an event.

R11 routed and its sign-off
---------------------------

R11 was taken from global routing through detailed routing, the ECO and
GDS at twelve threads (session of 2026-12-28), and its three views were
written. Detailed routing ended with no violation. The whole sign-off run
(``signoff run signoff/cfe_partition.toml -j 3 --record``) said SIGNOFF
FAIL with 27 checks passed and ``rtl`` failed:

.. code-block:: text

   PASS  slack        48 of 48 items passed
   FAIL  rtl          3 of 6 items passed, 3670 s
        fail outputs: 1 of 517 outputs differ from the RTL: cfg_ready
        fail registers: 7529 of 11695 registers' next states differ from the RTL

Its figures: setup +14.1 ps at SS, hold +4.3 ps at FF (``rb_in[251]`` into
the readback stage), 47.6 mW, 62,242 cells after synthesis, static IR
0.49% (VSS), clock-pin slew 47.9 ps at TT, port skew 42.3 ps. The hold
figure is under the flow's own aim of 10 ps for the partition.

The ``rtl`` check was run alone on R11's earlier databases. It passed on
the synthesized netlist (1,090 s), on ``2_floorplan.odb`` and on
``3_place.odb``, and failed from ``4_cts.odb`` on, where the chains are
ordered on the tree and 143 lock-up latches are added. A scratch copy of
``4_cts.odb`` with only those latches removed (each latch's output loads
moved to its input net) passed, 6 of 6 items. Five of the latches were
paired by the check with functional registers. The ``equiv`` check proves
the final netlist equal to the synthesized one. The row for ``rtl`` in
``signoff/pending`` therefore starts with "tool:", and ``make
lockup-loads`` stands in: every lock-up latch of R11 reaches only scan
inputs (143 latches, 143 sinks), and the check fails on a copy where one
latch drives a functional D pin (``make lockup-loads-bad``).

``make check-partition-layout`` fails on utilization only: 54.86%
against 52 +- 1% (cells 9,637.8 um2, taps 94.5 um2, SRAM 2,809.0 um2,
core 22,861.4 um2). Skew 110.9 ps and insertion 346.0 ps at SS are within
the plan's 111 ps and 350 ps. The die is held at 24,270 um2 by the locked
die-area limit, so the miss is listed in ``signoff/pending``.

A second whole run with the pending rows in place was started and had not
ended when this record was written. A top on R11's views (T25) reached
global routing with no overflow and setup +20.0 ps, hold +9.4 ps after its
repair by the flow's report, and its detailed routing held one violation
from iteration 5 to past iteration 49 without converging; it was stopped
with the session.

Trigger records after a queue-full drop
---------------------------------------

After a dropped void record, or the handover of a parked run that had
lost a record with a delta, the packer dropped every trigger record until
a record with a delta was written, however much space the banks had. The
test ``queue_drop_triggers`` (run ``gen2_trigger_limit``) gives a payload
of 193 to 256 bytes with 12 trigger pulses every other cycle behind its
first segment, then 20 pulses 80 cycles apart on an idle link, in four
rounds. On the RTL of ``8543241`` it fails in every round:

.. code-block:: text

   BENCH FAIL queue_drop_triggers: round 0: trigger records of 20 of the 20 spaced trig_in pulses lost,
     global triggers at 1250999886383 to 1250999887903, 80 cycles apart on an idle link
   BENCH FAIL queue_drop_triggers: round 0: overflow record at word 80 counts 20 global triggers lost,
     20 of them spaced pulses of 1250999886383 to 1250999887903

The packer now ends every drop run when the overflow record and the next
record fit, whatever kind that record is, and the test passes (seeds 1 to
7 were run on the mend). The section Banks and overflow lost the sentence
that stated the old behaviour. The trace checker had the same rule built
in: it gave the words of a lost record with a delta to the overflow record
ahead of the next record with a delta, so ``gen2_trigger_limit`` failed on
the mended RTL (``overflow record 2 counts 9 words lost, expected 0``). It
now gives them to the first overflow record after the last record of any
kind written ahead of the lost one. The bench knows a lost record's time
only within bounds, so where a trigger record could stand on either side
of it (about 12 runs of 2 or 3 overflow records in ``gen2_trigger_limit``),
the checker accepts the split that the overflow records' own word counts
give, if every record may stand there and the order of events holds. In
those close cases the design's counts decide, which is a weakness of the
checker. With one word added to the words-lost field of the RTL, and with
trigger records written while an overflow record waited, the checker
failed (``overflow record 0 counts 19 words lost, expected 18``; ``overflow
record 0 counts payload segment 7 ... lost ... behind word 216``). Both
benches pass on the mended RTL: partition 16 of 16 items, top 23 of 23.

R12, the partition on the outline for 52%
-----------------------------------------

R12 holds every repair above on the new outline of 224.64 x 112.32 um
(the die-area limit is now 25,600 um2, and the plan's section Partition
floorplan derives the height). It ran from synthesis to its views at
twelve threads in 1 h 30 min (session of 2026-12-28, commits ``e917a30``
to ``a86533f``): 62,402 cells after synthesis, 4,777 hold buffers at the
tree and 366 at global route (R11: 4,624 and 95), no overflow, and
detailed routing with no violation. The flow's ECO left setup at +15.6 ps
(SS) and hold at +6.1 ps (FF).

Its whole sign-off run failed ``electrical`` on one pin, ``place6414/A`` at
328.6 ps of slew against 320 ps at SS. That pin ends 118 um of wire from a
BUFx3 in LVT, between bank 0's write-data register and its SRAM. The ECO
saw the miss but its threshold-voltage round mended only slack, so it now
also swaps such drivers to the faster threshold voltage (R12e, from R12's
``5_3_fillcell.odb``). R12e's run passed ``electrical`` and failed
``clocks``:

.. code-block:: text

   FAIL  clocks       14 of 16 items passed
        fail slew/func/TT: 117.49 ps (at most 60),
          u_sequencer.g_counter[3].u_counter.limit_minus_one[10]$_SDFFE_PN1P_/CLK; 2 of 12019 pins over

That register and the lock-up latch it launches hung straight on
``clknet_6_6_0_core_clk_regs``, a net 27 um across that also drives six
leaf buffers. The partition's ECO now starts with a clock round
(``flow/partition/eco_trunk.tcl``) that moves every register or latch off
a net with more leaf buffers than sinks to the nearest leaf, and routes
the touched nets again. On R12e's final database it moved exactly those
two pins. R12f is R12e with that round, built at twelve threads at commit
``2ea3435``: the round's detailed routing over the block started at 98
violations and ended with none, the ECO's slew swaps left no pin over its
limit, and the Liberty views changed (the LEF did not). ``make
check-partition-layout`` passes on R12f: utilization 52.81% (cells
9,660.1 um2, taps 95.9 um2, SRAM 2,809.0 um2, core 23,794.6 um2), SLVT
5.62%, skew 81.3 ps and insertion 253.1 to 334.5 ps at SS. ``make
lockup-loads`` passes (110 latches, 110 sinks).

The whole sign-off run on R12f (``signoff run signoff/cfe_partition.toml
-j 12 --record``) passed every check that had failed before (electrical
13 of 13, clocks 16 of 16) and drc, lvs, gatesim, mutants, coverage, ir,
equiv and power, and failed slack on one scan hop:

.. code-block:: text

   fail hold/func/FF: -0.003263 ns (at least 0), u_trace_banks.g_bank[1].u_sram.read_data[0]$_SDFFE_PN0P_/QN
     to u_sequencer.rule[15][19]$_SDFFCE_PN0P_/SI; 1 of 24194 endpoints miss

The clock round's routing left -12.8 ps of hold there by the ECO's own
report, and the threshold-voltage swaps reached -3.3 ps with only
regular-threshold cells left on the path (the register and one BUFx2 hold
buffer). The miss is listed in ``signoff/pending``. The next step is a
hold buffer from the ECO's full round (``ECO_REPAIR=1``), which was not run.
A second whole run with that row in place, at the same commit and with
``--record``, said SIGNOFF OPEN (27 passed, slack open) with the same
figures: setup +15.6 ps, hold -3.3 ps, 47.7 mW, 62,398 cells after
synthesis, die 25,232 um2. Its figures are in ``runs/signoff.csv``.

The ``rtl`` check, whose row in ``signoff/pending`` had started with
"tool:" since R11, was run again alone on R12e's final database
(``signoff run --only rtl`` on a scratch configuration that names that
database): it passed, 6 of 6 items in 1,026 s, comparing with ``scan_en``
at 0. R12e has 110 lock-up latches, against R11's 143, and ``make
lockup-loads`` passes on R12 (110 latches, 110 sinks). The row is removed.

T26, the top on R12's views
---------------------------

T26 ran ``make top-final`` at twelve threads on R12's views (their content
did not change with R12e's ECO), from synthesis to GDS in 1 h 52 min. Its
detailed routing now stops after 24 iterations (``DETAILED_ROUTE_END_ITERATION``)
and the ECO routes the nets at any router markers again. T26 did not need
either: it reached no violation at the ninth iteration, so the marker
round was not exercised. Figures from the flow's own reports:

============================ ======================= =======================
Step                         Setup (SS)              Hold (FF)
============================ ======================= =======================
Global route, after repair   +7.5 ps                 +10.0 ps
Routed, ECO                  +30.8 ps                -0.1 ps
============================ ======================= =======================

Hold buffers were 4,595 and 1,675 at the tree and 258 at global route,
with no overflow. The final GDS merges R12e's partition layout
(``runs/images/t26_top.png``).

A sign-off run of the timing checks alone (``signoff run
signoff/cfe_top.toml --only slack,corners,parasitics,electrical,clocks,sdc,constrained,exceptions``)
passed parasitics, electrical and corners and failed slack on one
endpoint, and was stopped before clocks, sdc, constrained and exceptions
had ended, to free memory for R12f:

.. code-block:: text

   fail hold/func/FF: -0.000516 ns (at least 0), scan_in[111] to
     u_drain_arbiter.g_entry[5].entry_q[144]$_DFF_P_/SI; 1 of 20025 endpoints miss

The path holds only regular-threshold cells (``hold17638``, HB4xp67, and
``scan_port_buffer_223``, BUFx4), so the ECO's threshold-voltage swaps had
nothing left to slow, and sign-off chose another reference register for
the port budgets than the ECO (``g_entry[14].entry_q[103]`` against
``g_entry[8].entry_q[183]``). The top's ECO now aims its hold swaps at
3 ps and downsizes such buffers. A second ECO round with it took the port
buffer from BUFx4 to BUFx2 (the flow's hold went from -0.1 ps to +3.0 ps)
and was stopped during its detailed routing, again for memory, so T26's
``5_route.odb`` is still the first round's. The top has no whole sign-off
run on the repaired RTL yet. R12f's Liberty views differ from R12's, so
the top must be built again on them from synthesis.

R12g, the partition signed off
------------------------------

The ECO now ends with a hold round (``ECO_REPAIR=hold`` in
``flow/common/eco.tcl``, ``PARTITION_ECO_HOLD=1`` and
``TOP_ECO_HOLD=1`` in ``flow/flow.mk``): after the threshold-voltage round,
on freshly extracted wires, it puts a BUFx2 (R) at the cell of each
endpoint pin still under the target (5 ps at the partition, 3 ps at the
top) whose setup slack leaves 60 ps, and routes the touched nets and those
of the cells within 2 um. R12g is R12f's ``5_route.odb`` taken as the
threshold-voltage round's output (``5_4_vt.odb``) through that round at
twelve threads, at commit ``f1afec1``, session of 2026-12-29:

.. code-block:: text

   eco_before: fast hold wns -3.3 ps tns -3.3 ps
   eco: hold round 0, 1 endpoints under 5 ps, 1 buffers in all
   eco_hold_insert_round_0: fast hold wns 6.1 ps tns 0.0 ps
   eco: 2 nets to route again
   eco: 217 wires dropped beside the 1 changed cells and 0 instances of an earlier DRT-1231
   eco: 0 router markers after the round's routing

Its detailed routing took 13 min 46 s (173 violations in the first pass,
none at the end). The final report, GDS and views followed (ORFS's
``do-finish do-gds``, then ``make partition-views``); the LEF came out the
same, and in the Liberty views about 9,300 values a view moved, by a
median of 0.08 ps and at most 0.89 ps (a clock-to-output table at the slow
corner) or 0.50 ps (a hold check on ``rx_lane1[1]`` at the fast one), and
the area by the buffer's 0.07 um2. ``make check-partition-layout`` passes on R12g
(utilization 52.81%, SLVT 5.62%, skew 81.5 ps and insertion 252.7 to
334.2 ps at SS) and ``make lockup-loads`` passes (110 latches, 110
sinks). The partition's part of ``make scan-flush``
(``scripts/scan_flush.sh ... partition`` on R12g's final netlist) passes
13 of 13 chains: 11,885 scan flops, 12 core chains of 928 or 929 flops and
the receive chain of 747, with 110 lock-up latches, in 86 s.

The whole sign-off run (``signoff run signoff/cfe_partition.toml -j 6
--record``, in a clone at ``2c89f94`` with R12g's build, 1,732 s) says
SIGNOFF PASS, with 28 checks passed:

.. code-block:: text

   setup/func/SS  0.015538 ns, u_capture_packer.open_time[46] QN to u_capture_packer.front_global_first[3] D
   hold/func/FF   0.006141 ns, g_lane[1].u_aligner.s2_bits[25] QN to u_readback_stage.rb_out[133] SI
   slew/func/TT   22.491 ps (at most 60); 0 of 12019 pins over
   SIGNOFF PASS cfe_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures are in ``runs/signoff.csv``: 62,398 cells after synthesis,
die 25,232 um2, cells 9,660.2 um2, 47.693 mW, 49,512 timed endpoints.

.. image:: images/r12g_partition.png
   :alt: R12g's routed partition, from make partition-image

T27, the top on the repaired partition
--------------------------------------

T27 ran ``make top-final`` at twelve threads from synthesis to GDS, from
02:29 to 04:35 UTC on 2026-12-29, at commit ``2c89f94`` and before it
(the make started at ``03944a6``; its ECO sub-make read ``flow/flow.mk``
of ``f1afec1``, with the hold round). It ran on R12f's views, since R12g's
were not yet written when it started; R12g's differ from them as given
above. After the ECO, ``build/cfe_partition`` was made R12g's, and the
top's GDS was merged again with R12g's partition layout (ORFS's
``do-gds``), so that sign-off reads R12g's views and layout. Figures from
the flow's own reports:

============================ ======================= =======================
Step                         Setup (SS)              Hold (FF)
============================ ======================= =======================
Tree, after repair           +29.8 ps                -16.6 ps
Global route, after repair   +23.3 ps                +8.4 ps
Routed, before the ECO       -29.2 ps                -7.1 ps
ECO, threshold-voltage round +13.0 ps                +3.3 ps
============================ ======================= =======================

The ECO's threshold-voltage round swapped four cells; its hold swaps,
downsizing and the hold round found nothing under 3 ps, so the hold round
wrote the database unchanged. Hold buffers were 4,322 and 1,640 at the
tree and 15 at global route (5,977), 35,098 cells after global routing
with no overflow. Detailed routing ended with no violation after 68 min.

``make check-top-layout`` passes on T27: SLVT 3.34% of the top's cells and
5.47% of all cells with the partitions, six channels of 10.80 um with no
cells, 2,228 signal ports on their edges, core_clk skew 125.1 ps and
insertion 752.9 to 878.0 ps at SS (108.4 ps and 474.1 to 582.6 ps at FF).
``make flat-timing`` (both final netlists with each copy's parasitics)
passes func/slow and shift/slow and fails both fast sessions on one scan
input:

.. code-block:: text

   flat_timing: func/fast port budgets of core_clk from u_drain_arbiter.g_entry[6].entry_q[22]$_DFF_P_/CLK at 511.1 ps
   flat_timing: func/fast hold path 1 -0.2 ps core_clk scan_in[109] -> u_drain_arbiter.g_entry[11].entry_q[9]$_DFF_P_/SI
   flat_timing: func/fast hold path 2 0.5 ps core_clk scan_in[111] -> u_drain_arbiter.g_entry[6].entry_q[65]$_DFF_P_/SI
   flat_timing: func/fast hold path 4 4.9 ps core_clk scan_in[108] -> u_drain_arbiter.g_entry[0].entry_q[3]$_DFF_P_/SI
   flat_timing: PASS func/slow setup 15.5 ps (TNS 0.0 ps, 0 violating), hold 11.6 ps (TNS 0.0 ps, 0 violating), crossing setup 16.4 ps, crossing hold 85.4 ps, ...
   flat_timing: FAIL func/fast setup 221.8 ps (TNS 0.0 ps, 0 violating), hold -0.2 ps (TNS -0.2 ps, 1 violating), crossing setup 330.9 ps, crossing hold 5.8 ps, ...

The top's part of ``make scan-flush`` passes on T27: 114 of 114 chains
(longest 929 flops), in 491 s.

T27's whole sign-off run (``signoff run signoff/cfe_top.toml -j 14
--record`` from 04:37 to 06:05 UTC, at commit ``92c56fc``, before the
top's pending row was written)
says SIGNOFF FAIL: 28 checks pass, drc, lvs, rtl, equiv, gatesim,
mutants, ir, clocks and levels among them, and slack fails on one
endpoint:

.. code-block:: text

   FAIL  slack        35 of 36 items passed, 1432 s
        fail hold/func/FF: -0.000179 ns (at least 0), scan_in[109] to u_drain_arbiter.g_entry[11].entry_q[9]$_DFF_P_/SI; 1 of 20012 endpoints miss
   setup/func/SS  0.0129 ns, u_partition_0/trig_out to u_xtrig_combiner.trig_in D
   hold/shift/FF  0.002524 ns, the same scan input
   slew/func/TT   33.171 ps (at most 60), 0 of 8415 pins over
   drop/VSS       0.84729 % (at most 1.6), drop/VDD 0.75357 %
   PASS  drc          3 of 3 items passed, 3796 s
   SIGNOFF FAIL cfe_top (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna, rebuilt, faults, record

Its figures are in ``runs/signoff.csv`` (403.0 mW with the partitions,
cells of the top 6,150.5 um2, die 265,053 um2, wire 689,017 um). ``make
ir-per-instance`` on this run and R12g's passes: worst instance
u_partition_2 VSS at 1.526% at 1.25 x peak power (estimate), against 3%.
``make power-report`` wrote ``power_r12g.rst`` (47.69 mW, 18.45 mW of it
the SRAM estimate) and ``power_t27.rst`` (403.0 mW, 21.5 mW of the top's
own), each with 100% of pins annotated.

The ECO had read every hold path at +3.3 ps or better, with
``u_timestamp_counter.g_copy[7].copy_q[1]`` as the reference register of
the port budgets. The hold round now aims paths from input ports at 10 ps
(``ECO_HOLD_PORT_TARGET_PS``, commit ``b23ee29``), which covers the three
scan inputs above. T28, the top from synthesis on R12g's views with that
round, ran from 04:58 to 07:21 UTC at twelve threads (its detailed routing
held for 6 min while T27's sign-off ended). Its ECO read hold at -4.4 ps
at FF before the swaps and +4.2 ps after ten cells were slowed, setup
+12.8 ps at SS, with ``scan_lockup_111_407`` as the reference register;
the hold round, at commit ``8913376``, found no endpoint under 3 ps nor a
port path under 10 ps and left the database unchanged. T28's runs follow
below.

.. image:: images/t27_top.png
   :alt: T27's routed top with R12g's partition layout merged, from make top-image

T28 and T28e, the top signed off
--------------------------------

T28 came from synthesis to GDS on R12g's views with ``make top-final`` at
twelve threads (commits ``8913376`` and before). Hold buffers were 4,109
and 1,586 at the tree and 1,953 at global route (7,648); detailed routing
took 64 min and ended with no violation.

On T28, at commit ``b951d4d`` (``signoff/pending`` empty) with
``build/cfe_top`` made T28's:

- ``make flat-timing`` passes all four sessions: func/slow setup
  +12.5 ps, func/fast hold +4.2 ps (``u_drain_arbiter.grant_q[6]`` to a
  column node's request register), crossing hold +9.3 ps; the scan inputs
  that T27 missed are no longer among the worst paths.
- ``make check-top-layout`` passes: SLVT 3.05% of the top's cells and
  5.44% of all cells, six channels of 10.80 um with no cells, 2,228
  signal ports on their edges, core_clk skew 124.6 ps and insertion 745.8
  to 870.4 ps at SS (99.2 ps and 468.8 to 568.0 ps at FF).
- The top's part of ``make scan-flush`` passes 114 of 114 chains (longest
  929 flops).
- The whole sign-off run (``signoff run signoff/cfe_top.toml -j 14
  --record`` in a clone, from 14:41 to 15:54 UTC; ``lock`` is N/A there,
  since the clone has no locked limits beside it, and ``--only lock``
  passes in the project's own checkout at the same commit) says SIGNOFF
  FAIL: 27 checks pass, slack among them (setup +12.5 ps at SS, hold
  +4.2 ps at FF), drc, lvs, ir (1.083%) and mutants, and clocks fails on
  clock-pin slew at the typical corner:

.. code-block:: text

   FAIL  clocks       8 of 10 items passed, 2314 s
        fail slew/func/TT: 65.686 ps (at most 60), u_drain_arbiter.skid_q[258]$_DFF_P_/CLK; 2 of 8421 pins over
        fail slew/shift/TT: 65.686 ps (at most 60), u_drain_arbiter.skid_q[258]$_DFF_P_/CLK; 2 of 8421 pins over
   SIGNOFF FAIL cfe_top (not signed off): 27 passed; failed: clocks; not applicable: lock, frozen, antenna, rebuilt, faults, record

The two pins, ``u_drain_arbiter.skid_q[258]`` and its lock-up latch
``scan_lockup_109_401``, sat at x = 811 um on the net that feeds the nine
leaf buffers of the gated clock ``u_drain_arbiter.skid_clk`` at x = 918
to 936 um, driven from x = 903 um: 92 um of wire with two clock pins at
its end (77.5 ps at the slow corner). The ECO's own checks time the slow
and fast corners only and test slew against Liberty's limits, so they
did not see it. The top's ECO now starts with a clock round
(``TOP_ECO_CLOCK=1``, ``flow/top/eco_clock_slew.tcl``, commits
``85f1f92`` and ``104d56e``): on freshly extracted wires, the register
and latch clock pins over 50 ps at either corner get one buffer of their
net's driver cell at their centre, and move to its output. Clock gates
are left out, since sign-off counts register and latch clock pins only;
seventeen of them read 58 to 116 ps at the slow corner on T28, and the
first session of the round stopped on them.

T28e is T28's routed database (its ``5_route.odb`` taken as
``5_3_fillcell.odb``) through that round, the threshold-voltage round and
the hold round at eight threads, then the final report and GDS (ORFS's
``do-finish do-gds``):

.. code-block:: text

   eco_clock_slew: u_drain_arbiter.skid_q[258]$_DFF_P_/CLK 77.6 ps on clknet_1_0__leaf_u_drain_arbiter.skid_clk
   eco_clock_slew: scan_lockup_109_401/CLK 77.5 ps on clknet_1_0__leaf_u_drain_arbiter.skid_clk
   eco_clock_slew: clknet_1_0__leaf_u_drain_arbiter.skid_clk, 2 of 11 loads moved to clkbuf_1_0__f_u_drain_arbiter.skid_clk_slew (BUFx12_ASAP7_75t_L) at 812.5 150.4 um
   eco: 0 router markers after the round's routing
   eco_vt_round_0: slow setup wns 12.1 ps tns 0.0 ps
   eco_vt_round_0: fast hold wns 4.3 ps tns 0.0 ps
   eco: round 0 swapped 0 cells
   eco: hold round 0, 0 cells slowed
   eco: 0 hold buffers (BUFx2_ASAP7_75t_R), 0 endpoints passed over for setup room or repeats

The clock round's detailed routing took about 40 min over the whole top at
eight threads (1,674 violations at its first pass, none at the end). The
threshold-voltage and hold rounds changed nothing, so T28e is T28 with
one buffer more (39,095 placed cells).

On T28e, with ``build/cfe_top`` made T28e's, at commit ``104d56e``:

- ``make flat-timing`` passes all four sessions: func/slow setup
  +12.5 ps, func/fast hold +4.3 ps, crossing hold +11.1 ps at fast.
- ``make check-top-layout`` passes: SLVT 3.05% of the top's cells and
  5.44% of all cells, channels and ports as on T28, core_clk skew
  124.6 ps and insertion 746.4 to 870.9 ps at SS (99.2 ps and 469.4 to
  568.6 ps at FF).
- The top's part of ``make scan-flush`` passes 114 of 114 chains.

The whole sign-off run (``signoff run signoff/cfe_top.toml -j 14
--record`` in a clone at ``104d56e``, from 16:47 to 18:11 UTC; ``lock``
N/A in the clone as for T28, ``--only lock`` passing in the project's
checkout) says SIGNOFF PASS:

.. code-block:: text

   setup/func/SS  0.012457 ns (at least 0), trace_ready to u_drain_arbiter.out_q[249]$_DFFE_PP_/D
   hold/func/FF   0.004256 ns (at least 0), u_drain_arbiter.grant_q[6]$_SDFF_PN0_/QN to u_drain_arbiter.g_column[2].u_node.request_q[1]$_SDFF_PN0_/D
   slew/func/TT   32.618 ps (at most 60), u_cfg_router.centre_word_q[28]$_DFF_P_/CLK; 0 of 8421 pins over
   drop/VDD       0.71514 % (at most 1.6), 5.01 mV at clkbuf_leaf_96_core_clk_regs (592.38, 140.67)
   drop/VSS       1.0829 % (at most 1.6), 7.58 mV at hold24235 (938.709, 193.32)
   PASS  drc          3 of 3 items passed, 3623 s
   SIGNOFF PASS cfe_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

Its figures are in ``runs/signoff.csv``: 403.2 mW with the partitions,
cells of the top 6,333.5 um2, 39,095 placed cells, wire 691,426 um,
41,624 timed endpoints, 458,674 cells in both levels by sign-off's count.
The top's own VSS drop rose from T27's 0.847% to 1.083%, at a hold buffer
near the east edge. ``make ir-per-instance`` on this run and R12g's
passes: worst instance u_partition_2 VSS at 1.527% at 1.25 x peak power
(estimate), against 3%. ``make power-report`` wrote ``power_t28e.rst``
(403.2 mW, 21.7 mW of the top's own, 100% of pins annotated).

.. image:: images/t28e_top.png
   :alt: T28e's routed top with R12g's partition layout merged, from make top-image

Release runs
------------

``signoff run --release`` ran in the project's checkout at ``469e4d2``
with R12g's and T28e's builds, from 18:12 UTC on 2026-12-29, the partition
at four jobs and the top at ten. The partition's says SIGNOFF PASS after
37 min, with lock and record among its 29 checks (its figures within 2% of
``signoff.csv``):

.. code-block:: text

   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS cfe_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top's says SIGNOFF PASS after 1 h 28 min, with 30 checks passed,
lock, record (its figures within 2% of ``signoff.csv``), slack, clocks,
drc, lvs, ir and mutants among them:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 4803 s
   PASS  ir           2 of 2 items passed, 5245 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS cfe_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

