Runs
====

Each row is one run of the flow or of sign-off that decided something.
Timing is at the slow corner (SS, 0.63 V, 100 C) with 5% derates and the
specification's uncertainty. Before the clock tree, clocks are ideal and
hold is only indicative. A dash means that the run did not reach the stage
that gives the figure. Records of the runs are the ``.rst`` files beside
this one.

==== ====================== ============ ================ ========= ======== ========= ======== ===== ================
Run  Level and change       Stage        Cells            WNS (ps)  TNS (ps) Hold (ps) Overflow DRC   Area (um2)
==== ====================== ============ ================ ========= ======== ========= ======== ===== ================
R1   Partition, MATCHERS 8  Synthesis    56,523           \-        \-       \-        \-       \-    10,422
R2   Partition, MATCHERS 6  Synthesis    55,081           \-        \-       \-        \-       \-    10,136
R3   Partition, MATCHERS 8  Detailed     52,686           +99.6     0        -7.8      \-       \-    8,251 cells,
                            placement                                                                 2,809 SRAM
R4   Top, placed partition  Detailed     23,031 own       +124.1    0        +41.6     \-       \-    3,674 own
     abstract               placement
R5   Partition, MATCHERS 6  Routed, GDS  60,306           +3.4      0        +4.4 (FF) 0        0     8,774 cells,
                                                                                                      2,809 SRAM
R6   Partition, wide M6     Routed, GDS  60,469           +2.4      0        +11.2 FF  0        0     8,781 cells,
     pins, tight clusters                                                                             2,809 SRAM
R7   R6, clock ECO on       Routed, GDS  61,072           -21.7     -97.2    -2.7 FF   \-       0     8,831 cells,
     extracted wires                                                                                  2,809 SRAM
T2   Top, port strips,      Global route about 47,400 own -41.3     \-       +15.0     0        \-    \-
     R5 views
T3   Top, R6 views          Routed, GDS  48,962 own       -27.8     -27.8    -8.9      0        0     6,491 own cells
T4   Top, split leaves,     Global route \-               -34.4     \-       -91.9     0        \-    \-
     scan wired, margins                                                     (stopped)
     25/22 ps
T4b  T4, margins 10/20 ps   Global route \-               \-        \-       -82.7     \-       \-    \-
                                                                             (stopped)
T5   T4, hold repair with   Clock tree   \-               +5.6      0        -90.1 FF  \-       \-    \-
     setup misses allowed
T6   T5, hold repair        Global route \-               +6.0      0        -11.1 FF  not      \-    \-
     repeated                                             (tree)             (tree)    ended
R8   Partition, new RTL,    Routed, GDS  58,508 synth     +2.6 est  \-       +8.9 FF   0        0     \-
     rebuilt tree                                             (ECO)              est
R8b  R8, ECO aimed at 12 ps Routed, GDS  58,508 synth     +18.6 est \-       +12.3 FF  0        0     \-
                                                                                 est
T7   Top, ordered chains,   Global route \-               \-        \-       -47.2 FF  0        \-    \-
     HB cells, R6 views                                                         (tree)
T7b  T7, small clusters,    Clock tree   \-               \-        \-       -53 SS    \-       \-    \-
     no split leaves                                                            (tree)
T8   T7 on R8 views         Detailed     \-               +27.2     \-       -5.0 FF   0        \-    \-
                            route (lost)                  (tree)             (tree)
R9   R8 rebuilt after the   Global route 58,508 synth     \-        \-       \-        0        \-    \-
     machine's reset
R9b  R9 with leaves split   Routed, GDS  61,063 placed    +25.2     0        +12.4 FF  0        0     9,134 cells,
     over 24 um                                                                                       2,809 SRAM
T9a  Top placed on R9b's    Clock tree   \-               +22.4     0        -56.7 FF  \-       \-    \-
     placed abstract                                      (tree)             (tree)
T9   Top on R9b's views     Routed, GDS  39,208 placed    +25.8     0        +1.5 FF   0        0     6,349 cells
R10  R9b placed, dummy      Routed, GDS  61,286 placed    +23.4     0        +12.1 FF  0        0     9,158 cells,
     loads split, signed                                                                              2,809 SRAM
     off (PASS)
T10a T9 placed, hold by     Global route \-               +27.0     0        -24.9 FF  0        \-    \-
     class, dummy loads
     split
T10b T10a, crowded clock    Clock tree   \-               +26.3     0        -42.5 FF  \-       \-    \-
     nets split                                           (tree)             (tree)
T11  Top on R10's views,    Clock tree   \-               +26.3     0        -79.8 FF  \-       \-    \-
     leaves over 70 um                                    (tree)             (tree)
     split
T11a T11, far leaf buffers  Clock tree   \-               +25.5     0        -58.6 FF  \-       \-    \-
     on driver copies                                     (tree)             (tree)
T11b T11a, leaves over      Clock tree   \-               +25.4     0        -59.5 FF  \-       \-    \-
     35 um split                                          (tree)             (tree)
T11c T11a, no buffer        Clock tree   \-               +24.9     0        -33.6 FF  \-       \-    \-
     removal after hold                                   (tree)             (tree)
T11d T11c, leaves over      Global route 33,992           +37.1     0        +10.0 FF  0        \-    5,835 cells
     35 um split
T12  T11d, repeater leaves  Global route 34,849           -2.9      -7.4     +10.1 FF  0        \-    5,910 cells
     split
T13  T12, leaf buffers      Routed, ECO  35,190 at global +24.2     0        -7.0 FF   0        \-    5,987 cells
     centred, CAP_MARGIN                 route                                                        at global route
     30
T14  T13 on views with      Detailed     35,265           -6.8      -22.1    +10.0 FF  0        \-    6,005 cells
     clock slew and         route (lost)
     derated checks
R10r R10 rebuilt from a     Routed, GDS  61,286 placed    +23.4     0        +12.1 FF  0        0     9,158 cells,
     clean checkout on a                                                                              2,809 SRAM
     new machine (PASS)
T15  Top from synthesis at  Routed, ECO  35,148 at global -25.0     -319.6   -3.1 FF   0        0     5,995 cells
     the head, clean                     route                                                        at global route
     checkout
T16  T15's tree, repair on  Global route 35,263           +20.5     0        +5.0 FF   0        \-    6,002 cells
     the global routes
     against the SDC
T17  T16 with fanout at     Global route \-               +15.7     0        -26.9 FF  \-       \-    \-
     most 32 from the tree
     (not kept)
T18  T15 placed, peel_far\_ Global route 36,261           +15.6     0        +9.8 FF   0        \-    \-
     loads keeps other
     loads
T19  T18 with fanout at     Global route 37,481           +12.1     0        +7.7 FF   0        \-    \-
     most 32
T20  T18 with late port     Global route 35,928           +16.5     0        +8.4 FF   0        \-    \-
     registers made faster
T21  T18 with both, signed  Routed, ECO  37,203 at global +15.8     0        +1.4 FF   0        0     6,186 cells
     off (PASS)                          route                                                        at global route
T22  T21 with repeaters     Global route 35,990           +25.2     0        +9.5 FF   0        \-    \-
     hung beside leaves
T23  T22 with the tree's    Routed, ECO  35,165 at global +42.5     0        +0.6 FF   0        0     6,013 cells
     ends trimmed, signed                route
     off (PASS)
T24  T23 with the trim's    Global route 35,041           +25.8     0        +10.0 FF  0        \-    \-
     fine steps at 15 ps
R11a Partition, repaired    Global       62,245 synth     \-        \-       \-        \-       \-    \-
     RTL                    placement
                            (scan stop)
R11  R11a with twelve core  Global route 62,246 synth     +103.5    0        +14.6 FF  0        \-    \-
     scan chains                                          (tree)             (tree)
R11r R11 routed (SIGNOFF    Routed, GDS  62,242 synth     +14.1     0        +4.3 FF   0        0     9,637.8 cells,
     FAIL on rtl alone)                                                                               2,809 SRAM
T25  Top on R11's views     Detailed     \-               +20.0     0        +9.4 FF   0        1     \-
                            route                         (global            (global
                            (stopped)                     route)             route)
R12  Packer mend, die       Routed, GDS  62,402 synth     +15.6     0        +6.1 FF   0        0     9,660.1 cells,
     224.64 x 112.32 um                                   (ECO)              (ECO)                    2,809 SRAM
R12e R12's ECO with slew    Routed, GDS  62,402 synth     \-        \-       \-        0        0     \-
     swaps
R12f R12e with the clock    Routed, GDS  62,402 synth     +15.6     0        -3.3 FF   0        0     9,660.1 cells,
     round (eco_trunk)                                    (ECO)              sign-off                 2,809 SRAM
T26  Top on R12's views,    Routed, GDS  35,474           +30.8     0        -0.1 FF   0        0     \-
     routing capped at 24                                 (ECO)              (ECO)
     iterations
R12g R12f with the ECO's    Routed, GDS  62,398 synth     +15.5     0        +6.1 FF   0        0     9,660.2 cells,
     hold round (SIGNOFF                                  sign-off           sign-off                 2,809 SRAM
     PASS)
T27  Top on R12f's views,   Routed, GDS  35,098 at global +12.9     0        -0.2 FF   0        0     6,150.5 cells
     R12g's layout merged                route            sign-off           sign-off
     (SIGNOFF FAIL, hold)
T28  Top on R12g's views    Routed, GDS  39,094 placed    +12.5     0        +4.2 FF   0        0     6,333.3 cells
     (SIGNOFF FAIL, clock                                 sign-off           sign-off
     pin slew)
T28e T28 with the ECO's     Routed, GDS  39,095 placed    +12.5     0        +4.3 FF   0        0     6,333.5 cells
     clock round (SIGNOFF                                 sign-off           sign-off
     PASS)
==== ====================== ============ ================ ========= ======== ========= ======== ===== ================

Hold buffers inserted by each run's repair, the tree's and global
routing's together, where the run reached them:

==== ============= ====================================
Run  Hold buffers  Note
==== ============= ====================================
R6   6,961         at the tree
R8   4,790         4,435 at the tree, 355 at global route
T3   20,620        mostly scan hops
T6   28,382        overflowed the spine
T7   10,748        446 lock-up latches
T7b  10,983
T8   10,540        at the tree
R9b  4,624         4,433 at the tree, 191 at global route
T9a  10,718        at the tree
T9   10,555        10,554 at the tree, 1 at global route
R10  4,818         4,422 at the tree, 396 at global route
T10a 4,995         4,112 at 10 ps and 883 at 22 ps at the tree, none at global route
T10b 4,741         at the tree, stopped there
T11c 5,809         at the tree
T11d 5,776         4,337 at 10 ps and 1,024 at 22 ps at the tree, 415 at global route
T12  6,452         6,018 at the tree, 434 at global route
T13  5,587         5,583 at the tree, 4 at global route
T14  6,151         6,102 at the tree, 49 at global route
T15  6,134         4,616 at 10 ps and 1,518 at 22 ps at the tree, none at global route
T16  6,138         T15's 6,134 at the tree, 4 at global route
T18  7,021         4,962 at 10 ps and 1,724 at 22 ps at the tree, 335 at global route
T21  6,875         4,931 at 10 ps and 1,708 at 22 ps at the tree, 236 at global route
T22  5,947         4,454 and 1,487 at the tree, 6 at global route
T23  6,029         4,320 and 1,504 at the tree, 205 at global route
T24  5,475         3,997 and 1,229 at the tree, 249 at global route
R11  4,719         4,624 at the tree, 95 at global route
T25  6,634         4,440 and 1,828 at the tree, 366 at global route
R12  5,143         4,777 at the tree, 366 at global route
T26  6,528         4,595 and 1,675 at the tree, 258 at global route
R12g 5,144         R12's 5,143 and one from the ECO's hold round
T27  5,977         4,322 and 1,640 at the tree, 15 at global route
T28  7,648         4,109 and 1,586 at the tree, 1,953 at global route
T28e 7,648         T28's, none from the ECO
==== ============= ====================================

The records of T2, T4, T4b, T5, T11, T11a, T11b, T17, T19 and T20 give no
hold-buffer count, so those runs are not in this table. The hold figures of
T21 and T23 come from their whole sign-off runs.

The records are:

- ``first_synthesis.rst``: R1 and R2, the choice of ``MATCHERS``
- ``first_placement.rst``: R3 and R4, the first placed partition and top
- ``benches.rst``: bench results, faults found, planted faults
- ``partition_route.rst``: R5, the first routed partition and its sign-off run
- ``top_clock_tree_trial.rst`` and ``trial_top_grid.rst``: the top's scan, clock tree and trial grid
- ``partition_r6.rst``: R6, the partition with wide M6 pins, and its recorded sign-off run
- ``top_strips_trial.rst``: T2, the top with port-buffer strips and the new clock tree
- ``top_final.rst``: T3, the top with the views of R6, to GDS and sign-off
- ``partition_r7.rst``: R7, the clock ECO on R6's routed database, not taken
- ``top_split_leaves.rst``: T4 to T6, the top with split clock leaves and wired scan chains
- ``partition_r8.rst``: R8 and R8b, the partition with the rebuilt tree and the new RTL
- ``top_t7_t8.rst``: T7, T7b and T8, the top with ordered scan chains and lock-up latches
- ``partition_r9.rst``: R9 and R9b, the partition rebuilt after the machine's reset, with split leaves
- ``top_t9.rst``: T9a and T9, the top on R9b's views
- ``partition_r10.rst``: R10, the partition with leaves that carry dummy loads split, SIGNOFF PASS
- ``top_t10a.rst``: T10a and T10b, the top with hold repaired by path class
- ``top_t11.rst``: T11 to T11d, the top on R10's views, the fast views' earliest arcs and far leaf buffers on driver copies
- ``top_t12_t13.rst``: T12 to T14, repeater leaves split, leaf buffers centred, the stage report's reference register, and the views' clock slew and derated input checks
- ``top_t16.rst``: T16, timing repair on the global routes against the committed SDC, and T17, a fanout limit
- ``top_t18_t21.rst``: T18 to T22, the output stage's late clock leaves (``peel_far_loads``, late port registers made faster, a fanout limit), T21 routed and signed off (SIGNOFF PASS in its whole run), and the lead on the tree's skew
- ``top_t23.rst``: T23 and T24, the ends of the top's register tree trimmed after the port balance, where the top's hold buffers go, and T23's whole sign-off (SIGNOFF PASS) and project scripts
- ``release.rst``: ``make signoff`` from three clean checkouts, the partition signed off (SIGNOFF PASS) each time, T15, and the third, whose top matches T23 up to global routing
- ``rtl_repairs.rst``: the eight RTL repairs with their directed tests, the mutant survivors, R11a, which stopped in scan stitching, R11, the packer's trigger-drop mend, R12 and its ECO rounds on the outline for 52%, R12g, signed off, T25 to T28, and T28e
