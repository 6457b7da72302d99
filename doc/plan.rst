Design plan
===========

Solstice-CFE is the SuperSpeed capture front end of a four-port USB 3.2
Gen 2x2 protocol analyzer in ASAP7. Its core clock runs at 900 MHz
(1.111 ns at SS, 0.63 V, 100 C). One partition, ``cfe_partition``, captures
one direction of one link into four SRAM banks, and it is placed eight times
to cover four ports in both directions. The top, ``cfe_top``, holds the
shared logic: the configuration router, the cross-trigger combiner, the
timestamp counter and the drain arbiter that reads all 32 banks into one
256-bit trace stream. What you see at the ports and registers of both levels
is given in the interface specification.

Levels and instances
--------------------

========= ================= ====== ==================== ========================== ==================== ========
Level     Module            Copies Cells (estimate)     Cells (first runs)         Memories             Layers
========= ================= ====== ==================== ========================== ==================== ========
Partition ``cfe_partition`` 8      26,000 at 8 matchers about 55,000 at 6 matchers 4 ``fakeram_256x64`` M1 to M6
                                                        (about 60,500 placed)
Top       ``cfe_top``       1      15,000 of its own    about 28,000 of its own,   none                 M1 to M7
                                                        before hold repair
========= ================= ====== ==================== ========================== ==================== ========

The estimate of 26,000 cells a partition, 223,000 in all, is the
requirements' figure. The first runs corrected it. The partition
synthesizes to about 55,000 cells at six matchers, of which the receive path
takes about 14,800 and the capture packer about 12,700, and it places about
60,500. The top's own logic is about 28,000 cells before hold repair.
Neither level is padded or cut to meet the estimate.

====================================== ===== ========== ===== ===========
Instances                              Port  Direction  Row   Orientation
====================================== ===== ========== ===== ===========
``u_partition_0`` to ``u_partition_3`` N     Downstream Upper R0
``u_partition_4`` to ``u_partition_7`` N - 4 Upstream   Lower MX
====================================== ===== ========== ===== ===========

Both directions of one port stand in one column and face each other across
the top's spine. The parameter ``MATCHERS`` (6 to 12, planned 8) moves the
partition's size more than anything else, and throughput does not depend on
it. Its value is chosen at the first synthesis, and runs/ records the cell
count with it. The first synthesis set it to 6, the value nearest the
estimate. The top instantiates the partition without a parameter
override.

Partition pipeline
------------------

The receive lanes enter ``rx_fifo``, whose write side is the only logic on
``rx_clk``. Everything after it runs on ``core_clk``. One aligner and one
descrambler per lane find the code groups or blocks, decode them, descramble
and remove SKP ordered sets. ``lane_merge`` deskews the two lanes into one
stream of dwords, and ``delineator`` frames the packets and checks their
CRCs. The framed stream feeds two paths. On the trigger path every content
dword shifts into ``header_window``, where the matchers compare it, and the
sequencer and counters take one step for each evaluation. On the capture
path ``capture_filter`` selects by class, ``capture_packer`` builds the
records and writes them into ``trace_banks``, and ``drain_port`` returns
complete rows to the top. ``cfg_decoder`` turns configuration packets into
register writes, and the two ``readback_stage`` registers carry the chip's
readback bus across the partition.

The units and the signals between them are given in Partition units.

Throughput
----------

At full Gen 2x2 rate the PHY delivers one beat of 80 bits every 4 ns, which
is 1.111 / 4 = 0.278 beats per core cycle. After 128b/132b decoding this is
0.278 x 80 x 128/132 / 32 = 0.673 dwords per core cycle, and SKP removal
only lowers it. A Gen 1 link carries 0.278 dwords per core cycle, so Gen 2
sets every bound below. ``rx_fifo`` is read at up to one beat per core
cycle, and ``lane_merge`` delivers up to one dword per core cycle.

The capture path writes at most one 64-bit word per core cycle. The drain
returns one row of four words per cycle at the top, so when all eight
partitions compete each one gets 4 / 8 = 0.5 words per core cycle. Records
carry a 16-bit time delta, and a timestamp word is written only when the
delta would overflow, which is at most once in 65,536 cycles. A link command
therefore costs one word and a header packet three words. A payload costs
one segment word for each segment of up to 64 bytes, plus its data words.

=================== ========================== ================ =======================
Traffic             Dwords on the stream,      Capture words    Words per core cycle
                    at least
=================== ========================== ================ =======================
Link-command flood  2 (SLC, LCW)               1                0.673 x 1/2 = 0.336
Header-packet flood 5 (SHP, 4 header dwords)   3                0.673 x 3/5 = 0.404
1 KB data packets   264 (SHP, 4 header dwords, 147 (3 + 16 x 9) 0.673 x 147/264 = 0.375
                    SDP, 256 payload dwords,
                    CRC-32, END)
=================== ========================== ================ =======================

No packet costs more than three words for five dwords, and a payload costs
at most 9 words for 16 dwords. Every mix of traffic therefore costs at most
0.404 words per core cycle, plus one timestamp word in 65,536 cycles, against
the drain share of 0.5. Error events and trigger records are outside this
bound. A link that sends only framing errors with event capture enabled, or
a sequencer that fires on every dword, can fill the banks, and the overflow
record then reports what was lost.

Clocking
--------

========================== ========= ==================================== =================== ============
Clock                      Level     Period in ``func``                   Period in ``shift`` Hold / setup
                                                                                              uncertainty
========================== ========= ==================================== =================== ============
``core_clk``               Both      1.111 ns                             10 ns               10 / 33 ps
``rx_clk``                 Partition 4.0 ns, asynchronous to ``core_clk`` 10 ns               10 / 120 ps
``rx0_clk`` to ``rx7_clk`` Top       4.0 ns, asynchronous to ``core_clk`` 10 ns               10 / 120 ps
                                     and to each other
========================== ========= ==================================== =================== ============

The modes are ``func`` and ``shift``. In ``shift`` every clock runs at
100 MHz and ``scan_en`` is held at 1. The constraints are in ps and fF, and
port delays count from the mean clock arrival at the registers
(``at_mean_arrival`` from the sign-off kit). Every timing exception has a
written reason, and a multicycle or false path within one clock has a proof
or a testbench assertion behind it.

Clock trees
-----------

In the partition, ``core_clk`` enters at the south edge and the tree
builder clocks every register and clock gate from that pin, with clusters
of at most 12 sinks within 20 um and BUFx12 buffers. The SRAM clock pins
are taken off the net before the tree is built. Afterwards each gets a
BUFx12 leaf buffer of its own beside the pin, driven from the net that
feeds the nearest register leaf, so the banks are clocked at the depth of
their registers. Clock nets are routed on M4 to M6. The tree must meet the
clock-pin slew of 60 ps at the typical corner and the port-register skew by
these choices when it is built, because a clock edit after routing (run R7)
moved latencies after timing repair and left timing worse than R6.
``rx_clk`` enters at the north edge and gets its own tree.

At the top, the tree builder clocks the top's registers and clock gates from
the east-edge port. A clock gate whose registers come out more than 12 ps
later than the free registers has its clock pin moved up the tree. The
partitions hang on a trunk of BUFx12f buffers that runs from the port along
the spine to its centre, where an H-tree of equal branches reaches one tap
per column, and each tap drives the two partitions of its column. Delay
buffers then bring the partitions' registers (the clock pin's arrival plus
the insertion delay in the partition's slow view) and the top's registers
to the same mean arrival, within 12 ps.

Both are judged at the slow corner on the final layout by
``scripts/check_layout.tcl``, over the registers of each level.

========= ==================================== =================
Level     Register skew                        Latest arrival
========= ==================================== =================
Partition 111 ps (10% of the period)           350 ps
Top       150 ps                               900 ps
========= ==================================== =================

The partition's limits keep its internal skew inside the hold repair's
reach and its insertion delay, which every top path to or from a partition
carries, small. The top's registers sit on the partitions' latency of
about 815 ps, and across the 900 um spine their skew is allowed 150 ps.

Resets
------

What each reset does alone is given in the interface specification, section
Resets. Both resets are asserted asynchronously and released through a
two-flop ``reset_sync`` in their own domain, and ``rx_fifo`` also
synchronizes each into its other domain. Every register outside the
synchronizer wrappers has a synchronous reset, because the ASAP7 scan flops
have no asynchronous one. Every clock gate's enable includes the reset, so
gated registers are cleared too.

A reset must stay asserted until both sides of ``rx_fifo`` have cleared their
pointers and each side's pointer synchronizers hold the other side's cleared
pointer. Otherwise the side that is released first can read a stale pointer.
The minimum length follows from the longest chain of synchronizers. Each one
is counted at its full latency in cycles of ``rx_clk``, the slower clock, and
a step into the other clock gets one more cycle for the unknown phase.

============================================= ===== ====================
Step                                          Flops Cycles of ``rx_clk``
============================================= ===== ====================
Reset synchronizer in its own domain          2     2
Cross synchronizer into the other FIFO domain 2     3
Pointer synchronizers of ``rx_fifo``          2     3
Total                                               8
============================================= ===== ====================

The minimum length is 8 x 4 ns = 32 ns, and 32 / 1.111 = 28.8, so 29 cycles
of ``core_clk``. Hold ``core_rst_n`` and every receive reset low for at least
this long. The reset runs of both testbenches use exactly this length.

Port budgets
------------

The partition's port budgets follow from the top's budgets and from the
wires of the channels and the spine. Every partition port is registered at
its pin, and every delay counts from the mean clock arrival at the
partition's registers, with a minimum of 0.0 ns. Port drivers are
``BUFx4_ASAP7_75t_R`` and loads are 10 fF at both levels.

============= ========================================= =============== ========= ========== ===========
Interface     Ports (inputs / outputs)                  Clock           Input max Output max Left inside
============= ========================================= =============== ========= ========== ===========
Receive lanes ``rx_lane0``, ``rx_lane1``, ``rx_valid``, ``rx_clk``      1.9 ns               1.98 ns
              ``rx_rate``
Configuration ``cfg_valid``, ``cfg_data``, ``cfg_last`` ``core_clk``    0.40 ns   0.40 ns    0.678 ns
              / ``cfg_ready``
Drain         ``drain_req`` / ``drain_row_done``,       ``core_clk``    0.40 ns   0.40 ns    0.678 ns
              ``drain_valid``, ``drain_data``
Trigger       ``trig_in`` / ``trig_out``                ``core_clk``    0.40 ns   0.40 ns    0.678 ns
Timestamp     ``ts``                                    ``core_clk``    0.40 ns              0.678 ns
Readback      ``rb_in``, ``rb_in_valid`` / ``rb_out``,  ``core_clk``    0.50 ns   0.50 ns    0.578 ns
              ``rb_out_valid``
Scan          ``scan_en``, ``scan_in`` / ``scan_out``   ``core_clk``    40%       40%
                                                        (``rx_clk`` for
                                                        chain 12)
============= ========================================= =============== ========= ========== ===========

The last column is the period less the setup uncertainty and the budget,
which the partition keeps between its pin and its pin register. The scan
budgets apply in ``shift`` and are 40% of the 10 ns period. In ``func``,
``scan_en`` is held at 0, so no register selects its scan input and the
chip does not sample ``scan_out``. The top's scan ports then have a stated
budget of 10% of the period on each side, in the specification's limits,
counted from the mean clock arrival like every other port (112 ps on
``core_clk``, 400 ps on the receive clocks). The wires from the top's east
edge to the far partitions are about 840 um long and cannot meet a
functional setup check on that budget, so the top's functional SDC removes
setup on the scan port paths alone, with that reason written above it, and
keeps their hold check. Inside the partition the scan ports take the
0.40 ns of the other south pins in ``func``.

- The receive lanes come straight from the top's edge pins, with the top's
  1.8 ns budget, over at most about 30 um of wire to the partition's north
  pins. The partition takes 1.9 ns, which leaves 0.1 ns for that wire and
  for the difference between the clock arrivals of the two levels.
- Each core-side input is driven by a top register beside the partition's
  south edge, and each core-side output is captured by one. Clock-to-output
  and a wire shorter than 100 um fit in 0.40 ns. The top's own pin budgets
  (450 ps for configuration, 560 ps for the trace stream) apply at the top's
  east edge, which the spine's pipeline separates from the partitions.
- The trigger ports run to the combiner at the spine's centre, about 280 um
  away, within the same 0.40 ns (see Risks).
- The readback bus has no top logic. It passes straight from one partition's
  east pins to the next one's west pins across a channel of at most 12 um,
  so the partition takes the top's 0.50 ns unchanged. The flat timing check
  across the hierarchy covers the paths between neighbours.
- The channel takes no hold buffer, so hold on the readback hop is met inside
  the partition. The ``rb_in`` minimum delay is -20 ps: the neighbour's east
  stage may be clocked up to 10 ps before this west stage, the top's tree may
  reach the two instances up to 10 ps apart, and the neighbour's
  clock-to-output and the channel wire are counted as zero. The partition's
  hold repair then pads the west stage's inputs by that amount. The tree keeps
  the two stages' latencies within 10 ps at every corner, and the ``rb_out``
  minimum delay stays at 0.

Partition floorplan
-------------------

The partition's die is a rectangle exactly twice as wide as high, and the
core follows from the die and a margin of 2.16 um (eight rows) on every side.
Utilization is 52%, counted on the final layout as standard cells, taps and
end cells plus macros over the core area. The first estimate of the plan
was replaced by the placed cell area of the first full-size run (R3 in the
runs table, at eight matchers), and that outline by the final areas of the
first routed run of the repaired RTL (R11). When you change ``MATCHERS`` or
the cell area, derive the outline again from this table.

======================== =================== =================== =================== ============================
Item                     First estimate      After R3 placement  After R11 routing   Derivation
======================== =================== =================== =================== ============================
Standard cells           4,000 um2           8,251 um2           9,637.8 um2         Placed or final cells
Repair and clock tree    400 um2             825 um2             (in the cells)      10% of the placed cells
Taps and end cells       70 um2              95 um2              94.5 um2            Placed taps
SRAMs                    2,809 um2           2,809 um2           2,809.0 um2         4 x 16.72 x 42 um
Final area               7,279 um2           11,980 um2          12,541 um2          Sum of the above
Core area at 52%         13,998 um2          23,038 um2          24,118 um2          Final area / 0.52
Core                     169.56 x 82.62 um   216.00 x 105.84 um  220.32 x 108.00 um  Whole rows of 0.27 um
Die                      173.88 x 86.94 um   220.32 x 110.16 um  224.64 x 112.32 um  Core plus 2 x 2.16 um, 2:1
Projected utilization    51.96%              52.4%               52.7%               Final area / core area
======================== =================== =================== =================== ============================

With a die height ``H``, the core is ``(2H - 4.32) x (H - 4.32)`` um. The
height is also a multiple of 2.16 um, so that the rows and the M4 tracks
line up at the top edge. The die area may be at most 25,600 um2, so
112.32 um is the largest height for the repaired RTL, and the next multiple
(114.48 um, 26,211 um2) is over the limit. Its core of 23,795 um2 is 1.4%
smaller than the 52% needs, which leaves the final cells about 70 um2 of
room under the upper bound of 53%.

The core has three bands. The south band holds the four SRAMs flush with the
core's south edge. The middle band holds the delineator, the header window with the
matcher cluster around it, and the sequencer and counters beside the
matchers. The north band holds ``rx_fifo`` under the receive pins, then the
aligners, descramblers and merge.

The SRAMs stand in two pairs, each facing a shared channel that holds the
logic of its two banks. The left SRAM of a pair is in orientation MY and the
right one in R0, so that the signal pins of both (on M4, on the west side of
the abstract) face the channel. Channels and end gaps are at least 14 um
wide, so that rows wide enough for taps and logic remain between the macro
halos.

================== ========= =================================
South band segment Width     Holds
================== ========= =================================
West end gap       17.98 um  West readback stage
SRAM (MY)          16.72 um  Bank 0
Channel            18.00 um  Control of banks 0 and 1
SRAM (R0)          16.72 um  Bank 1
Middle gap         77.13 um  ``drain_port`` and the south pins
SRAM (MY)          16.72 um  Bank 2
Channel            18.00 um  Control of banks 2 and 3
SRAM (R0)          16.72 um  Bank 3
East end gap       18.00 um  East readback stage
Total              216.00 um Core width
================== ========= =================================

The readback bus enters on the west edge and leaves on the east edge at the
height of the SRAM band. The west stage stands in the west end gap and the
east stage in the east end gap, and the 257 wires between them run on M6
above the SRAMs. The 42 um band holds 42 / 0.064 = 656 M6 tracks. The
partition's M6 straps (0.544 um for each net every 2.7 um) take 40% of them,
which leaves 393 tracks for 257 wires.

===== ==== ===================================================== ===================
Edge  Pins Ports                                                 Place
===== ==== ===================================================== ===================
North 84   ``rx_clk``, ``rx_rst_n``, ``rx_lane0``, ``rx_lane1``, Over ``rx_fifo``
           ``rx_valid``, ``rx_rate``
West  257  ``rb_in``, ``rb_in_valid``                            SRAM band height
East  257  ``rb_out``, ``rb_out_valid``                          SRAM band height
South 387  ``core_clk``, ``core_rst_n``, ``cfg_*``, ``drain_*``, Middle gap, between
           ``trig_in``, ``trig_out``, ``ts``, ``scan_en``,       the SRAM pairs
           ``scan_in``, ``scan_out``
===== ==== ===================================================== ===================

The 387 south pins alternate between M5 and M3 at 0.072 um in the middle
gap.

Top floorplan
-------------

The top places the upper row (instances 0 to 3, R0) at its north edge and
the lower row (instances 4 to 7, MX) at its south edge, with the spine
between them for all top logic. Both rows thus turn their south edges to the
spine. The channels between the partitions of a row are at most 12 um wide
and plain. They carry routing and grid only, under placement blockages, and
``flow/top/channels.tcl`` removes their rows and taps. The partition pitch is
224.64 um plus the channel width of 10.8 um.

A strip of rows 5.4 um wide lies between the partitions and the core's edge
on all four sides, inside a core margin of 1.08 um. It holds the buffers of
the receive and readback ports, so that each of those ports is buffered next
to its partition pin. Without the strip, the only rows are in the spine, and
the flow's port buffers there pulled every receive and readback wire from
the die's edge across the partitions and back, which overflowed the trial
top's global route (``runs/top_clock_tree_trial.rst``). The top's die is
thus 943.92 um wide and 280.80 um high.

The spine's height is set by its routing. About 385 wires run along it at
its widest point: the drain chain (about 260), the timestamp (64),
configuration (about 50) and the triggers (about 10). With half the tracks
of M4 and M6 left for the grid and local routing, the spine holds
(1 / 0.048 + 1 / 0.064) / 2 = 18.2 wires per um of height, so the routing
needs about 21 um. This is a first estimate, which the trial top replaces.

The receive ports lie on the north and south edges over their partitions.
The readback ports lie on the west and east edges in line with the
partitions' pins. Configuration, trace, cross-trigger, clock, reset and scan
ports lie on the east edge at the spine.

Power grid
----------

========= ======== =============================================================
Level     Layer    Use
========= ======== =============================================================
Partition M1, M2   Followpins along the rows
Partition M5       Vertical straps, which also reach the SRAMs' M4 supply pins
Partition M6       Horizontal straps across the full width, the supply pins,
                   0.544 um every 2.7 um for each net
Top       M1 to M6 Grid of the spine
Top       M7       Vertical straps over the whole die, joining the partitions'
                   M6 pins, widths from the kit's width table (at most 0.544 um)
========= ======== =============================================================

Supply enters from bumps at 50 um pitch, in the largest array whose
20 um footprints lie on the die, centred on it. On the 943.92 x 280.80 um
die that is 19 columns by 6 rows, and bump ``(i, j)`` lies at
``(21.96 + 50i, 15.40 + 50j)`` um from the die's lower-left corner. It is
VDD where ``i + j`` is even and VSS where it is odd. Each bump lands on the
M7 straps under a 20 x 20 um footprint, and those strap points are the
top's supply sources in sign-off. ``scripts/bump_sources.py`` derives the
array from the die, so a new outline moves it. The first array, 18 by 5
from ``(25, 25)`` um, had its last column 51.6 um from the east edge and its
last row 51.5 um from the north edge, and T3's worst drop lay in the east
port strip. The chip's package is not the block's to move, so the
integration notes give this offset as a requirement on the chip's placement
of the block, and the IR results hold for it alone. M7 over the partitions is mostly supply, and the top
routes no signals there. The partition pitch is not a multiple of 50 um, so
each instance sees the bumps at another offset. Whether the top's drop
analysis conducts through the partitions' M6 pins is measured on the first
trial top, and the M7 strap count is set from that result.

The trial top showed that the analysis does conduct through the partitions'
M6 pins, and that most of the drop builds up along those pins between the
bump footprints and each instance's centre line. Halving the M7 pitch twice
took the worst instance only from 4.36% to 2.80%. The partition's M6 straps
therefore take the widest width in the kit's table (0.544 um) at half the
first pitch (2.7 um), which gives about 3.8 times the lateral conductance,
and the top's M7 straps are 0.544 um every 1.632 um for each net, which
covers two thirds of M7.

The static drop limit is 3% per rail at 1.25 times peak power. Static drop is
linear in current, so that is 2.4% at peak power. The drops of the two levels
add, so the 2.4% is shared out between them for each rail.

========= ============= ====================
Level     At peak power At 1.25 x peak power
========= ============= ====================
Partition 0.8%          1.0%
Top       1.6%          2.0%
Sum       2.4%          3.0%
========= ============= ====================

An instance's figure is the top's drop at that instance's pins plus the
partition's own drop. It is reported for all eight instances and both rails,
and the worst instance governs. Power is taken at the typical corner on the
peak workload, with each SRAM at 2 mW for one access per cycle (estimate), so
every IR figure is an estimate as well.

Test
----

Scan chains stay within one clock domain. The partition has twelve core
chains on ``core_clk`` (``scan_in[11:0]``) and one receive chain on
``rx_clk`` (``scan_in[12]``), thirteen chains in all, each under 1,000
flops. The core has about 11,100 flops, which eleven chains cannot hold
under 1,000 each, so it takes twelve.
``scan_replace`` does not work on ASAP7, so an odb script swaps the flops to
``SDFH`` cells and stitches them by location. ``SDFH`` has only a QN
output, so every flop inverts, and a chain of odd length returns its pattern
inverted. Clock gates are ``ICGx1_ASAP7_75t_R`` behind the ``clock_gate``
wrapper, with SE on ``scan_en``. No chain ends on the first stage of a
synchronizer.

The stitch by location ignores the clock tree, so each chain is ordered
again after the tree is built (``flow/common/scan_reorder.tcl``, at both
levels). A hop stays within one clock leaf where it can. Otherwise it goes
from a register with a later clock arrival to one with an equal or earlier
arrival. The script takes the leaves in bins of 30 ps of arrival, latest
first, so a hop inside one bin can still go up to 30 ps the wrong way, and
the hold check below catches it. The first and last register of each chain
keep their places beside the chain's scan pins, and the ordering applies
only between them. Both are port registers, so they must sit on the leaves
of matched latency that serve the port registers.

Each hop is then judged by its own hold slack at the slow and fast corners,
with OCV, the library's hold time, the 10 ps uncertainty and a margin of
10 ps for routing. A hop under that margin gets a lock-up latch
(``DLLx1_ASAP7_75t_L``) between its two registers. The latch is clocked from
the launching register's leaf and is transparent while that clock is low,
so it adds half a period of hold and no shift cycle. The latches are placed
and the clock nets repaired before timing repair, and the arrivals are read
again. The scan input pins are timed in ``func`` as well, so this applies at
both levels, and the top's hold repair is left with functional paths. Each
top run records its hold buffer count. The chain map
(``results/scan_chains.txt``) lists each latch ahead of the flop that it
feeds.

The top has 114 chains on ``scan_in[113:0]``. Every partition chain is a
top chain of its own, so that each stays under 1,000 flops, and each
partition's receive chain keeps its own receive clock. The top's own flops
form ten chains. The integration notes give the port of each chain.

Global trigger
--------------

The global trigger is counted from the edge at which a partition's sequencer
fires to the edge at which every partition's ``trig_in`` register rises.

==== ======================= =====================================
Edge Register                Place
==== ======================= =====================================
0    Sequencer fire register Firing partition, beside the matchers
1    ``trig_out`` register   Firing partition, at its south pin
2    Combiner register       Spine's centre
3    ``trig_in`` register    Every partition, at its south pin
==== ======================= =====================================

The path takes three cycles against the limit of four. No register stands
between the combiner and the partitions. ``xtrig_out`` is driven by its own
register beside its east-edge port, fed from the combiner, because its
610 ps budget leaves no room for a wire from the spine's centre. It rises at
edge 3 as well. Trigger records carry the time at which their event register
rose, so the testbench measures the latency from the trace alone.

Risks
-----

======================== =====================================================================
Risk                     Plan
======================== =====================================================================
Sequencer loop           Each step's next state depends on the state the previous step left,
                         so the loop cannot be pipelined. The counters' increments and
                         compares are computed beside it and only selected, and the sequencer
                         is placed beside the matchers and counters.
Matcher fan-out          The window register drives 8 to 12 matchers. The matchers are placed
                         as one cluster around it, and the window is duplicated per matcher
                         group if placement shows long wires.
M5 and M6 over the SRAMs The readback bus and the straps compete for M5 and M6. The M6 strap
                         pitch over the SRAM band is set from the bus's track count.
Cross-trigger span       The path spans about 700 um, so the combiner sits at the spine's
                         centre, with about 280 um of wire on each side. The top's flat timing
                         of the combiner paths at the slow corner checks it.
======================== =====================================================================
