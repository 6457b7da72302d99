Interface specification
=======================

Solstice-CFE captures SuperSpeed traffic for a four-port USB 3.2 Gen 2x2
protocol analyzer. The top, ``cfe_top``, holds eight copies of the
partition ``cfe_partition``. Each partition receives one direction of one
link from its PHY, frames the packets, evaluates triggers, and stores capture
records in four SRAM banks. The top drains all banks into one 256-bit trace
stream. This document gives everything that you can see at the ports and
registers of both levels, fully enough to verify the design from it.

The RTL is frozen at commit ``c9df993``. A later RTL change needs a reason
from a report, a review or a failing test, named in its commit. These
changes have followed, and this document describes the RTL with them:

- The top wires partition ``N``'s scan chains to ``scan_in[13N+12:13N]``
  and ``scan_out[13N+12:13N]`` in the RTL. Reason: the equivalence report of
  the top's sign-off run T3, which found the 96 partition ``scan_in`` pins
  tied in the RTL.
- The top's trace output stage is a two-entry skid buffer, and the stream's
  rules are unchanged. Reason: the setup report of T3, -27.8 ps from
  ``trace_ready`` to the enable of the output stage's clock gate.
- A Gen 2 control block with fewer than four COM dwords is not an alignment
  marker (section K symbols and ordered sets). Reason: the partition run
  ``gen2_com``, which failed on the frozen RTL.
- The packer's queue of events and triggers holds 16 entries, not 8
  (section Banks and overflow). Reason: the partition run
  ``gen1_trigger_rate``, which failed on the frozen RTL.
- The partition has thirteen scan chains, not twelve, so its ``scan_in``
  and ``scan_out`` are 13 bits wide and the top's are 114. Reason: the
  partition's scan stitching after the RTL repairs, which found 1,012
  flops on a core chain, over the limit of 999.

All multi-byte fields are little-endian. Byte 0 of a 32-bit word is bits
[7:0]. Byte 0 of a lane symbol group is the first symbol in time. All core
logic runs on ``core_clk``. Only the write side of the receive FIFO runs on
``rx_clk``.

Partition ports
---------------

Every input is registered at its pin and every output is driven by a
register at its pin, except the clocks, resets and scan ports.

============================ ===== ======== ===========================================
Port                         Dir   Clock    Function
============================ ===== ======== ===========================================
``core_clk``                 in    n/a      Core clock, 900 MHz
``core_rst_n``               in    async    Core reset, active low
``rx_clk``                   in    n/a      Receive clock from the PHY, 250 MHz
``rx_rst_n``                 in    async    Receive reset, active low
``rx_lane0[39:0]``           in    rx_clk   Lane 0 raw bits, bit 0 first in time
``rx_lane1[39:0]``           in    rx_clk   Lane 1 raw bits, bit 0 first in time
``rx_valid``                 in    rx_clk   Both lanes carry a beat this cycle
``rx_rate``                  in    rx_clk   0 for Gen 1 (8b/10b), 1 for Gen 2 (128b/132b)
``cfg_valid``                in    core     Configuration word valid
``cfg_ready``                out   core     Configuration word accepted when both are 1
``cfg_data[31:0]``           in    core     Configuration word
``cfg_last``                 in    core     Last word of a configuration packet
``drain_req``                in    core     Request for one complete row
``drain_row_done``           out   core     One pulse for each row that becomes complete
``drain_valid``              out   core     Row data valid
``drain_data[255:0]``        out   core     Row data, bank 0 in bits [63:0]
``rb_in[255:0]``             in    core     Readback bus from the west neighbour
``rb_in_valid``              in    core     Readback bus valid from the west
``rb_out[255:0]``            out   core     Readback bus to the east neighbour
``rb_out_valid``             out   core     Readback bus valid to the east
``trig_out``                 out   core     One-cycle pulse when the sequencer fires
``trig_in``                  in    core     Global trigger pulse from the top
``ts[63:0]``                 in    core     Timestamp from the top
``scan_en``                  in    core     Scan shift enable
``scan_in[12:0]``            in    core     Scan chain inputs
``scan_out[12:0]``           out   core     Scan chain outputs
============================ ===== ======== ===========================================

The RTL ties ``scan_out`` to 0. Chains 0 to 11 are stitched on ``core_clk``
and chain 12 on ``rx_clk`` after synthesis.

The parameter ``MATCHERS`` sets the number of pattern matchers (6 to 12,
default 6).

Top ports
---------

``N`` runs from 0 to 7. The budget column gives the delay of each signal
outside the top. For the receive ports it counts from the ``rxN_clk`` edge
at the top's port, and for the others from the mean arrival of ``core_clk``
at the top's own registers, outside the partitions.

========================================= ====== ====== ======================================
Port                                      Dir    Budget Function
========================================= ====== ====== ======================================
``core_clk``                              in            Core clock
``core_rst_n``                            in     async  Core reset, active low
``rxN_clk``                               in            Receive clock of partition N
``rxN_rst_n``                             in     async  Receive reset of partition N
``rxN_lane0[39:0]``                       in     1.8 ns Lane 0 of partition N
``rxN_lane1[39:0]``                       in     1.8 ns Lane 1 of partition N
``rxN_valid``                             in     1.8 ns Beat valid of partition N
``rxN_rate``                              in     1.8 ns Rate of partition N
``cfg_valid``                             in     450 ps Configuration word valid
``cfg_ready``                             out    450 ps Configuration word accepted
``cfg_data[31:0]``                        in     450 ps Configuration word
``cfg_last``                              in     450 ps Last word of a packet
``trace_valid``                           out    560 ps Trace beat valid
``trace_ready``                           in     560 ps Trace beat accepted when both are 1
``trace_data[255:0]``                     out    560 ps Trace beat (one bank row)
``trace_source[2:0]``                     out    560 ps Partition that wrote the beat
``rb0_in[255:0]``, ``rb0_in_valid``       in     500 ps Upper readback bus, into partition 0
``rb0_out[255:0]``, ``rb0_out_valid``     out    500 ps Upper readback bus, out of partition 3
``rb1_in[255:0]``, ``rb1_in_valid``       in     500 ps Lower readback bus, into partition 4
``rb1_out[255:0]``, ``rb1_out_valid``     out    500 ps Lower readback bus, out of partition 7
``xtrig_out``                             out    610 ps Global trigger pulse to the chip
``scan_en``                               in            Scan shift enable
``scan_in[113:0]``                        in            Scan chain inputs
``scan_out[113:0]``                       out           Scan chain outputs
========================================= ====== ====== ======================================

Partition ``N`` takes port ``N mod 4``. Partitions 0 to 3 take the
downstream direction and 4 to 7 the upstream direction. The upper readback
bus passes through partitions 0, 1, 2 and 3 in that order, and the lower bus
through 4, 5, 6 and 7.

Partition ``N``'s chains take ``scan_in[13N+12:13N]`` and
``scan_out[13N+12:13N]``, with its receive chain on bit ``13N+12``. The
top's own ten chains take bits 104 to 113, all on ``core_clk``.

Receive lanes
-------------

The PHY delivers one beat of two lanes on each ``rx_clk`` cycle in which
``rx_valid`` is 1. Each lane is a serial bit stream cut into 40-bit beats.
Bit 0 of a beat is the first bit in time, and the beats of one lane join in
time order. The rate is taken from every beat. A change of ``rx_rate``
while a lane is locked counts as a loss of lock on both lanes. A dword is
passed on once the beat that holds its last bit is taken; no later beat is
needed.

At full rate a Gen 2 link has ``rx_valid`` high in every cycle, and a Gen 1
link in every other cycle.

Gen 1 coding
~~~~~~~~~~~~

Each lane carries 8b/10b code groups of ten bits, bit ``a`` first. A code
group is decoded with the standard 8b/10b table into a byte and a K flag.
A code group that is in neither running-disparity column of the table is a
symbol error. Running disparity itself is not checked.

Symbols travel in groups of four, called dwords. The first symbol of each
dword is bit-aligned on a comma. A comma is the 7-bit pattern ``0011111``
or ``1100000`` in bits ``a`` to ``f`` of a code group, which K28.1, K28.5
and K28.7 contain.

Gen 2 coding
~~~~~~~~~~~~

Each lane carries 132-bit blocks. Bits [3:0] of a block are its header,
bit 0 first. Bits [131:4] carry bytes 0 to 15, byte ``k`` in bits
``[11+8k:4+8k]``.

======= =========== ================================================
Header  Block       Contents
======= =========== ================================================
``0x3`` Data        16 data bytes, scrambled
``0xC`` Control     16 K symbols, not scrambled
other   Invalid     A symbol error
======= =========== ================================================

Every dword of a block with an invalid header carries a symbol error, and
an SKP dword of such a block is not removed.

A control block holds four dwords of K symbols. A byte of a control block
that is not one of the K symbols in the table below is a symbol error.

K symbols and ordered sets
~~~~~~~~~~~~~~~~~~~~~~~~~~

Both rates use the same K symbols and the same ordered sets. An ordered
set fills exactly one dword of one lane.

========= ======= =====================================================
Symbol    Byte    Use
========= ======= =====================================================
K28.1     ``3C``  SKP
K28.2     ``5C``  SDP
K28.3     ``7C``  EDB
K28.5     ``BC``  COM
K28.6     ``DC``  SLC
K23.7     ``F7``  EPF
K27.7     ``FB``  SHP
K29.7     ``FD``  END
========= ======= =====================================================

================ ========================== ==========================================
Ordered set      Bytes 0 to 3               Meaning
================ ========================== ==========================================
COM              ``BC BC BC BC``            Lane alignment marker, scrambler reset (Gen 1)
SKP              ``3C 3C 3C 3C``            Clock compensation, removed on receipt
SHP              ``FB FB FB F7``            Start of header packet
SDP              ``5C 5C 5C F7``            Start of data payload
SLC              ``DC DC DC F7``            Start of link command
END              ``FD FD FD F7``            End of data payload
EDB              ``7C 7C 7C F7``            End of a nullified data payload
================ ========================== ==========================================

In Gen 2 the lane alignment marker is the SYNC block, a control block whose
16 bytes are all ``BC``. It gives one marker, at its last byte, and the
Gen 2 LFSR loads its seed only after a whole SYNC block. A control block
with fewer than four COM dwords is not a marker. Its dwords stay in the
symbol stream in their own places, and its four dwords keep their turn of
the striping. Its COM dwords then reach the delineator as COM ordered sets
(for example, a lane block ``BCBCBCBC BCBCBCBC FDFDFDF7 FBFBFBF7`` gives
COM, COM, END and SHP, in that order).

Scrambling
~~~~~~~~~~

Data symbols are scrambled on each lane. K symbols are never scrambled.
A data byte ``d`` is descrambled bit by bit, bit 0 first, with a Galois
LFSR ``s``:

.. code-block:: text

   for i in 0..7:
       d[i] = d[i] xor s[W-1]
       s = ((s << 1) mod 2^W) xor (s[W-1] ? TAPS : 0)

======= ==== ============ ============ ==========================================
Rate    W    TAPS         Seed         Seed loaded
======= ==== ============ ============ ==========================================
Gen 1   16   ``0x0039``   ``0xFFFF``   After each COM ordered set
Gen 2   23   ``0x210125`` ``0x1DBFBC`` After each SYNC block
======= ==== ============ ============ ==========================================

In Gen 1 the LFSR also advances eight steps for each K symbol except COM
and SKP, without changing the symbol. In Gen 2 it advances only on data
bytes. Each lane has its own LFSR, and both lanes use the same seed.

Alignment and lock
~~~~~~~~~~~~~~~~~~

Each lane is aligned on its own, in one of two states.

======== =========================================================================
State    Behaviour
======== =========================================================================
HUNT     Gen 1: the lane searches the bit stream for a comma at all 40 bit offsets
         of each beat. It locks on the first comma whose preceding code group
         was received and holds no comma, so that it locks on the first symbol of
         an ordered set. The comma's code group becomes symbol 0 of a dword.
         Gen 2: the lane cuts a 132-bit block at its current bit offset. If the
         block is a SYNC block it locks, else the next candidate starts 133 bits
         after the start of this one (a slip of one bit).
LOCKED   Gen 1: a dword that holds a symbol error is marked. Four marked dwords
         in a row return the lane to HUNT.
         Gen 2: four blocks in a row with an invalid header return the lane to HUNT.
======== =========================================================================

After reset, a lane is in HUNT. Nothing is delivered from a lane in HUNT.
The ordered set or SYNC block on which a lane locks is delivered as its
first marker, and both LFSRs of the lane load their seeds on lock. The
fourth marked dword (Gen 1), or the block with the fourth invalid header
(Gen 2), is not delivered. After a loss of lock, Gen 1 hunting resumes in
the beat after the one that holds the start of the fourth marked dword, so
the rest of that dword is searched too. Gen 2 hunting takes the block with
the fourth invalid header as its first candidate. A Gen 1 code group that
is not in the table is taken as a data symbol, so the LFSR advances over
it. A Gen 2 block whose header is one bit away from ``0xC`` is taken as a
control block for K flags and descrambling, and any other invalid header as
data. The block still counts as invalid. A COM ordered set or a SYNC block
that arrives while the lane is locked is taken as a marker and leaves the
bit offset alone.

Lane merge
~~~~~~~~~~

The transmitter stripes the symbol stream over the lanes as follows.

====== ================================================================
Rate   Striping
====== ================================================================
Gen 1  One dword at a time: lane 0, lane 1, lane 0, and so on
Gen 2  One block (four dwords) at a time: lane 0, lane 1, and so on
====== ================================================================

Each lane removes its SKP ordered sets. A lane's Gen 2 turn is four dwords
after SKP removal, so a control block that held an SKP dword takes the rest
of its turn from the lane's next block.

The merge starts after both lanes are locked and each has delivered a
marker (a COM ordered set in Gen 1, a SYNC block in Gen 2). The markers on
both lanes stand at the same position of the striped stream. Markers are
removed, and the next dword comes from lane 0. Each marker pair, also while
the merge runs, restarts the stripe at lane 0. When either lane leaves
LOCKED, the merge stops and waits again for a marker on both lanes.

The lanes may arrive up to 80 bit times apart, which the merge absorbs.
Markers pair in order of arrival: the earliest marker that is neither paired
nor dropped pairs with the earliest such marker of the other lane whose last
bit arrives at most 80 bit times from its own, and is dropped if there is
none. This names exactly one partner for every skew up to 80 bit times, and
it is the marker of the same stripe position when the markers of each lane
stand more than 160 bit times apart (five dwords in Gen 1, two blocks in
Gen 2). A dropped marker takes no place in the stripe. The dwords of a lane
ahead of its marker of a pair are delivered before the pair restarts the
stripe. SKP ordered sets must stand at the same stripe position on both
lanes. When a lane leaves LOCKED,
the dwords of the other lane ahead of that point in the stripe are still
delivered, and ``lane_locked`` falls after the last merged dword.
The result is the symbol stream: one dword of four symbols with a K flag
each, at most one dword per core cycle.

Packet framing
--------------

The delineator reads the symbol stream one dword at a time. A dword whose
four symbols are all K is an ordered set. Data dwords outside a packet are
logical idle and are ignored. A dword that holds both K and data symbols,
or an ordered set that is not in the table above, is a framing error.

============== ============================== ===================================================
Packet         Dwords after the ordered set   Checks
============== ============================== ===================================================
Link command   1: LCW (bytes 0-1) and its     CRC-5 of each copy, copies equal
               copy (bytes 2-3)
Header packet  4: header bytes 0-11,          CRC-16 over bytes 0-11, CRC-5 of the LCW
               CRC-16 (bytes 12-13),
               LCW (bytes 14-15)
Data payload   L payload bytes, 4 CRC-32      CRC-32 over the L bytes
               bytes, then pad data bytes up
               to END or EDB
============== ============================== ===================================================

A link command starts with SLC and a header packet with SHP. A data payload
starts with SDP, and its length ``L`` is bytes 6 and 7 of the last header
packet. A core reset sets L to 0, and a receive reset keeps it. Bytes after
the CRC-32 and before END or EDB are pad and are not captured. In Gen 2 the
transmitter pads to the end of the lane block, and in Gen 1 to the end of
the dword.

END, EDB, COM and SKP ordered sets outside a packet are ignored. Inside a
data payload, any ordered set other than END or EDB ends it early. Inside a
link command or a header packet, END and EDB also end it early. A payload is
complete only at END or EDB after all L + 4 bytes, and END before the
CRC-32 is complete truncates it. A truncated packet never has the CRC
error flag. L is taken from bytes 6 and 7 of a header packet once they
arrive, even if that header is later truncated or fails its CRC.

A packet ends early when an ordered set, a framing error or a stop of the
merge comes before its last dword. The dword that ends a packet early is
not part of it. It is then truncated, and what arrived
of it is captured with the truncated flag. An ordered set that ends a
packet early also starts its own packet where it can (SHP, SDP, SLC).

CRCs
~~~~

Each CRC is computed bit by bit, bit 0 of byte 0 first, with a reflected
shift register. The received value is stored complemented, in
little-endian order.

======== ======= ================ ================== ================================
CRC      Width   Init             Reflected          Input
                                  polynomial
======== ======= ================ ================== ================================
CRC-5    5       ``0x1F``         ``0x14``           LCW bits 0 to 10
CRC-16   16      ``0xFFFF``       ``0xD008``         Header bytes 0 to 11
CRC-32   32      ``0xFFFFFFFF``   ``0xEDB88320``     Payload bytes 0 to L-1
======== ======= ================ ================== ================================

.. code-block:: text

   crc = INIT
   for each input bit b:
       crc = crc xor b
       crc = (crc >> 1) xor ((crc & 1) ? POLY : 0)      # on the value before the shift
   value = crc xor (2^width - 1)

The LCW carries its CRC-5 in bits [15:11]. The header packet carries the
CRC-16 in bytes 12 and 13. The payload carries the CRC-32 in the four bytes
after the last payload byte. CRC-32 is the common Ethernet CRC.

Error events
~~~~~~~~~~~~

The delineator reports these events to the capture path.

======= ================================================================
Code    Event
======= ================================================================
1       Lane 0 left LOCKED
2       Lane 1 left LOCKED
3       Lane 0 entered LOCKED
4       Lane 1 entered LOCKED
5       Framing error
6       Symbol error outside a packet
======= ================================================================

A symbol error inside a packet sets that packet's symbol error flag
instead. The packet spans its starting ordered set to its last dword,
including the END or EDB of a payload. A dword gives at most one event,
and a framing error takes precedence over a symbol error. A receive reset takes both lanes out of LOCKED, so it gives events
1 and 2 for lanes that were locked.

Trigger
-------

Header window
~~~~~~~~~~~~~

Every content dword of a packet enters the header window. Content dwords
are the LCW dword of a link command, the four dwords of a header packet and
the payload dwords of a data payload (not its CRC or pad). When ``L`` is
not a multiple of 4, the last payload dword enters the window with the
CRC-32 bytes that share it set to 0. The window holds the last four content
dwords as bytes 0 to 15, byte 0 the oldest. With each new dword the window
shifts by four bytes. For its oldest dword, it also holds the packet class
and whether that dword was the first of its packet.

Matchers
~~~~~~~~

Each matcher evaluates the window after every shift. Its flag is 1 for one
evaluation when all three hold:

- ``((window xor VALUE) and MASK) == 0`` over the 128 bits
- the class enable bit for the oldest dword's class is set
- ``ANCHOR`` is 0, or the oldest dword is the first of its packet

The flag reaches the sequencer two cycles after the shift.

Counters and sequencer
~~~~~~~~~~~~~~~~~~~~~~

The sequencer has eight states (0 to 7) and takes one step for each
evaluation of the window. The flag vector of a step has the matcher flags
in bits 0 to 11 (bits at and above ``MATCHERS`` are 0) and the counter
flags in bits 12 to 15. Counter flag ``c`` is 1 when counter ``c`` is at or
above its limit, as it stood before the step.

Each state has two rules, rule 0 ahead of rule 1. A rule holds when
``MODE`` is 0 and every flag in ``FLAGS`` is 1, or when ``MODE`` is 1 and
any flag in ``FLAGS`` is 1. The first rule that holds sets the next state,
applies its counter actions and fires the trigger if ``FIRE`` is 1. If no
rule holds, the state and counters stay. An increment saturates at
``0xFFFFFFFF``.

The fire register rises in the cycle after the step's flags reach the
sequencer. A fire drives ``trig_out`` high for one cycle, one cycle after
the fire register, so ``trig_out`` rises four cycles after the shift. Each
fire also writes an own trigger record.

Global trigger
~~~~~~~~~~~~~~

The top ORs the ``trig_out`` pins of the partitions enabled in its
``XTRIG_MASK`` register into one register at the spine, and sends that
register's output to every partition's ``trig_in`` and, through its own
register, to ``xtrig_out``. The path is four registers: the sequencer's
fire register (edge 0), ``trig_out`` (edge 1), the combiner (edge 2), and
the ``trig_in`` register in each partition (edge 3). Every partition writes
a global trigger record for each cycle in which its ``trig_in`` register is
1. ``xtrig_out`` rises at edge 3 as well.

Triggers from several partitions in one cycle give one global pulse.
Each firing partition writes its own trigger record.

Capture records
---------------

The partition writes 64-bit capture words. Bits [63:60] of the first word
of each record give its type. Data words of headers and payload segments
follow their record word and carry no type.

====== ============== ======= ============================================================
Type   Record         Words   First word
====== ============== ======= ============================================================
0      Filler         1       All zero
1      Link command   1       [59:56] flags, [55:40] delta, [31:0] LCW dword
2      Header packet  3       [59:56] flags, [55:40] delta
3      Payload        1 + n   [59:56] flags, [55:40] delta, [39:32] segment number,
       segment                [6:0] byte count (0 to 64)
5      Timestamp      1       [55:0] ``ts[55:0]``
6      Trigger        1       [59:56] kind (1 own, 2 global), [55:0] ``ts[55:0]``
7      Overflow       5       [55:48] global triggers lost, [47:40] own triggers lost,
                              [31:0] words lost
8      Event          1       [59:56] code, [55:40] delta
====== ============== ======= ============================================================

Flags, where a record has them:

===== ============================================================================
Bit   Meaning
===== ============================================================================
56    Symbol error in the packet
57    CRC error: CRC-5 or copy mismatch for a link command, CRC-16 or CRC-5 for a
      header packet, CRC-32 on the last segment of a payload
58    Truncated: the packet ended early, or the payload ended with EDB
59    Last segment of a payload (payload segments only)
===== ============================================================================

Flags 56 to 58 of a payload stand on its last segment, and earlier
segments have them at 0. A payload that ends with EDB has its CRC-32 left
unchecked, and its last segment has flag 58 set.

The header record's two data words hold the 16 bytes of the header packet,
bytes 0 to 7 in the first. Bytes of a truncated link command or header
packet that never arrived read as 0. A payload segment holds up to 64
payload bytes in ``ceil(count / 8)`` data words, byte 0 in bits [7:0] of
the first, and zero in unused bytes. Segments are numbered from 0 within
each payload. Every segment but the last holds 64 bytes. A payload of
length 0 gives one segment record with byte count 0 and no data words. A
truncated payload ends with the segment that holds its last byte received,
which may be empty.

Timestamps
~~~~~~~~~~

``ts`` is sampled by a register at the pin. At the top, ``ts`` comes from a
64-bit counter that the core reset clears and that counts core cycles from
the reset's release. Every partition's ``ts`` register holds the same value
in the same cycle. A record's time is the value of that register in the
cycle in which the delineator takes in the first dword of the packet's
ordered set (the segment's first payload dword for a payload segment, the
payload's SDP for an empty segment, the detection for an event). Records of
types 1, 2, 3 and 8 carry ``delta``, their time less the reference time.
The reference time is the time of the last record that carried a delta or a
timestamp record. A timestamp record is written right ahead of a record
whose delta would exceed ``0xFFFF``, and ahead of the first record after
reset or after an overflow record, and that record then has delta 0.

Trigger records carry an absolute time, the value of the ``ts`` pin
register in the cycle in which their event register is 1 (the sequencer's
fire register, or the ``trig_in`` pin register). They do not move the
reference time. The times of records
that carry a delta never decrease.

Capture filter
~~~~~~~~~~~~~~

Register ``CTRL`` selects what is captured. ``CTRL.ENABLE`` and the class
bits are taken for each packet at its ordered set, so a packet is written
whole or not at all, even if ``CTRL`` changes in its middle. Trigger records
are captured while ``ENABLE`` is 1, whatever the class bits say, and events
while ``ENABLE`` and bit 4 are 1. The filler that completes a row after 64
idle cycles is written only while ``ENABLE`` is 1. Triggers fire whatever
``CTRL`` holds.

A ``CTRL`` write applies to records timed three or more cycles after the
write's last word is accepted at the pin of the partition. Records timed
two or more cycles before that cycle take the old value, and records timed
in between can take either. A payload counts by the time of its SDP.

Order and insertion
~~~~~~~~~~~~~~~~~~~

Records are written in the order of their events. The capture filter
decides for each packet at its ordered set. Within one cycle, a record
that opens comes first, then an event, then an own trigger, then a global
trigger. A payload segment opens at its first payload dword, and an empty
segment at the payload's END or EDB. These rules also hold:

- A record's words are contiguous. A trigger record that becomes due while
  another record is being written follows that record, so trigger records
  stand only between records and between payload segments.
- After a trigger record, filler words complete the open row.
- When 64 cycles pass without a write and the open row is partly full,
  filler words complete it.

Banks and overflow
~~~~~~~~~~~~~~~~~~

Word ``n`` since reset goes to bank ``n mod 4`` at row ``(n / 4) mod
256``. The four banks hold 1,024 words. Space is freed one row at a time
when the row is drained. A record is written only if its words fit in the
free space. A record that does not fit is dropped whole, and so is every
later record until an overflow record fits. While records are dropped, the
partition counts the words lost (saturating at ``0xFFFFFFFF``), the own and
global trigger records lost (each saturating at 255), and keeps the first
and last time of each kind. The overflow record is written once it and the
next record fit, ahead of that record.

============ =====================================================================
Word         Contents
============ =====================================================================
0            [63:60] 7, [55:48] global triggers lost, [47:40] own triggers lost,
             [31:0] words lost
1            [63:60] 7, [59:56] 1, [55:0] time of the first own trigger lost
2            [63:60] 7, [59:56] 2, [55:0] time of the last own trigger lost
3            [63:60] 7, [59:56] 3, [55:0] time of the first global trigger lost
4            [63:60] 7, [59:56] 4, [55:0] time of the last global trigger lost
============ =====================================================================

The partition writes at most one word per core cycle. Records wait in the
packer's queues for their turn, and events and triggers also wait there
while a payload segment is open, because they follow the segment. The
packer holds up to 8 link-command, header and segment records with up to 16
data words, two full segments, in its queues. The queue of events and
triggers has 16 entries, one for each cycle with an event, an own trigger
or a global trigger, so it holds the own triggers of a whole segment (16
evaluations) when no global trigger takes a cycle of its own. A record that
finds its queue full is dropped whole, and so is every later record until
the overflow record fits, as in a bank overflow, although the banks may
still have space. This happens when the records need more than one word per
cycle for long enough, or when more than 16 cycles with an event or a
trigger fall within a segment that arrives slowly. The overflow record then
stands ahead of the first record queued after the drop. Events and triggers
that come while a dropped record is open, and every record while an earlier
overflow record still waits in the queue, are dropped with it.

Triggers during back-to-back payloads can reach the write rate. A 64-byte
segment with ``k`` trigger records behind it, own and global together,
takes ``8 + 4k`` words: nine for the segment, three for its first trigger
record with filler, and a whole row for each further one. The segment's
16 dwords arrive in about 24 core cycles at full Gen 2x2 rate and in about
58 at full Gen 1x2 rate. Own triggers every 4 evaluations or less often
(``k`` up to 4) fit at Gen 2x2, and every 2 evaluations or less often
(``k`` up to 8) fit at Gen 1x2. Own triggers every 3 evaluations at
Gen 2x2 (about 29 words per segment) or every evaluation at Gen 1x2 (72
words) exceed the write rate, and records are then dropped. At the top,
each fire of a partition that is set in ``XTRIG_MASK`` comes back to it
three cycles later as a global trigger, which writes a trigger record of
its own. For such a partition the rates that fit are halved (own triggers
every 8 evaluations at Gen 2x2 and every 4 at Gen 1x2), and the fires of
other partitions count as well.

A time with no trigger lost behind it reads 0. The words lost count the
words of each dropped record, without timestamp records. A timestamp
record is written only ahead of a record that carries a delta, and "the
overflow record and the next record fit" counts that timestamp record and
the filler that follows a trigger record.

Drain port
~~~~~~~~~~

The partition pulses ``drain_row_done`` once for each row that becomes
complete. Rows complete in order. The top keeps a count of complete rows
for each partition and requests them with ``drain_req``, one row for each
cycle in which ``drain_req`` is 1, never in two cycles in a row and never
beyond the count. The partition returns the rows in order on
``drain_data`` with ``drain_valid`` high, between 3 and 6 cycles after the
cycle in which ``drain_req`` is 1 at its pin. A capture write and a row read
on the same bank in one cycle give the write priority, and the read of that
bank waits one cycle.

Trace stream
~~~~~~~~~~~~

The top sends each row as one beat on ``trace_data`` with
``trace_source`` set to the partition number. Beats of one partition keep
their order. Between partitions the order is free. The drain arbiter is
round-robin over the partitions that have complete rows, starting after the
partition granted last. A row counts as drained, and its bank space is
freed, once the top has read it, even while it waits in the top for
``trace_ready``. ``trace_valid``, ``trace_data`` and
``trace_source`` hold while ``trace_valid`` is 1 and ``trace_ready`` is 0.
When every partition has complete rows and ``trace_ready`` stays 1, the
stream carries one beat in every cycle.

Readback bus
~~~~~~~~~~~~

``rb_out`` and ``rb_out_valid`` repeat ``rb_in`` and ``rb_in_valid`` two
cycles later, in every cycle. The stages have no reset. The chip holds
``rb_in_valid`` at 0 for at least 8 core cycles while ``core_rst_n`` is low
at power-up, which flushes the valid bits. At the top the upper bus passes
four partitions, so ``rb0_out`` repeats ``rb0_in`` eight cycles later, and
likewise ``rb1_out``.

Configuration
-------------

Packets
~~~~~~~

A configuration packet is a header word followed by data words. The word
with ``cfg_last`` at 1 ends the packet.

=========== ===================================================================
Bits        Header word
=========== ===================================================================
[31:28]     Target: 0 to 7 a partition, 8 all partitions, 9 the top, 15 no-op.
            The router forwards no packet with target 10 to 14
[27:16]     Reserved, ignored
[15:0]      Register address of the first data word
=========== ===================================================================

Data word ``k`` is written to address ``first + k``. Addresses do not wrap;
a data word whose address would pass ``0xFFFF`` is ignored. A write to an
address that is not in the register map is ignored. A no-op packet writes nothing.
A one-word no-op packet (``0xF0000000`` with ``cfg_last`` at 1) is the
usual first packet after a reset.

After a core reset the top's router discards words up to and including the
first word with ``cfg_last`` at 1, because it cannot tell whether a packet
was cut by the reset. Send a one-word no-op packet first after every reset,
so that no real packet is lost. The router forwards whole packets, so a
partition never sees a cut packet, and its decoder takes the first word
after its reset as a header. A partition reads the target field only for
the no-op value.

``cfg_ready`` is 0 while the logic behind it is in reset, and 1 otherwise.
Configuration words are accepted at one per cycle.

Two packets that write one register take effect in packet order. A matcher
or counter limit that is written while traffic flows takes the new value
for evaluations that start at least three cycles after the write's last
word is accepted at the pin of the partition. Evaluations within those
three cycles may use the old or the new value.

Partition registers
~~~~~~~~~~~~~~~~~~~

All registers are 32 bits and reset to 0.

================== ========================== ===========================================
Address            Register                   Fields
================== ========================== ===========================================
``0x000``          ``CTRL``                   [0] ENABLE, [1] capture link commands,
                                              [2] capture header packets, [3] capture
                                              payloads, [4] capture events
``0x010`` + c      ``LIMIT[c]``, c = 0 to 3   Counter limit
``0x020`` + 2s + r ``RULE[s][r]``             [15:0] FLAGS, [16] MODE, [19:17] next state,
                   s = 0 to 7, r = 0 to 1     [20] FIRE, [22:21] action of counter 0,
                                              [24:23] counter 1, [26:25] counter 2,
                                              [28:27] counter 3
``0x030``          ``SEQ_CTRL``               [0] sequencer enable
``0x100`` + 16m    ``VALUE[m][0..3]``         Window bytes 4k to 4k+3 in word k
``0x104`` + 16m    ``MASK[m][0..3]``          Mask for the same bytes
``0x108`` + 16m    ``MATCH_CTRL[m]``          [0] ANCHOR, [1] link commands, [2] header
                                              packets, [3] payloads
================== ========================== ===========================================

A counter action is 0 for none, 1 for increment, 2 for clear, 3 for none.
Matcher addresses at and above ``MATCHERS`` are not mapped.

A write to ``SEQ_CTRL`` puts the sequencer in state 0 and clears the four
counters, ahead of any step in the same cycle. While ``SEQ_CTRL[0]`` is 0
the sequencer takes no step.

Top registers
~~~~~~~~~~~~~

================== ========================== ===========================================
Address            Register                   Fields
================== ========================== ===========================================
``0x000``          ``XTRIG_MASK``             [7:0] partitions that drive the global
                                              trigger, reset ``0xFF``
================== ========================== ===========================================

Resets
------

Both resets are active low, asserted asynchronously and released through
a synchronizer in their own domain. Each reset is also synchronized into
the other domain of the receive FIFO.

=============== ========================================================================
Reset           What it does alone
=============== ========================================================================
``rx_rst_n``    Clears the receive FIFO on both sides, returns both lanes to HUNT and
                stops the merge. What the FIFO, the lanes and the merge hold is
                discarded, at full rate at most what reached the pins in the last
                150 ns. Beats on the lanes are ignored until it ends. Configuration,
                trigger state and capture are kept, and a packet in flight ends
                truncated at the last dword delivered. Event records 1 and 2 follow
                for locked lanes.
``core_rst_n``  Clears every core control register (valid and ready flags, states,
                counters, configuration and pointers) and the receive FIFO on both sides.
                The readback stages and the data registers behind a valid flag are not
                cleared. Trace in the banks is lost, and rows not yet drained are not
                reported again.
=============== ========================================================================

Each reset must stay low for at least 32 ns, which is 8 cycles of
``rx_clk`` and 29 cycles of ``core_clk``. That covers the synchronizers of
both domains and the FIFO's pointer synchronizers.

No port accepts a transfer while the logic behind it is in reset.
``cfg_ready`` and ``trace_valid`` are forced to 0 by the asserted reset
itself, and ``drain_valid``, ``drain_row_done`` and ``trig_out`` are 0 from
the first ``core_clk`` edge after ``core_rst_n`` falls. A data output
(``trace_data``, ``trace_source``, ``drain_data``, ``rb_out``) is undefined
while its valid is 0, and it can hold unknown values after a reset until
its first transfer. A beat on the receive lanes is taken only when neither
reset of its partition is asserted or being released. A ``drain_req`` that
arrives during a core reset is ignored.

In the first cycle after ``core_rst_n`` is released at the pin, the
partition may still be in reset for the length of its synchronizer. A
transfer offered in that cycle waits, with ``cfg_ready`` at 0, until the
synchronizer releases.
