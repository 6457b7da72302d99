Design review
=============

The plan was reviewed before design work by working concrete cases through
it and recomputing its budgets. Each finding below gives the case that fails,
its severity, the fix now in the plan and the interface specification (or
the reason for none), and the run that covers it. Findings DR-15 to DR-17
come from a second review of the plan. Findings DR-22 to DR-29 come from a
review of the amendments that the plan took after the first full pass
(partition R6, top T3).

Partition runs are runs of ``tb/cfe_partition_tb.sv`` and top runs of
``tb/cfe_top_tb.sv``, named by their plusargs. A run that lists several
tests runs each in turn from its own reset, so the top's run
``test=drain,ready_drop,ready_toggle,ready_stall`` is the drain test
followed by the three ready tests. Every bench run named below passes, and
each serious finding on the RTL failed a run once when it was planted in a
copy of the RTL (the bench record in runs/ lists them). The flow and
sign-off items are recorded in runs/ as they are reached. The trial top grid
answered DR-11: the top's drop analysis conducts through the partitions' M6
pins, and the drop is still over the top's share. The routed partition
reached 51.08% for DR-13. The routed top of run T3 answered DR-10:
``xtrig_out`` met setup with +285.4 ps at the slow corner in its sign-off
run. DR-18 to DR-21 were found in the runs, not in a review of the plan.
The next sign-off runs are R8 for the partition and T8 for the top, and no
item named for either of them has been run yet.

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
     - partition ``test=flood``, top ``test=workload``,
       ``test=drain,ready_drop,ready_toggle,ready_stall``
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
     - None in T3: the bump positions were the plan's. The array is now
       centred on the die (changed by DR-28), and the item stays open in the
       pending list until a top run is judged on it.
     - signoff ir (top)
   * - DR-21
     - The scan ports had budgets in shift only; the functional mode left
       them without one, and the top's sign-off run could not judge their
       delays.
     - Minor
     - The plan said that in functional mode the scan ports carry no data
       and have no external delay. A stated budget of [0, 0] ns failed the
       ``sdc`` check. The specification's limits now give them 10% of the
       period in that mode (changed by DR-22).
     - signoff sdc (top)
   * - DR-22
     - In functional mode a scan port's budget of 10% of the period leaves
       about 65 ps for the 840 um between the east edge and the scan pins of
       ``u_partition_0``. With no output delay at all, the flat check on T3
       already read -8.5 ps at ``scan_out[10]``.
     - Serious
     - The 10% budget stays, as the chip's stated environment. In this mode
       ``scan_en`` is 0, so no register selects its scan input, and the chip
       samples ``scan_out`` in shift mode only. The top's functional SDC
       therefore removes setup on the scan port paths alone, with that reason
       written above it, and keeps their hold check.
     - top ``test=gen1,scan_func`` (in the RTL it reaches no scan
       multiplexer); ``constraints/cfe_top.func.sdc``; sign-off run of T8:
       ``sdc``, ``constrained``, ``exceptions``, ``slack`` in func, and
       ``gatesim`` of scan_func on the netlist with chains, not yet run
   * - DR-23
     - A tree tuned to 60 ps of clock-pin slew at the typical corner is
       slower at the slow corner, and the input pins of the tree's buffers
       and gates are not clock pins, so the tuned figure does not hold for
       them.
     - Moderate
     - Partly rejected. The SDC sets no transition limit on clock paths, and
       sign-off's clock-pin limit is taken at the typical corner. The
       partition's tree is still built with margin (about 50 ps at typical):
       clusters of 12 sinks within 20 um, each SRAM clock pin on a leaf
       buffer of its own, and clock nets routed on M4 to M6.
     - ``flow/partition/config.mk``, ``flow/partition/post_cts.tcl``,
       ``flow/common/global_route.tcl``; ``clocks`` slew in the sign-off runs
       of R8 and T8, not yet run. No script of the project reports clock-pin
       slew at the slow and fast corners yet.
   * - DR-24
     - The east readback stage of one instance clocked 55 ps early and the
       west stage of the next 55 ps late, across a channel hop of 20 to
       40 ps at the fast corner, miss hold by about 86 ps, and the channel
       can take no buffer.
     - Serious
     - The partition's ``rb_in`` minimum delay is -20 ps, taken from the
       neighbour path at the fast corner: 10 ps between the two stages and
       10 ps between the two instances, with the neighbour's clock-to-output
       and the wire counted as zero. The partition's own hold repair then
       pads the west stage's inputs. The tree keeps the two stages'
       latencies within 10 ps, and the flat check reads every hop at both
       corners.
     - ``constraints/cfe_partition.func.sdc``; ``make flat-timing`` on T8
       (hold between registers through the partitions' pins at the fast
       corner) and ``slack`` hold/func/FF in the sign-off runs of R8 and T8,
       not yet run. On T3 the flat check read +18.0 ps at the slow corner
       and -1.2 ps at the fast corner, on other paths.
   * - DR-25
     - A chain ordered strictly by clock arrival begins at its latest
       register and ends at its earliest. Both ends are port registers, so
       one of them would stand at least 63 ps from the mean arrival at the
       top.
     - Serious
     - The first and last register of each chain keep their places beside
       the chain's scan pins, and the order by clock leaf and arrival applies
       only between them. A hop that then misses hold gets a lock-up latch
       (DR-26).
     - ``flow/common/scan_reorder.tcl``; ``clocks`` port-register skew in
       the sign-off runs of R8 and T8, and ``make scan-flush`` on their
       netlists, not yet run
   * - DR-26
     - A hop that goes the wrong way by 20 ps with 25 ps of hop delay gets
       no latch under a rule of "skew above the hop's delay", yet misses hold
       once the 10 ps uncertainty and the hold time are counted.
     - Moderate
     - Each hop is judged by its own hold slack at the slow and fast
       corners, with OCV, the library's hold time and the uncertainty,
       against a routing margin of 10 ps. A hop under the margin gets a
       ``DLLx1`` lock-up latch, clocked from the launching register's leaf
       and transparent while that clock is low. The latches are placed and
       the clock nets repaired before timing repair, at both levels.
     - ``flow/common/scan_reorder.tcl`` (its log and
       ``results/scan_chains.txt``); the top's hold buffer count, recorded
       with each top run from T8; ``slack`` hold at SS and FF in func and
       shift in the sign-off runs of R8 and T8; ``make scan-flush``, which
       reads the latches from the chain map; not yet run
   * - DR-27
     - A two-entry skid buffer still loads its output register on
       ``trace_ready``. Read literally, a rule that the port may reach only
       a D pin cannot be met without losing or repeating beats.
     - Moderate
     - The rule is that ``trace_ready`` drives no clock gate. It reaches the
       D inputs of the output stage's registers, the load select of
       ``out_q`` included, within its 560 ps budget, and the arbiter's
       pipeline sees only a registered ready (Partition units, section Trace
       output stage). The stream's rules are unchanged.
     - top ``test=drain,ready_drop,ready_toggle,ready_stall`` and the hold
       assertion in every top run; ``slack`` setup/func/SS on
       ``trace_ready`` in the sign-off run of T8, not yet run
   * - DR-28
     - If the chip places the block at the first plan's bump offset, the
       drop of 1.6041% at the east edge returns.
     - Moderate
     - ``scripts/bump_sources.py`` centres a 19 x 6 array on the die. The
       integration notes give this offset as a requirement on the chip's
       placement of the block, and the IR results hold for it alone.
     - ``make bump-sources`` and ``make bump-sources-check`` on T8's grid;
       ``make ir-per-instance``, which names the array that the run fed;
       ``ir`` in the sign-off run of T8; not yet run. The top's sign-off
       configuration still holds the 18 x 5 array of T3.
   * - DR-29
     - Setting ``MATCHERS`` to 6 cuts function to chase the first size
       estimate, and the plan's Test section still spoke of eight core
       chains.
     - Moderate
     - Partly rejected. The requirements accept 6 to 12 matchers and name the
       count as the sizing parameter, so it is set to the value nearest the
       estimate. The plan's size is corrected to the first synthesis
       instead, and its Test section gives eleven core chains per partition
       and 106 chains at the top.
     - runs: first synthesis (R1, R2); the README's size row against the
       estimate; design plan, sections Levels and instances and Test
