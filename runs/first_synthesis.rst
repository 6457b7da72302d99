First synthesis and the matcher count
=====================================

The partition was synthesized at full size with the flow's settings
(``CORNER = WC``, LVT, RVT and SLVT cells, no adder map, ``-noabc``),
first at the planned eight matchers (R1) and then at six (R2), the lowest
value that the specification accepts.

=========== ========= ========== ============================
MATCHERS    Cells     Area (um2) Log
=========== ========= ========== ============================
8           56,523    10,422     ``reports/synth_stat.txt``
6           55,081    10,136     ``reports/synth_stat.txt``
=========== ========= ========== ============================

Both counts are about twice the 26,000-cell estimate of the plan, and
under the specification's synthesis ceiling of 1.5 times 52,000 cells.
The two runs differ by 1,442 cells, about 720 cells for each matcher, so
the matcher count cannot bring the partition near the estimate. The
largest units are the capture packer (about 12,700 cells), the receive
path (about 14,800 cells, most of it the FIFO and deskew storage, since
ASAP7 has no flop with an enable) and the sequencer with its counters
(about 5,700 cells). These unit figures come from separate Yosys runs of
each unit and are approximate.

``MATCHERS`` is set to 6, the value nearest the estimate, in
``cfe_partition``. No logic was removed or added to reach a size. The
outline was derived again from R1, which the plan gives as the next step
after the first synthesis.

Not run: a synthesis at 12 matchers, which would only move further from
the estimate.
