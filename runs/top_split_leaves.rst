Top with split clock leaves and wired scan chains (T4 to T6)
============================================================

These runs took the top again from synthesis, against R6's views, with
the changes that T3's sign-off called for:

- the top's RTL wires each partition's scan chains to its own top ports,
  for T3's ``equiv`` and ``rtl`` items (96 partition ``scan_in`` pins tied);
- ``flow/common/split_leaves.tcl`` cuts every register leaf of the tree
  whose sinks span more than 35 um (half-perimeter), for T3's clock-pin
  slew of 200.45 ps; it split 206 leaves with 257 buffers;
- a slew margin of 35% in place of 20%, for T3's 27 slew misses on the
  routed wires;
- setup and hold margins of 25 and 22 ps in place of 10 and 15 ps (T4).

T4, T4b and T5 share T4's synthesis and placement and differ after it.

Hold repair after the tree
--------------------------

======== ================================ ===================================
Run      Repair after the tree            Hold after the tree (slow / fast)
======== ================================ ===================================
T3       setup and hold in one call       -53.6 ps / -76.1 ps, TNS -0.2 / -1.4 ns
T4       same, margins 25 and 22 ps       -85.5 ps / -90.1 ps, TNS -7.9 / -22.1 ns
T4b      same, margins 10 and 20 ps       -85.5 ps / -90.1 ps, TNS -8.0 / -22.2 ns
T5       setup, then hold with setup      -85.5 ps / -90.1 ps, TNS -7.9 / -22.1 ns
         violations allowed, then setup
T6       as T5, with hold repeated while  +14.7 ps / -11.1 ps, TNS 0 / -0.011 ns
         it gains a tenth
======== ================================ ===================================

In T4, T4b and T5 the hold repair stopped with ``RSZ-0064`` after 10,607
iterations, one for each failing endpoint, with its worst endpoint
(``u_drain_arbiter.g_column[3].u_node.chain_out_data[216]`` SI, -91.7 ps)
unchanged from the 40th iteration on. T3's repair had improved its worst
endpoint and ran 14,740 iterations. Allowing setup violations (T5) changed
nothing, to the picosecond. In T6 a second call took the negative hold slack
from -23,061.7 ps to 0 at the slow corner.

T4 reached global routing with 6,502 endpoints failing hold and repaired
them at about one endpoint a second; after 3,190 iterations its negative
slack had fallen only from -23 ns to -7.1 ns, and it was stopped. T4b and T5
were stopped in global routing once T6 was started.

T6 in global routing
--------------------

The two hold passes after the tree inserted 12,709 and 15,673 buffers,
28,382 in all against T3's 20,620. Global routing then ran 108 extra
iterations in four rounds, dropping the non-default rule of three clock nets
on the way (``GRT-0273``), without removing the overflow, and was stopped
after 2 h 10 min. Its congestion report after 25 iterations holds 3,476
overflowing tiles, 3,424 of them in the spine between x = 800 and 850 um and
y = 100 and 200 um, where the drain arbiter's output stage and its hold
buffers stand; the worst tile held 25 wires on 23 horizontal tracks.

What the runs leave open
------------------------

No top of this series reached detailed routing, so T3 stays the top of
record. The next top run needs hold repair that takes fewer cells in the
spine: T3 already spent 20,620 buffers there, mostly on scan hops, and the
kit's hold-delay cells (``HB1xp67`` to ``HB4xp67``) are barred by the
pattern ``*xp*_ASAP7*`` that ``flow/flow.mk`` passes in ``DONT_USE_CELLS``. The split leaves and the wired scan
chains have not been judged by sign-off.

The wired scan chains were taken back out of the RTL after these runs: with
the partitions' scan ports driven, CI's early sign-off run of the top failed
them for want of a functional budget, and a stated budget of [0, 0] ns
failed too.
