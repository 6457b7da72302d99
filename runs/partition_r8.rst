Partition with the rebuilt tree and the new RTL (R8, R8b)
=========================================================

R8 is the first partition built from the RTL of the skid-buffer output
stage, the COM rule of Gen 2 and the 16-entry trigger queue (commit
5133622), with the flow of commit 0ed2f80. It answers the partition
classes of the closure issue at the clock tree rather than after routing.

- Leaves of at most 12 sinks within 20 um, in place of R6's 16 within
  35 um.
- Each SRAM clock pin on a BUFx12 leaf of its own, driven from the parent
  of the nearest register leaf.
- Clock nets routed on M4 to M6.
- Repair margins of 20 ps (setup), 15 ps (hold) and 25% (slew).
- The readback inputs' minimum delay of -20 ps, derived in the plan.
- Scan chains ordered by clock leaf after the tree, with DLLx1 lock-up
  latches where a hop's hold is under 10 ps.

R8b is R8 with the routed ECO aimed at 12 ps of setup and hold slack
(commit d7d451b), which is the flow at the head of main.

Results
-------

The figures below were read from R8's and R8b's logs and reports during
the session that made them. Those databases and logs were lost in a reset
of the build machine before this record was written, so no report lines
are quoted. R9 reruns the same flow at the same thread count.

=================================== ============ ============
Figure                              R6           R8 / R8b
=================================== ============ ============
Cells after synthesis               54,990       58,508
Hold buffers at the tree            6,961        4,435
Hold buffers at global route        \-           355
Lock-up latches                     0            105
Detailed-route DRC                  0            0
ECO estimate, setup at SS (ps)      \-           -5.7 to +2.6 (R8), +18.6 (R8b)
ECO estimate, hold at FF (ps)       \-           +8.9 (R8), +12.3 (R8b)
Clock-pin slew at TT (sign-off)     114.65 ps    72.8 ps
Pins over 60 ps                     38           10
Port skew (sign-off)                64.0 ps      passed
Signal slew (sign-off)              1 pin over   passed
=================================== ============ ============

R8's ECO swapped threshold voltages only. R8b's ECO made 4 cells faster
and 5 slower. The scan flush passed on all 12 chains of R8b, and its
planted fault failed as it must (chains 2, 5 and 9). The partition layout
check passed, with 59.6 ps of skew at the fast corner.

Sign-off
--------

A sign-off run on R8 was stopped at the ``rtl`` check to free the machine.
Up to then slack (48 of 48 items), port skew, electrical, DRC, LVS, IR,
gate-level simulation, equivalence, bench, mutants and coverage passed,
and clocks failed on clock-pin slew alone.

- 72.8 ps at typical on 10 pins, the worst on ``u_sequencer.rule[11][13]``,
  whose leaf ``clknet_leaf_26`` has 12 sinks spread over 36.8 um although
  the builder was given a diameter of 20 um.
- ``clknet_leaf_468`` reached 70.0 ps.
- The nets above the leaves reach 128 ps at the leaf buffers' inputs.

A whole sign-off run on R8b passed every group up to mutants. The run was
cut off with the machine before clocks, rtl, goals and the record had
finished, so R8b has no verdict.

What is left
------------

Clock-pin slew is the partition's one known miss after three attempts
(R6, R7, R8), listed in ``signoff/pending``. R9b tries a fourth fix, which
splits after the tree every register leaf whose sinks span more than 24 um
of half-perimeter.
