Sign-off from a clean checkout
==============================

``make signoff`` builds both levels from synthesis to GDS, writes the
partition's views, runs the ``signoff`` command at each level and then the
project's own checks. The run recorded here started in a fresh clone of
``main`` with an empty ``build/`` folder at eight threads, the Makefile's
setting. A partition takes over two hours to GDS and a top about four and a half, so the
run is made in parts that resume from the stages already built.

Partition
---------

The clone was made at commit ``cc3dc4d``. Its partition went from synthesis
to GDS in 2 h 20 min (15:10 to 17:30 UTC on 2026-12-25), and it was pulled to
``5d4108c`` before its views were written, so that the fast view carries the
earliest arcs. ``6_final.odb`` is identical, byte for byte, to R10's, and the
placed database of the two runs is the same (SHA-1 ``0533d70a...``), so R10 is
reproduced from committed files.

.. code-block:: text

   release_part: start Fri Dec 25 15:10:58 UTC 2026 at cc3dc4d
   release_part: partition-final done Fri Dec 25 17:30:49 UTC 2026
   release_part: views done Fri Dec 25 17:35:58 UTC 2026
   SIGNOFF PASS cfe_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   release_part: signoff-partition exit 0 Fri Dec 25 18:22:18 UTC 2026

The sign-off run was made without ``--record``, and its figures equal R10's
in ``signoff.csv``: setup +23.4 ps at SS, hold +12.1 ps at FF, clock-pin slew
20.61 ps at TT, port skew 32.9 ps, static IR 0.548%, power 46.4 mW (18.4 mW
of it the SRAM estimate), DRC 0, 61,286 placed cells.

Top
---

The same clone was pulled to commit ``463cf0c`` and ``make signoff`` was
started there at 18:22 UTC. Its top is built on the partition views above,
so it is a run of its own and not T11d, whose tree and global route ran at
four threads on views written before the port loads were dropped. Its detailed route took 2 h 46 min and ended at
0 violations. The threshold-voltage ECO read the extracted wires:

.. code-block:: text

   eco_before: slow setup wns -23.9 ps tns -23.9 ps
   eco_before: fast hold wns -3.2 ps tns -17.8 ps
   eco: 2 slack checks negative, 0 slew and 1 capacitance misses, 0 router markers
   eco_hold_round_1: slow setup wns 3.2 ps tns 0.0 ps
   eco_hold_round_1: fast hold wns 0.2 ps tns 0.0 ps

The top reached GDS at 22:23 UTC, and the run stopped with the session in
the partition's sign-off. In the next session (2026-12-26) the three steps
of ``make signoff`` were made by hand in the same clone without pulling, the
top's sign-off beside the partition's to fit the session:
``make signoff-top JOBS=6`` and ``make signoff-partition JOBS=4``, then
``make signoff-scripts``. The partition said SIGNOFF PASS again (29
passed). The top:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 3947 s
   FAIL  electrical   7 of 13 items passed, 3946 s
           fail capacitance/func/FF: 1 pins over; worst _20338_/Y 24.82 fF (at most 23.04)
   OPEN  clocks       8 of 10 items passed, 5528 s
           fail slew/func/TT: 83.87 ps (at most 60), u_timestamp_counter.g_copy[4].copy_q[29]$_DFF_P_/CLK; 17 of 8427 pins over
   PASS  drc          3 of 3 items passed, 12418 s
           note: the deck ran on 521 of the die's 2604 windows; --seed draws others
   OPEN  levels       0 of 1 items passed, 0 s
           fail cfe_partition: no run of its own has judged this GDS; see 'signoff help levels'
   FAIL  record       13 of 20 items passed, 0 s
   SIGNOFF FAIL cfe_top (not signed off): 26 passed; failed: electrical, record; open: clocks, levels; not applicable: frozen, antenna, rebuilt, faults

Timing passes at every corner and mode on the partition views of that
commit: the ECO's setup of +3.2 ps and hold of +0.2 ps held in sign-off.
This is the first top on which ``drc`` has run, and it passes. The
capacitance miss is T11d's pin again, since this top has T11d's placement
(runs/top_t12_t13.rst gives its cause). The clock-pin slew miss lies on
``net13612`` and ``net13611``, repeater nets of the tree builder.

Three results of this run come from running the two levels side by side,
and not from the design. ``levels``, ``power`` and ``ir`` look for the
partition's own run under ``build/signoff``, which was not finished when
the top's sign-off started: ``levels`` stayed open, ``ir`` read 0.579% with
no current in the partitions, and ``power_mw`` read 20.707 mW, the top's
own logic without its partitions, so the power report stops (``instances sum to 391.904 mW, +1792.59% off the reported
20.707 mW``). Run afterwards with ``--only levels``, ``levels`` found the
partition's run and passed it, and failed only on a pending row of that
commit that no longer fails (removed from ``signoff/pending`` since).
Run again with ``--only power,ir,levels`` (``--out
build/signoff/cfe_top_power``), ``power`` passed at 391.9 mW with each
partition counted at R10's 46.4 mW, ``ir`` passed at 0.832% (5.82 mV, VSS,
in the spine), and ``levels`` passed the partition and failed on that
pending row alone. ``record`` fails because ``runs/signoff.csv`` still holds T3's
figures; no top has been recorded since.

The project's scripts:

============================ ======================================================================
Script                       Result
============================ ======================================================================
bump-sources-check           pass, the committed bump sources match the top's grid
flat-timing                  FAIL: func/slow setup -8.7 ps (``u_partition_0/trig_out`` to
                             ``u_xtrig_combiner.trig_in``); fast hold -12.7 ps on 159 endpoints
                             in both modes (``u_cfg_router.g_stage[1].word_q[21]`` to
                             ``u_partition_1/u_cfg_decoder.word[21]``); shift/slow passes
flat-timing-bad              both damaged cases failed, as they must
ir-per-instance              pass on the ``ir`` run made again: worst u_partition_2 VSS 1.394% at
                             1.25 x peak (estimate); the first ``ir`` run, without the partitions'
                             power, read 0.829%
ir-per-instance-bad          FAIL: the hot case (20 times the current on one pin) read 0.937% and
                             passed; the case now takes 1,000 times (8.6% on the same data)
check-partition-layout       pass (utilization 52.76%, SLVT 5.65%, skew 88.3 ps at slow)
check-top-layout             pass (skew 133.3 ps and insertion 881.2 ps at slow, 10.8 um channels)
check-layout-bad             both damaged levels and a missing database failed, as they must
scan-flush, scan-flush-bad   106 of 106 top chains and 12 of 12 partition chains; 3 damaged chains
                             caught
four-state, four-state-bad   pass; the damaged copy failed in 6 of 6 cases
power-report                 FAIL on the first run, whose ``power_mw`` lacked the partitions; on
                             the run made again it wrote ``runs/power_release.rst`` (391.9 mW)
power-report-bad             all three damaged copies failed, as they must
============================ ======================================================================

The flat timing misses are the partition views' optimism that
``runs/top_t12_t13.rst`` traces. The drop maps of the run made again are
``images/release_drop_VDD.png`` and ``images/release_drop_VSS.png``. No release commit is named, and
``make views`` has not run on these databases.

Second clean checkout
---------------------

The build machine was replaced before the session of 2026-12-26, and every
database was lost with it, T14 in detailed routing among them. A fresh
clone of commit ``f9097b7``, beside the locked limits and with an empty
``build/``, was built again in the parts of ``make signoff``. It ran at
14 threads (``NUM_CORES=14``) for the partition and 10 for the top, since
R10 at seven threads and the first clean checkout at eight gave the same
databases.

.. code-block:: text

   rel: start Sat Dec 26 06:52:47 UTC 2026 at f9097b7
   rel: partition-final exit 0 Sat Dec 26 09:00:19 UTC 2026
   rel: partition-views exit 0 Sat Dec 26 09:30:08 UTC 2026
   SIGNOFF PASS cfe_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   rel: signoff-partition exit 0 Sat Dec 26 10:54:27 UTC 2026

The placed partition has R10's SHA-1 (``0533d70a...``), and the sign-off
run gave R10's figures to the last digit: setup +23.354 ps at SS, hold
+12.092 ps at FF, 46.4 mW (18.4 mW of it the SRAM estimate), 58,504 cells
after synthesis, and ``record`` passed against ``runs/signoff.csv``. So
R10 was rebuilt a second time from committed files, on a new machine.
The partition took 2 h 8 min to GDS and 30 min for its three views, whose
derated checks take about ten minutes a corner.

The top (T15 in the runs table) is the first top built from synthesis by
the flow at the head; T13 and T14 started from T11's placed database. It
reached global routing 57 minutes after it started. After the tree its
hold repair inserted 6,134 buffers, and the setup repair that follows it
left the output stage short of hold at the fast corner, as in T11d to T13:

.. code-block:: text

   post_cts_hold: fast hold wns 9.4 ps tns 0.0 ps
   post_cts_setup: fast hold wns -59.0 ps tns -1042.0 ps
   post_cts: fast hold wns -58.6 ps tns -974.6 ps

Global routing had no overflow. Its repair ended at -16.5 ps of fast hold
on ``u_drain_arbiter.skid_valid_q`` and inserted no hold buffer, because
every buffer on that path would have broken setup. The stage report, which
chooses the port reference register again on the global routes, read
something else:

.. code-block:: text

   report_stage: 5_1_grt 35148 cells, 5995.0 um2 cells, utilization 79.0%
   report_stage: 5_1_grt: slow setup wns -1.3 ps tns -5.4 ps
   report_stage: 5_1_grt: fast hold wns 6.5 ps tns 0.0 ps

The flow's SDC carries the reference chosen after the tree,
``u_drain_arbiter.g_entry[14].entry_q[30]``; on the global routes the
register nearest the mean is ``u_cfg_router.pin_skid_q[7]`` (512.3 ps at
the fast corner, against a mean of 546.6 ps). The same
``skid_valid_q`` path reads -16.5 ps against the first and +6.5 ps against
the second. The worst setup path, -1.3 ps, runs from ``trace_ready``
through three hold buffers on its shared trunk into the output registers
``out_q``. Sign-off chooses the register once more on the routed top. The
routed ECO therefore reads the committed SDC on its extracted wires now
(commit ``477902d``), and the clone was pulled to that commit during
detailed routing, so its ECO takes the change. The flow's repair at
global route still works against the register chosen after the tree.

T15's detailed route took 1 h 52 min at ten threads and ended with no
violations. Its ECO read the committed SDC on the extracted wires
(commit ``477902d``), which chose ``u_drain_arbiter.g_entry[14].entry_q[122]``
as the port reference; the mean arrival at SS fell from 854.4 ps on the
global routes to 787.4 ps on the extracted wires.

.. code-block:: text

   eco_before: slow setup wns -79.6 ps tns -3489.5 ps
   eco_before: fast hold wns -5.4 ps tns -5.4 ps
   eco: 2 slack checks negative, 64 slew and 0 capacitance misses, 0 router markers
   eco_vt_round_3: slow setup wns -25.0 ps tns -319.6 ps
   eco_hold_round_2: fast hold wns -3.1 ps tns -3.1 ps

The setup misses run from ``trace_ready`` into the output registers
``out_q``. Their shared enable net, driven by ``place9622``
(``BUFx16f``), has 146 loads and 91.3 fF on its routed wires, and its
slew at the loads reads 358 ps at SS against 320 ps; the gate behind it
takes 229 ps. At global route the repair with a slew margin of 35% had
left that net alone, so its routed slew is at least 50% above the
estimate. A probe on the same wires listed 80 slew misses (the ECO counted
64); the 30 worst, all that were read, lie on that net's loads. The threshold-voltage
ECO cannot split a net, so T15 misses setup by 25 ps and hold by 3.1 ps
and is not a candidate for sign-off. The next fix is to split the
high-fanout nets of the output stage before routing.

T15 reached GDS at 12:49 UTC. Sign-off of its timing, clocks and
electrical checks alone (``signoff run --only slack,electrical,clocks -j 6
--out build/signoff/cfe_top_t15``, beside flat timing) agrees with the
ECO to within 7 ps:

.. code-block:: text

   FAIL  electrical   1 of 13 items passed, 835 s
           fail slew/func/SS: 39 pins over; worst _29470_/C 0.3334 ns (at most 0.32)
           fail slew/func/FF: 79 pins over; worst _29470_/C 0.3584 ns (at most 0.32)
           fail capacitance/func/FF: 1 pins over; worst _20387_/Y 23.43 fF (at most 23.04)
   FAIL  slack        33 of 36 items passed, 835 s
           fail setup/func/SS: -0.031567 ns (at least 0), trace_ready to u_drain_arbiter.out_q[172]$_DFFE_PP_/D; 79 of 19927 endpoints miss
           fail hold/func/FF: -0.008434 ns (at least 0), trace_ready to u_drain_arbiter.skid_valid_q$_SDFF_PN0_/D; 1 of 20017 endpoints miss

Sign-off chose the lock-up latch ``scan_lockup_105_298`` as the port
reference, at 846.5 ps at SS, where the ECO, which loads the slow and the
fast corner but not the typical one, chose a register at 839.8 ps; the
6.7 ps between them is the difference in setup. The slew misses are the
loads of ``place9622``. The one capacitance miss is a new pin, 0.4 fF over
at FF with the repair at 30%.

Flat timing of T15 (``make flat-timing``, 26 min) reads every path across
the partition pins with margin, on the views written with the top's clock
slew and derated input checks:

.. code-block:: text

   flat_timing: FAIL func/slow setup -31.6 ps (TNS -646.4 ps, 79 violating), hold 29.8 ps (TNS 0.0 ps, 0 violating), crossing setup 23.8 ps, crossing hold 67.5 ps, register crossing setup 79.7 ps, register crossing hold 67.
   flat_timing: FAIL func/fast setup 119.0 ps (TNS 0.0 ps, 0 violating), hold -8.4 ps (TNS -8.4 ps, 1 violating), crossing setup 308.1 ps, crossing hold 11.8 ps, register crossing setup 443.6 ps, register crossing hold 11.8
   flat_timing: PASS shift/slow setup 1002.5 ps (TNS 0.0 ps, 0 violating), hold 29.8 ps (TNS 0.0 ps, 0 violating), crossing setup 4180.6 ps, crossing hold 67.5 ps, register crossing setup 8968.7 ps, register crossing hold 6
   flat_timing: FAIL shift/fast setup 1378.4 ps (TNS 0.0 ps, 0 violating), hold -8.4 ps (TNS -8.4 ps, 1 violating), crossing setup 4783.2 ps, crossing hold 11.8 ps, register crossing setup 9332.6 ps, register crossing hold

Its only misses are the top's own port paths, with the figures that
sign-off reads on the views (setup -31.6 ps into ``out_q[172]``, hold
-8.4 ps into ``skid_valid_q``). The worst crossing hold is +11.8 ps
(``u_timestamp_counter.g_copy[7].copy_q[12]`` to ``u_partition_7/ts_q[12]``),
where the first clean checkout's top read -12.7 ps on the older views.

The clocks check of the same run passes clock-pin slew at the typical
corner, the first top to do so, and asks for the pending row to go; it
fails port skew instead:

.. code-block:: text

   FAIL  clocks       8 of 11 items passed, 1977 s
           fail port_skew/func/SS/core_clk: 0.066979 ns (at most 0.05555), u_drain_arbiter.out_q[230]$_DFFE_PP_/CLK at 0.8544, mean 0.7874; 106 of 331 port registers over
           fail port_skew/func/TT/core_clk: 0.059311 ns (at most 0.05555), u_xtrig_combiner.xtrig_out$_SDFF_PN0_/CLK at 0.6659, mean 0.6066; 77 of 331 port registers over
           fail pending/slew/*: nothing fails under the pending row cfe_top:clocks:slew/*: remove the row

``make check-top-layout`` fails on the same tree:

.. code-block:: text

   check_layout: FAIL core_clk at slow: insertion 706.2 to 900.5 ps, mean 783.9 ps, skew 194.4 ps over 8428 registers (extracted), limits: skew 150 ps, insertion 900 ps

The first clean checkout's top read 133.3 ps of skew and 881.2 ps of
insertion. The output registers clock late, and their setup, hold and port
skew all pay for it. A probe of the routed top at SS (``6_final.spef``,
arrival at each register's clock pin, not committed) gave:

======================================== ========= ============= ==========
Registers                                Count     Mean (ps)     Range (ps)
======================================== ========= ============= ==========
All                                      8,428     837.8         752.8 to 956.6
On parts of split leaves                 1,955     843.0         784.1 to 905.5
On unsplit leaves                        5,766     839.0         799.8 to 910.4
Behind clock gates                       689       810.7         752.8 to 867.1
``out_q``                                259       879.1         847.2 to 910.4
======================================== ========= ============= ==========

The ``out_q`` registers sit on unsplit leaves of 16 registers
(``clkbuf_leaf_78`` to ``clkbuf_leaf_102``), and the parts of split leaves
clock as the unsplit leaves do on average, so moving the split leaves'
buffers to their registers' centre does not explain the late output
stage. One path was traced: ``out_q[172]``'s leaf, ``clkbuf_leaf_79``
(18 loads, 11.1 fF), hangs on ``wire13489``, a ``BUFx16f`` repeater of the
tree builder that drives 20 leaf buffers and 41.6 fF, and the leaf's arc
reads 88.6 ps at SS where its own load accounts for about 25 ps, so about
60 ps lie in the repeater's wire. In ``4_1_cts.odb`` that net carries 13
parts of four split leaves (``clkbuf_leaf_66``, 67, 70 and 77) besides
seven unsplit leaves, among them the output registers' (68, 69, 71, 78
and 79). So the split does reach the output stage, through the load that
its parts add to the net above, which is the effect ``peel_far_loads``
was written for. That step moved 130 leaf buffers of 17 nets to driver
copies in this run and left this net alone, although 13 of its 20 loads
lie 76 to 106 um from the repeater, outside the step's 50 um radius; why
it passed over the net was not found. The cause of the skew's growth from
133.3 ps to 194.4 ps over the whole tree was not traced. ``make top-image`` drew the routed layout
(``images/t15_top.png``). ``make scan-flush`` passed 12 of 12 partition
chains and 106 of 106 top chains on T15's netlist. ``make views`` was
started on T15's databases at 13:26 UTC. It wrote the top's slow Liberty
model by 13:31 and then measured the top's input checks with their
derates for more than 35 minutes, and it had not finished the first of
the three corners at 14:06.

Why ``peel_far_loads`` passed over that net was found later
(``top_t18_t21.rst``): one of its loads was a leaf buffer that drives
repeaters, and the step gave up on a whole net at such a load.

The derated input checks searched each input's paths once for each of the
nine clocks, about 1 s a search on the top's 1,330 inputs; since commit
``48e9791`` they search once for all clocks. The top's three views of T15
were then written in 30 minutes (the view target of ``make views`` alone,
16:59 to 17:29 UTC, three threads), but that commit named the abstract LEF
after the last clock (``rx7_clk.lef``); commit ``662478e`` mends it. The
partition's checks files written the new way matched those of its views
byte for byte at the slow and fast corners.

Third clean checkout
--------------------

A fresh clone of commit ``02950dc``, whose flow defaults are the settings
that built T23, was started with an empty ``build/`` at 05:19 UTC on
2026-12-27 and ``make signoff`` at the Makefile's eight threads. T23's
whole sign-off and its project scripts ran beside it.

.. code-block:: text

   rel2: start Sun Dec 27 05:19:02 UTC 2026 at 02950dc

The partition reached GDS at 08:06 and its three timing views and LEF at
08:17. Its ``6_final.odb`` and all four views are byte for byte those of
the second clean checkout, and its placed database has R10's SHA-1
(``0533d70a...``) again. The top's synthesis, floorplan and placement are
byte for byte T15's (``1_synth.odb``, ``2_floorplan.odb``, ``3_place.odb``),
from which T23 was built, and so are its balanced tree, its tree stage and
its global route (``4_0_balanced.odb``, ``4_cts.odb``, ``4_cts.sdc``,
``5_1_grt.odb``), although T23 ran those stages at four threads and this
run at eight. The top reached global routing at 09:06 and went into
detailed routing. T23's detailed routing ran at five threads, so from here
on the top is a run of its own.

The partition's sign-off was started by hand in the same clone while the
top was built (``make signoff-partition JOBS=4``, 08:24 UTC):

.. code-block:: text

   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS cfe_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff-partition exit 0 Sun Dec 27 09:57:58 UTC 2026

Its figures are R10's again (setup +23.354 ps at SS, hold +12.092 ps at FF,
46.4 mW, 58,504 cells after synthesis, static IR 0.548%), and ``record``
passed against ``runs/signoff.csv``. The run took 1 h 34 min at four jobs
beside the top's build and two other sign-off runs.

A ``signoff run signoff/cfe_partition.toml --release -j 3`` ran beside
it on the same partition bytes (the second clean checkout's build, which
this one equals), in T23's clone at commit ``7ad73c1``, from 08:46 to
10:32 UTC. It passed every release bar:

.. code-block:: text

   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS cfe_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

A ``--release`` run on T23's build at the same commit was still running
when this record was written. These two runs are trials of the release
bars and not the release, which is to run on the third checkout's own
databases once its top is finished.

When this record was written the top was in detailed routing (eight
threads, from 09:06 UTC). Its ECO, final stage, sign-off and project
scripts had not run, and no release commit is named. A stop ends the run, and the parts
left are made in the same clone, which stays at ``02950dc``.
