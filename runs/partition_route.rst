First routed partition and its sign-off run
===========================================

Run R5 took the partition from global placement to a routed, filled
database and GDS with the flow of commit "Take the partition through clock
tree, routing, ECO and GDS" (``make partition-final``, 8 threads), and then
ran ``signoff run --only timing,layout,logic`` and ``--only drc,lvs`` on it.

================== ======== ========== ====== ============== ======= ======= ========= ============
Stage              Cells    Cell area  Util.  SS setup WNS   SS hold FF hold Overflow  Wall time
                            (um2)             / TNS (ps)     (ps)    (ps)    / DRC
================== ======== ========== ====== ============== ======= ======= ========= ============
Placement          51,186   7,938      47.4%  +99.8 / 0      -9.2    \-      \-        2 min
Clock tree         59,847   8,737      50.9%  +67.5 / 0      +16.6   +15.0   \-        3 min
Global route       60,306   8,774      51.1%  +11.8 / 0      +31.2   +14.6   0 / \-    10 min
Detailed route     60,306   8,774      51.1%  -10.3 / -116.9 +30.4   +4.4    \- / 0    40 min
ECO (Vt swap)      60,306   8,774      51.08% +3.4 / 0       +30.4   +4.4    \- / 0    2 min
================== ======== ========== ====== ============== ======= ======= ========= ============

The clock tree hung the four SRAM clock pins on register leaves after it
was built, and repair added 6,787 hold buffers, most of them on scan paths.
Global routing had no overflow on any layer (M2 was the busiest at 33.6%).
After extraction, setup missed by 10.3 ps, and the ECO stage swapped five
cells to a faster threshold voltage without touching a wire.

Sign-off read the layout as follows:

.. code-block:: text

   FAIL  clocks       clock-pin slew at typical 61.865 ps (at most 60), u_header_window.window[14]/CLK
   FAIL  electrical   slew/func/SS: 26 pins over; worst 0.336 ns (at most 0.32)
                      port_buffers: 9 ports meet logic with no buffer: scan_out[0] ...
   PASS  slack        setup +3.4 ps (SS), hold +4.4 ps (FF)
   PASS  routing, placement, grid, macros, power, ir, crossings, structure, equiv
   PASS  drc (0 violations), lvs

================================ ============
Figure                           Value
================================ ============
Die                              220.32 x 110.16 um
Utilization (cells, taps, SRAM)  51.08%
Clock latency (SS), skew         263 ps, 93 ps
Port skew                        31.8 ps
Power (typical, drain window)    44.0 mW, of which 18.4 mW in the SRAMs (estimate)
Static IR drop                   0.59% (partition share 0.8%)
Wire length                      336,941 um
================================ ============

The power and the drop rest on the SRAMs' typical-only view and the
specification's 2 mW per SRAM, so both are estimates. Hold at the fast
corner has 4.4 ps to spare, and flat timing is expected to read 4 to 6 ps
worse than the partition alone, so the top may show hold misses there.

Since this run, the flow buffers the output ports after the clock tree and
sets slew and capacitance margins of 20% and 10%. An ECO round that repairs
slew on the extracted wires and reroutes was started once and stopped when
free memory fell to 1 GB, so no run has used these changes yet. The
function checks (bench, mutants, gatesim) were run separately on the RTL,
and gatesim, levels and the decks' rebuilt views were not run on this
layout.
