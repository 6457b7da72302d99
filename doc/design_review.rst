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

The sign-off items of DR-22 to DR-29 now name the partition of record,
R10, and the top of record, T21. Each said SIGNOFF PASS in a whole
``signoff run`` with ``--record`` (runs/partition_r10.rst,
runs/top_t18_t21.rst), and ``make signoff`` rebuilt R10 from two clean
checkouts, which said SIGNOFF PASS again (runs/release.rst). R8 and T8,
which these rows named before, never reached a verdict, and T8 was lost in
detailed routing. T23, the top of record since, said SIGNOFF PASS in its
own whole run with ``--record``, and every project script and bad case
passed on it as it must (runs/top_t23.rst). The rows give T21's figures and
add T23's where T21's records left an item out.
The project's own checks (flat timing, per-instance drop, scan flush and the
bump sources) are named with the run on which each was recorded, and a row
says so where an item has not been run on R10 or T21. The last two rows are
not findings. They give the two amendments of the plan (the plan, section
Amendments after the first full pass) that no finding covers, in the same
form.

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
       centred on the die (changed by DR-28).
     - ``ir`` in the whole sign-off run of T21 passed at 0.770% (VSS, in the
       spine) against the top's share of 1.6% (runs/top_t18_t21.rst)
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
     - Top ``test=gen1,scan_func`` passes, and the planted leak of
       ``scan_in`` into ``trig_in`` failed it (runs/benches.rst). In the RTL
       ``scan_in`` reaches no scan multiplexer. The constraints are
       ``constraints/cfe_top.func.sdc`` and the crossing entry for the
       partitions' ``scan_in`` in ``signoff/cfe_top.toml``, added after the
       ``crossings`` check of T9 failed on those 96 paths. The whole sign-off
       run of T21 passed ``sdc``, ``constrained``, ``exceptions``,
       ``crossings``, ``slack`` and ``gatesim`` (runs/top_t18_t21.rst). No
       record shows ``scan_func`` simulated on a netlist with chains, the only
       place where it reaches the scan multiplexers.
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
     - ``flow/partition/config.mk``, ``flow/partition/post_cts.tcl`` and
       ``flow/common/global_route.tcl``. The ``clocks`` check passed in the
       whole sign-off runs of R10 (clock-pin slew 20.6 ps at TT, no pin over
       60 ps) and T21 (35.1 ps at TT, 0 of 8,409 pins over). No script of the
       project reports clock-pin slew at the slow and fast corners. Sign-off
       counts only register and latch clock pins, and the clock gates' own
       clock pins read 155 to 240 ps at TT after the tree in T12 and T13
       (runs/top_t12_t13.rst).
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
     - ``constraints/cfe_partition.func.sdc`` sets the ``rb_in`` minimum
       delay of -20 ps. ``make flat-timing`` on T21 passed in all four
       sessions, with hold +1.6 ps at the fast corner in both modes and
       +19.1 ps on the paths through the partitions' pins, the readback hops
       among them (runs/top_t18_t21.rst). ``slack`` passed in the whole
       sign-off runs of R10 (hold +12.1 ps at FF) and T21 (+1.6 ps at FF in
       func). No record reads the two readback stages' latencies against
       the 10 ps directly.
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
     - ``flow/common/scan_reorder.tcl``. Port-register skew passed in the
       ``clocks`` check of the whole sign-off runs of R10 (32.9 ps at SS
       against 55.6 ps) and T21 (26.0, 26.8 and 29.0 ps at SS, TT and FF
       against 55.55 ps, 0 of 331 over). ``make scan-flush`` passed all 12
       chains of R10, and 12 of 12 partition chains and 106 of 106 top
       chains on T21.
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
       ``results/scan_chains.txt``). On R10 its log reads no hop under the
       margin after 106 latches. The runs table gives the top's hold buffers
       for each run (T21: 6,875), and a probe of T23's tree before hold
       repair found only 13 scan and latch inputs under 0 ps, so the
       buffers go to functional paths (runs/top_t23.rst). ``slack`` passed
       in the whole sign-off runs of R10 and T21, and the worst hold of T21
       reads +1.4 ps at FF in shift. ``make scan-flush``, which reads the
       latches from the chain map, passed on R10 and on T21.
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
     - Top ``test=drain,ready_drop,ready_toggle,ready_stall`` and the hold
       assertion in every top run pass, and each of the five planted stream
       faults failed at least one of them (runs/benches.rst). The bench
       passed again in the whole sign-off run of T21. There ``slack``
       passed setup at func/SS on every path, the worst being +15.8 ps from
       ``read_slot_q[11]`` to ``skid_q[205]``, and the worst hold in func,
       +1.6 ps at FF, runs from ``trace_ready`` to ``out_q[120]``
       (runs/top_t18_t21.rst).
   * - DR-28
     - If the chip places the block at the first plan's bump offset, the
       drop of 1.6041% at the east edge returns.
     - Moderate
     - ``scripts/bump_sources.py`` centres a 19 x 6 array on the die. The
       integration notes give this offset as a requirement on the chip's
       placement of the block, and the IR results hold for it alone.
     - The top's sign-off configuration holds the 19 x 6 array centred on
       the die, 57 VDD and 57 VSS bumps with bump (0, 0) at (13.32, 13.24)
       um, written by ``make bump-sources``. ``make bump-sources-check``
       passed on T9, the first top on which it is recorded against that
       array, and on the first clean checkout's top (runs/top_t9.rst,
       runs/release.rst). It is not recorded on T21, and it passed on T23
       (runs/top_t23.rst). The whole sign-off run of T21 passed ``ir`` at
       0.770% (VSS) and 0.700% (VDD) against 1.6%, and
       ``make ir-per-instance``, which names the array that the run fed,
       passed on that run at 1.367% at 1.25 x peak against 3% (estimate).
   * - DR-29
     - Setting ``MATCHERS`` to 6 cuts function to chase the first size
       estimate, and the plan's Test section still spoke of eight core
       chains.
     - Moderate
     - Partly rejected. The requirements accept 6 to 12 matchers and name the
       count as the sizing parameter, so it is set to the value nearest the
       estimate. The plan's size is corrected to the first synthesis
       instead, and its Test section derives the chains from the core's
       flops: twelve core chains per partition and 114 chains at the top
       since the RTL repairs (eleven and 106 before them).
     - Runs R1 (8 matchers, 56,523 cells) and R2 (6 matchers, 55,081
       cells) in runs/first_synthesis.rst, and the README's size row, which
       gives R10's 58,504 cells after synthesis against the estimate of
       26,000. Design plan, sections Levels and instances and Test. R10 has
       eleven core chains and one receive chain, and the scan flush passed
       all 12 on R10 and 106 of 106 top chains on T21.
   * - Amendment: flat timing reference
     - Sign-off of the top times each partition through its Liberty view,
       which hides the paths inside it, and a port delay counted from one
       register moves with that register's clock. On T3 the flat check
       counted the port budgets from a partition register clocked at 770 ps
       at SS, while the top's sign-off counted them from the mean of its
       port registers at 800 ps. On T9 a hold path from the configuration
       decoder of ``u_partition_3`` into the router read -43.2 ps in flat
       timing, where the top's sign-off on the views passed it at +1.5 ps.
     - Serious
     - Port delays at both levels count from the mean clock arrival at the
       registers (``at_mean_arrival``), and flat timing across the
       hierarchy is the reference for paths through the partitions' pins
       (the plan, section Amendments after the first full pass).
       ``make flat-timing`` links both final netlists with each copy's
       parasitics and reads the top's SDC, in func and shift at the slow
       and fast corners. It fails on negative slack, including paths through
       the partitions' pins and between registers through them, on an
       unconstrained endpoint and on a driver without parasitics.
     - ``make flat-timing`` on T21 passed in all four sessions, with setup
       +15.8 ps at func/slow, hold +1.6 ps at func/fast and shift/fast,
       crossing setup +46.3 ps, crossing hold +19.1 ps, register crossing
       setup +84.6 ps and no unconstrained or unannotated endpoint
       (runs/top_t18_t21.rst). ``make flat-timing-bad`` (a missing SPEF and
       a path slowed by 5 ns) failed on both cases, as it must, on T3 and on
       the first clean checkout's top (runs/top_final.rst,
       runs/release.rst). It is not recorded on T21. On T23 flat timing
       passed in all four sessions (hold +0.6 ps at func/fast, crossing
       hold +4.5 ps), and both bad cases failed (runs/top_t23.rst).
   * - Amendment: per-instance IR
     - Each level can meet its own share of the drop while an instance
       exceeds 3% once the two drops add. On T3 the top's drop file gave one
       voltage per partition supply pin, so the figure was the drop at that
       one point and not at the worst point of the pin's shapes, which run
       across the partition's full width.
     - Moderate
     - An instance's figure is the top's drop at the worst point of its
       supply pins plus the partition's own drop, for all eight instances
       and both rails, at peak and at 1.25 x peak power, against 3% (the
       plan, section Amendments after the first full pass, and design plan,
       section Power grid). ``scripts/ir_per_instance.py`` walks the top's
       M6 and M7 grid from the run's bump feed points and takes the larger
       of the worst node over each instance's M6 pin shapes and the run's
       own pin voltage.
     - ``make ir-per-instance`` on the whole sign-off run of T21 passed. The
       worst instance is ``u_partition_1`` on VSS, 0.631% at the top plus
       0.463% of its own, 1.094% at peak and 1.367% at 1.25 x peak against
       3%, an estimate (integration notes, section Static IR drop at peak
       power). ``make ir-per-instance-bad`` failed its low and missing cases
       on T3, as it must. On the first clean checkout its hot case, then 20
       times the pin current, passed, so the target failed. The case now
       takes 1,000 times the current, which reads 8.6% on the same data. The
       target is not recorded on T21. On T23 it failed all three cases, as it
       must, and the check passed at 1.367% (runs/top_t23.rst).
