Design review
=============

The plan was reviewed before design work by working concrete cases through
it and recomputing its budgets. Each finding below gives the case that fails,
its severity, the fix now in the plan and the interface specification (or
the reason for none), and the run that covers it. Findings DR-15 to DR-17
come from a second review of the plan.

Partition runs are runs of ``tb/cfe_partition_tb.sv`` and top runs of
``tb/cfe_top_tb.sv``. Every bench run named below passes, and each serious
finding failed a run once when it was planted in a copy of the RTL (the
bench record in runs/ lists them). The flow and sign-off items are recorded
in runs/ as they are reached. The trial top grid answered DR-11: the top's
drop analysis conducts through the partitions' M6 pins, and the drop is
still over the top's share. The routed partition reached 51.08% for DR-13.
The routed top of run T3 answered DR-10: ``xtrig_out`` met setup with
+285.4 ps at the slow corner in its sign-off run. DR-18 to DR-21 were
found in the runs, not in a review of the plan.

.. list-table::
   :header-rows: 1
   :widths: 7 30 9 34 20

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - DR-1
     - A receive reset alone moves the FIFO write pointer from 0101 to 0000,
       two Gray bits at once, so the core side can read a stale entry and then
       phantom ones. A core reset alone replays beats that were already read.
     - Serious
     - A reset of either domain is synchronized into the other and clears the
       pointers and pointer synchronizers of both sides. The minimum reset
       length covers those synchronizers (design plan, section Resets).
     - partition ``test=resets``, top ``test=resets``
   * - DR-2
     - A counter behind a clock gate keeps its value through a synchronous
       reset because its gate is closed. A ready output still at 1 at the reset
       edge accepts a word that the reset then drops.
     - Serious
     - Every clock gate's enable includes the reset. Every ready output is
       forced to 0 by the asserted reset itself.
     - partition ``test=resets``, top ``test=resets``
   * - DR-3
     - A core reset clears up to eight readback beats in flight on each bus,
       and the bus cannot hold off the beats that arrive during the reset.
     - Serious
     - The readback stages have no reset. The chip holds ``rb_in_valid`` at 0
       for at least 8 core cycles of the power-up reset, which flushes the
       valid bits.
     - top ``test=resets``
   * - DR-4
     - The acceptance figure counted beats that carry only SKP as lost, so a
       correct design scored about 98.5%.
     - Serious
     - ``rx_accept_pct`` counts the symbols that the reference model expects in
       the trace and that arrive exactly. An ``rx_fifo`` overflow counts as
       loss.
     - partition ``test=workload``, ``test=gen1``, top ``test=workload``
   * - DR-5
     - The peak workload asked for a drain busy in every cycle, which cannot
       hold in steady state because a partition at full rate with 1 KB packets
       captures less than its drain share of 0.5 words per cycle.
     - Serious
     - The peak workload holds ``trace_ready`` at 0 until the banks are nearly
       full and then releases it. Power is taken over the window in which the
       drain is busy every cycle.
     - top ``test=workload``
   * - DR-6
     - With a full 64-bit timestamp word in every record, a link-command flood
       costs 0.673 words per cycle against a drain share of 0.5, so the banks
       fill in about 5,900 cycles and words are lost.
     - Serious
     - Records carry a 16-bit time delta, and a timestamp record is written
       only when the delta would overflow. Every traffic mix costs at most 0.5
       words per cycle (design plan, section Throughput), and the drain arbiter
       pipelines its row requests to sustain one beat per cycle.
     - partition ``test=flood``, top ``test=workload``, ``test=drain``
   * - DR-7
     - The ``trig_out`` pin register adds a cycle, so with a further register
       per column the trigger latency measured from the trace reads 4 or 5
       cycles.
     - Serious
     - No register stands between the combiner and the partitions: fire at edge
       0, ``trig_out`` at edge 1, combiner at edge 2 and ``trig_in`` at edge 3.
       Trigger records carry the time of their event register.
     - top ``test=triggers``
   * - DR-8
     - A trigger record left in a partly filled row, or dropped while the banks
       overflow, never reaches the trace.
     - Moderate
     - Filler words complete the open row after a trigger record and after 64
       idle cycles. The overflow record reports the trigger records lost, with
       their times (changed by DR-17).
     - partition ``test=overflow``, top ``test=triggers``
   * - DR-9
     - A core reset in the middle of a configuration packet makes the router
       take a data word as a header and write the wrong registers.
     - Moderate
     - ``cfg_last`` marks the last word of each packet, and after a reset the
       router discards words up to the first ``cfg_last`` (changed by DR-16).
     - partition ``test=config``, top ``test=config``
   * - DR-10
     - ``xtrig_out`` driven from the combiner at the spine's centre has about
       40 ps of slack before clock latency, and fails by about 140 ps once the
       partitions' insertion delay is counted.
     - Moderate
     - ``xtrig_out`` has its own register beside its east-edge port, fed from
       the combiner.
     - signoff timing (top)
   * - DR-11
     - If the top's drop analysis does not conduct through the partitions' M6
       pins, straps away from the bumps are fed only from the spine, along up
       to 85 um of M7 at 0.735 ohm/um.
     - Moderate
     - The first trial top measures whether the analysis conducts there. M7 is
       mostly supply over the partitions, and the strap count is set from that
       result.
     - runs: trial top grid
   * - DR-12
     - A core of exactly 2:1 with margins around it gives a die of 1.97:1,
       which breaks the outline rule.
     - Moderate
     - The die is exactly twice as wide as high, and the core follows from the
       margins.
     - flow: floorplan check
   * - DR-13
     - A core sized without taps and repair growth is at 52.5% before any
       buffer, and at about 55.5% after the usual growth.
     - Moderate
     - The first outline counts taps, end cells and 10% growth, and it is
       derived again after the first routed run.
     - flow: utilization script
   * - DR-14
     - Choosing ``MATCHERS`` after synthesis to reach the cell estimate looks
       like adding logic to reach a size.
     - Moderate
     - No change. ``MATCHERS`` (6 to 12) is the design's sizing parameter, and
       each matcher is a trigger resource that users program.
     - runs: first synthesis
   * - DR-15
     - Trigger, filler and overflow words could land inside a payload, where a
       reader cannot tell them from data.
     - Serious
     - Payloads are captured as segments of at most 64 bytes, each headed by a
       tagged segment word with its byte count and number. Trigger, filler and
       overflow words stand only between records and segments, and only whole
       records and segments are dropped.
     - partition ``test=workload``, ``test=errors``, ``test=overflow``, top
       ``test=triggers``
   * - DR-16
     - After a reset both the router and each partition's decoder discarded a
       whole packet up to the next ``cfg_last``, so one packet per partition
       was lost without notice.
     - Moderate
     - Only the router discards. The partition's decoder takes the first word
       after its reset as a header, and a one-word no-op packet is specified as
       the first packet after every reset.
     - partition ``test=config``, top ``test=config``, ``test=resets``
   * - DR-17
     - The overflow record had to hold any number of trigger timestamps.
     - Moderate
     - The overflow record has five words: the words lost (saturating at
       2^32-1), the own and the global triggers lost (each saturating at 255),
       and the first and last time of each kind.
     - partition ``test=overflow``
   * - DR-18
     - The plan put the top's port buffers nowhere in particular. The flow
       placed them in the spine, the only rows of the trial top, so each
       readback and receive wire ran from the die's edge across a partition
       to the spine and back: global routing overflowed by 185,413.
     - Serious
     - Rows of 5.4 um between the core's edge and the partitions hold the
       port buffers beside their ports (design plan, section Top floorplan).
       Global routing of T2 and T3 had no overflow.
     - runs: top strips trial, routed top (T3)
   * - DR-19
     - With the partition's M6 supply pins at 0.288 um every 5.4 um, the
       top's drop stayed about 1.2 points over its share at every M7 pitch,
       since the current spreads from the bumps along those pins.
     - Serious
     - The partition's M6 pins are 0.544 um every 2.7 um for each net (run
       R6). The routed top's worst drop is 1.6041% against 1.6% (T3).
     - runs: trial top grid, partition R6, routed top (T3)
   * - DR-20
     - The bump array of the plan ends at x = 875 um, 50 um short of the
       die's east edge, so the east port strip has no bump over it. The
       worst drop of T3 lies there.
     - Moderate
     - None yet: the bump positions are the plan's. Open in the pending list
       with its figure.
     - signoff ir (top)
   * - DR-21
     - The scan ports had budgets in shift only; the functional mode left
       them without one, and the top's sign-off run could not judge their
       delays.
     - Minor
     - The plan now says that in functional mode the scan ports carry no
       data and have no external delay. A stated budget of [0, 0] ns failed
       the ``sdc`` check, so the item is open.
     - signoff sdc (top)
