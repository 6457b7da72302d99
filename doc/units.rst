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
