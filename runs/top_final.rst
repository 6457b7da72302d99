Routed top with the views of R6 (T3)
====================================

T3 took the top from synthesis to GDS against the views of R6: the
port-buffer strips and plain channels of T2, M7 straps of 0.544 um every
1.632 um, and the clock structure of ``flow/top/cts.tcl`` and
``flow/top/post_cts.tcl`` (the tree builder for the top's registers and
clock gates, a hand-placed trunk and H-tree from the east-edge port to the
eight partitions' clock pins, gates balanced against the free registers,
and the register tree balanced against the partitions' insertion delay).
It was then judged by a complete ``signoff run signoff/cfe_top.toml
--record``.

Flow
----

Synthesis to GDS took 2 h 24 min at eight threads; detailed routing alone
took 78 min. Hold repair after the tree inserted 20,620 buffers
(``RSZ-0032``) and stopped with ``RSZ-0064`` (unable to repair all hold
checks within margin); after global routing 1,379 endpoints still missed
hold, and 54 more buffers were inserted. Global routing ended with no
overflow, at a worst setup slack of -12.7 ps. Detailed routing ended with
0 violations.

Sign-off
--------

================================== =============================
Figure (sign-off, run T3)          Value
================================== =============================
Setup WNS, SS                      -27.8 ps (1 endpoint)
Hold WNS, SS / FF                  -8.9 ps (2) / -7.1 ps (47)
Placed cells of the top            48,962
Static drop, VDD / VSS             1.6041% / 1.3356%, against 1.6%
Power on the drain-busy window     366.0 mW (346.3 mW in the eight
                                   partitions' views, estimates)
Clock latency, skew (SS)           800 ps, 126 ps
Port-register skew (SS)            38.1 ps, against 55.55 ps
Clock-pin slew at TT, worst        200.45 ps (149 of 7,748 pins)
Signal slew over 0.32 ns at SS     27 pins (0.3267 ns)
DRC, LVS                           0, pass
================================== =============================

The verdict was ``SIGNOFF FAIL``. The failing items:

.. code-block:: text

   FAIL  equiv    macros: 96 of 3664 macro inputs differ from the synthesised netlist: u_partition_7/scan_in[0] ...
   FAIL  rtl      macros: 96 of 3664 macro inputs differ from the RTL: u_partition_7/scan_in[0] ...
   FAIL  crossings unlisted/func: 18 crossings with no [[crossing]] entry: core_rst_n (asynchronous) to u_core_reset.rst_n_out ...
   FAIL  ir       drop/VDD: 1.6041 % (at most 1.6), 11.2 mV at output1545 (922.185, 194.67)
   FAIL  slack    setup/func/SS: -0.027842 ns, trace_ready to u_drain_arbiter.u_out_gate.u_icg/ENA
                  hold/func/SS: -0.00892 ns, u_cfg_router.centre_word_q[6]$_DFF_P_/QN to u_cfg_router.centre_skid_q[5]$_DFF_P_/SI
                  hold/func/FF: -0.007138 ns, 47 of 19077 endpoints miss
   FAIL  clocks   slew/func/TT: 200.45 ps (at most 60), u_drain_arbiter.g_column[0].u_node.chain_out_data[242]$_SDFF_PN0_/CLK; 149 of 7748 pins over
   FAIL  electrical slew/func/SS: 27 pins over; worst u_timestamp_counter.g_copy[4].copy_q[54]$_DFF_P_/D 0.3267 ns
   FAIL  sdc      input_delay/func: scan_in[0] ... no [[timing.port]] gives input_ns
   FAIL  levels   cfe_partition: build/signoff/cfe_partition/report.json says FAIL

Diagnosis
---------

- equiv and rtl: the RTL tied the partitions' ``scan_in`` pins to 0, and
  ``flow/top/scan.tcl`` joined them to the top's ports after placement.
  Wiring them in the RTL was tried after RTL freeze and taken back, since
  CI's early run of the top then failed the driven ports.
- crossings: the top's resets had no entries. With entries added, a
  sign-off run of ``crossings`` alone on T3 passed.
- Clock-pin slew: the tree builder left leaves of up to 17 registers
  spread over 245 um of the spine and channels (98 leaves with more than 60
  um of spread or more than 30 sinks). ``flow/common/split_leaves.tcl`` now
  cuts such leaves after the tree.
- Signal slew: the worst pins are 78 loads of one ``BUFx10`` (``net9938``),
  repaired at global route with a slew margin of 20%, and 28% slower on the
  routed wires.
- Setup: ``trace_ready`` reaches the output clock gate's enable through an
  ``OA21x2`` that drives 39 fF of wire, at 0.23 ns of slew. Global routing
  read -12.7 ps on the same path.
- IR: the worst drop is in the east port strip. The bump array of the
  plan has its last column at x = 875 um, 50 um from the die's east edge,
  and no bump lies over the strip.
- sdc: the plan gives the scan ports budgets in shift only. The top's
  configuration now states their functional budget, [0, 0] ns. A sign-off
  run of ``sdc`` alone on T3 still failed the scan ports, "[0, 0] ns against
  the mean clock arrival at SS (max above 0)": the SDC counts its delays
  from a reference register (``u_drain_arbiter.g_entry[11].entry_q[212]``,
  clocked at 852 ps at SS in the setup report) and the mean is 800 ps. The
  other 26 items passed. CI's early run on the top then failed on the same
  entry ("[0, 0] ns as written at SS (max above 0)"), where it had passed
  without it, so the entry was taken out again and the item stays open.

The project's scripts on T3
---------------------------

- Flat timing (``make flat-timing``: both netlists, each instance's SPEF,
  both corners, both modes; 19 min at two sessions of three threads) said
  FAIL in every session:

  .. code-block:: text

     flat_timing: FAIL func/slow setup -8.5 ps (TNS -8.5 ps, 1 violating), hold -27.7 ps (TNS -112.6 ps, 12 violating), crossing setup -8.5 ps, crossing hold 18.0 ps
     flat_timing: FAIL func/fast setup 209.5 ps (TNS 0.0 ps, 0 violating), hold -20.9 ps (TNS -3875.8 ps, 532 violating), crossing setup 313.3 ps, crossing hold -20.9 ps
     flat_timing: FAIL shift/slow setup 1089.5 ps (TNS 0.0 ps, 0 violating), hold -30.2 ps (TNS -139.3 ps, 13 violating), crossing setup 4348.0 ps, crossing hold 18.0 ps
     flat_timing: FAIL shift/fast setup 1408.3 ps (TNS 0.0 ps, 0 violating), hold -19.8 ps (TNS -3353.1 ps, 504 violating), crossing setup 4932.3 ps, crossing hold -19.8 ps

  Every path in the ten worst of each list starts or ends at a top port:
  ``rb0_in`` and ``rb1_in`` into the partitions' readback registers (hold,
  fast), ``cfg_data`` into the configuration router and ``scan_in[101]``
  into a drain entry (hold, slow), and ``rb_out[89]`` of ``u_partition_0``
  to ``scan_out[10]`` (setup, slow: -8.5 ps here, +63.4 ps in the top's
  sign-off run). In the flat view the port budgets count from a partition
  register (``u_partition_4/...s1_coarse[41]``, clocked at 770 ps at SS),
  while the top's sign-off run counts them from the mean of the top's port
  registers (800 ps). The worst path through the partitions' pins that
  starts and ends at registers reads hold +18.0 ps at the slow corner
  (``u_partition_2`` drain data into the column node). Which reference is
  right for the chip's ports was not settled in this run. The script now
  also reports paths between registers only: run again at func/fast, it
  gave register-to-register setup +545.3 ps and hold -1.2 ps, from
  ``u_cfg_router.g_stage[5].word_q[27]`` into ``u_partition_5``'s
  configuration decoder, a miss that the top's sign-off run on the
  partition's views does not show.
- Flat timing's bad cases (``make flat-timing-bad``): a missing SPEF and a
  path slowed by 5 ns both failed, as they must.
- Per-instance drop (``make ir-per-instance``): the worst instance is
  ``u_partition_1`` on VDD, 1.210% at the top plus the partition's own
  0.425%, 2.044% at 1.25 times peak power, against 3.0%: pass. The odd
  partitions (1, 3, 5, 7) see 0.97 to 1.21% at the top, the even ones 0.24
  to 0.32%. The top's drop file gives one voltage per partition supply pin,
  so this is the drop at that one point, not the worst of the pin's
  shapes. The check failed on a copy with one pin 40 mV low and on a copy
  without a partition (``make ir-per-instance-bad``), as it must.
- Layout checks (``make check-partition-layout check-top-layout
  check-layout-bad``) passed on R6 and T3. R6: utilization 51.11%, SLVT
  3.79%, 985 pins on their edges, insertion 244.9 to 345.3 ps and skew 100.4
  ps at SS (limits 350 and 111 ps). T3: SLVT 2.22% at the top and 3.64% over
  all 532,714 cells, six channels of 10.80 um with no cells, 2,212 ports on
  their edges, insertion 739.5 to 865.6 ps and skew 126.1 ps at SS (limits
  900 and 150 ps). The bad case failed on both damaged levels and on a
  missing database, as it must.
- Scan flush (``make scan-flush``) passed the partition's 12 chains and the
  top's 106 chains on the final netlists (122 s for the top).
- ``make bump-sources-check``: the committed bump sources match T3's grid.
- A sign-off run of ``gatesim`` alone on R6, after the bench's clock fix,
  passed all 18 gate-level items; its pending row is gone.
