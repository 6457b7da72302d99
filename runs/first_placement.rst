First placement of the partition and the top
============================================

The partition (R3) was placed at ``MATCHERS = 8`` on the outline derived
from R1: die 220.32 x 110.16 um, core 216.00 x 105.84 um with 2.16 um
margins, so the die is exactly twice as wide as high. The core area follows
from (1.1 x 8,251 + 95 + 2,809) / 0.52, about 22,860 um2, which projects
52.4% utilization after repair and the clock tree.

The placed partition reads as follows (``logs/report_place.log``):

.. code-block:: text

   report_place: die 220.320 x 110.160 um, core 216.000 x 105.840 um
   report_place: 52686 cells, 8250.8 um2 cells, 94.5 um2 taps, 2809.0 um2 macros
   report_place: utilization 48.8%
   report_place: SL 2047 cells (3.9%)
   worst slack max 99.56
   worst slack min -7.78

The worst setup path runs in the capture packer, from the write pointer
of its event queue (``u_capture_packer.single_write_ptr[1]``) to the
front entry's first-time register (``front_own_first[38]``), 18 cells
deep, with 99.6 ps to spare. The reset synchronizer of the receive FIFO
drives the recovery checks of the pointer synchronizers with 504 ps to
spare.

The top (R4) was placed with the placed partition's abstract and met
timing with 124.1 ps to spare, its worst path from ``trace_ready`` into
the drain arbiter's fill register. Its die is 922.32 x 272.16 um with
10.8 um channels and a 43.2 um spine.

The placer's congestion estimate marked 4.04% of the partition's tiles as
overflowed, so routing is the risk to watch next. Nothing was routed in
these runs, and hold was read with ideal clocks.
