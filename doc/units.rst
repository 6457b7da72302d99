Partition units
===============

The partition is a pipeline from the receive FIFO to the trace banks. This
page gives the signals between its units. What the ports and registers do
is in the interface specification.

======================================================== ========================================================== =================
Unit                                                     Function                                                   Source
======================================================== ========================================================== =================
``rx_fifo``                                              82-bit entries, 8 deep, Gray pointers                      ``rtl/partition``
``lane_aligner``                                         Alignment, decode, lock, one per lane                      ``rtl/partition``
``descrambler``                                          Descrambling, SKP removal, one per lane ``rtl/partition``
``lane_merge``                                           Deskew and merge into dwords                               ``rtl/partition``
``delineator``                                           Framing and CRC checks                                     ``rtl/partition``
``header_window``                                        16-byte window                                             ``rtl/partition``
``matcher``                                              Value and mask compare, one each                           ``rtl/partition``
``event_counter``                                        32-bit counter and compare, four                           ``rtl/partition``
``sequencer``                                            Eight-state sequencer                                      ``rtl/partition``
``cfg_decoder``                                          Configuration packets to register writes ``rtl/partition``
``capture_filter`` Class filter                          ``rtl/partition``
``capture_packer`` Records, timestamps, overflow, filler ``rtl/partition``
``trace_banks``                                          Four SRAM banks and their control                          ``rtl/partition``
``drain_port``                                           Row reads for the drain                                    ``rtl/partition``
``readback_stage`` Two stages of the readback bus        ``rtl/partition``
======================================================== ========================================================== =================

Wrappers in ``rtl/common``: ``sync_bit`` (two-flop synchronizer),
``reset_sync`` (reset synchronizer, asserted asynchronously),
``clock_gate`` (``ICGx1_ASAP7_75t_R`` with SE on ``scan_en``) and
``sram_256x64`` (``fakeram_256x64``).

Lane items
----------

Each lane's ``lane_aligner`` drives its ``descrambler`` (ports ``out_*`` to
``in_*``), and each ``descrambler`` drives its lane of ``lane_merge``
(ports ``out_*`` to ``laneN_*``). One item at most is valid in a cycle.

================= ====== =========== ===========================================
Signal            Width  From        Meaning
================= ====== =========== ===========================================
``valid``         1      both        A dword this cycle
``skip``          1      descrambler A removed SKP dword, of which only the tag is passed
``marker``        1      descrambler The dword is a lane marker (with ``valid``)
``lock``          1      both        The lane entered LOCKED at the rate in ``rate``
``loss``          1      both        The lane left LOCKED
``data``          32     both        The dword, byte 0 first in time
``k``             4      both        K flag of each symbol
``err``           1      both        The dword holds a symbol error
``first``         1      aligner     The dword is the first of its Gen 2 block
``rate``          1      both        0 for Gen 1, 1 for Gen 2
``tag``           11     both        Bit time of the dword's last bit, modulo 2048
================= ====== =========== ===========================================

Bit times count the bits of each lane from the receive reset, 40 for every
beat that the aligners take. Both aligners take every beat, so equal tags
on the two lanes mean equal arrival times. Only differences of tags are
meaningful, and ``lane_merge`` compares them only within 1,024 bit times.

Symbol stream
-------------

``lane_merge`` drives the delineator.

================= ====== ==============================================
Signal            Width  Meaning
================= ====== ==============================================
``sym_valid``     1      A dword this cycle
``sym_data``      32     Four symbols, byte 0 first in time
``sym_k``         4      K flag of each symbol
``sym_err``       1      The dword holds a symbol error
``lane_locked``   2      Each lane is in LOCKED
================= ====== ==============================================

``lane_locked`` is driven in every cycle, also while the merge waits.

Framed stream
-------------

The delineator drives the header window and the capture filter.

================= ====== ==============================================
Signal            Width  Meaning
================= ====== ==============================================
``dl_start``      1      The ordered set of a packet was taken in
``dl_class``      2      With ``dl_start`` and ``dl_valid``: 1 link command,
                         2 header packet, 3 payload
``dl_valid``      1      A content dword this cycle
``dl_data``       32     Content dword
``dl_bytes``      3      Valid bytes of the dword, 1 to 4 (payload only)
``dl_first``      1      The first content dword of its packet
``dl_end``        1      The packet ended this cycle
``dl_flags``      3      With ``dl_end``: [0] symbol error, [1] CRC error,
                         [2] truncated
``dl_event``      1      An error event this cycle
``dl_event_code`` 3      Event code
================= ====== ==============================================

``dl_end`` comes in the cycle of the last content dword or later, and
always before or with the next ``dl_start``. In a cycle with both, the
end belongs to the earlier packet.

Trigger signals
---------------

============== ====== ========================================================
Signal         Width  Meaning
============== ====== ========================================================
``fire``       1      The sequencer's fire register, one cycle per fire
``trig_in_q``  1      The ``trig_in`` pin register
``ts_q``       64     The ``ts`` pin register
============== ====== ========================================================

Register writes
---------------

``cfg_decoder`` drives one registered write bus to every unit that holds
registers. Each unit decodes its own addresses.

============== ====== ========================================================
Signal         Width  Meaning
============== ====== ========================================================
``reg_write``  1      A register write this cycle
``reg_addr``   16     Register address
``reg_data``   32     Data
============== ====== ========================================================

Resets
------

``core_rst_n`` and ``rx_rst_n`` each pass one ``reset_sync`` in their own
domain. ``rx_fifo`` also takes each into the other domain. It gives the
core side a reset for the receive path (``rx_fifo`` read side, aligners,
descramblers and merge), which is the OR of the core reset and the
receive reset as seen in the core domain.

Trace output stage
------------------

The top's drain arbiter (``rtl/top/drain_arbiter.sv``) ends in a beat
buffer and a two-entry skid buffer in front of the trace pins. While
``trace_ready`` stays 1, the skid register stays empty and every beat
passes from the last drain node, or from the head of the buffer, into the
output register, one beat per cycle. A beat reaches the trace pins one cycle
after it leaves the last node.

When ``trace_ready`` is 0 while ``trace_valid`` is 1, the output register
holds its beat, and a beat that the stage takes in that cycle is kept in the
skid register. ``skid_valid_q`` then stops the buffer. When ``trace_ready``
returns to 1, the output register loads the skid register and, in the next
cycle, the head of the buffer, so the stream goes on at one beat per cycle.

========================= ====== ======================== ==========================================
Register                  Width  Clock                    Loaded when
========================= ====== ======================== ==========================================
``g_entry[i].entry_q``    259    ``u_entry_gate``         A beat arrives and slot ``i`` is next
``skid_q``                259    ``u_skid_gate``          The stage takes a beat (``take``)
``out_q``                 259    ``clk``, load on D side  ``out_free`` and a beat is waiting
``out_valid_q``           1      ``clk``                  Every cycle
``skid_valid_q``          1      ``clk``                  Every cycle
========================= ====== ======================== ==========================================

``trace_ready`` reaches only the D inputs of ``out_q``, ``out_valid_q`` and
``skid_valid_q`` (the load select of ``out_q`` included). No clock gate's
enable depends on it, because the port's 560 ps input delay leaves too little
of the cycle for an ICG enable. The buffer pointers, the pop and the credit
return see only ``skid_valid_q``. Note that ``skid_q`` is written with every
beat the stage takes, also one that goes straight on to the output register,
which keeps its gate's enable clear of ``trace_ready``.

The credits count only the buffer. A grant in cycle ``g`` puts its row into
the last node's register in cycle ``g+13``, and the stage can take it in that
cycle. ``credit_return_q`` is set in ``g+14`` and the credit can be granted
again in ``g+15``, so 15 credits keep one beat per cycle. The buffer has 15
entries and holds every credit while the output stage is full, and the two
registers of the output stage bring the beats held in the top to 17.
