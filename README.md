# Solstice-CFE

Solstice-CFE is the SuperSpeed capture front end of a four-port USB 3.2 Gen 2x2
protocol analyzer in ASAP7 at 900 MHz. One partition, `cfe_partition`, captures
one direction of one link: it receives two PHY lanes, decodes and frames the
packets, evaluates pattern triggers and stores capture records in four SRAM
banks. It is placed eight times under the top, `cfe_top`, which routes
configuration, combines the cross-trigger, counts the timestamp and drains all
32 banks into one 256-bit trace stream.

![Routed partition, M1 to M6 (R10, from `make partition-image`)](doc/images/partition.png)

![Routed top with its partitions merged (T21, from `make top-image`)](runs/images/t21_top.png)

Both levels are **signed off** by the sign-off command. The partition: R10,
routed to GDS with the flow of commit `59cc589` from the clock tree on, says
SIGNOFF PASS in a whole `signoff run` with `--record`
(`runs/partition_r10.rst`), and `make signoff` from two clean checkouts
rebuilt it byte for byte and said SIGNOFF PASS again (`runs/release.rst`,
the second at commit `f9097b7` on a new build machine). The top: T21, built
by the flow of commit `319b5bc` from the clock tree on, on the placement of
the second clean checkout's top (T15), routed with no violations, says
SIGNOFF PASS in a whole `signoff run signoff/cfe_top.toml --record`
(29 checks passed, `drc`, `lvs`, `routing`, `ir`, `equiv`, `gatesim` and
`levels` among them; frozen, antenna, rebuilt, faults and record not
applicable, the last since the run writes the record),
run in a clone of commit `fe76849` whose build is T21's, with the second
clean checkout's partition run for `levels` (`runs/top_t18_t21.rst`). Its
flat timing passes in all four sessions.

Still open: the project's layout check fails the plan's top clock tree on
T21 (skew 212.6 ps against 150 ps, insertion 937.9 ps against 900 ps at
SS). T23, which trims the tree's ends after the port balance, reads
111.4 ps and 890.4 ps at global route, inside both, and T24, with the
trim's fine steps, 90.1 ps and 890.9 ps (`runs/top_t23.rst`). T23 routed
with no violations and read +48.5 ps of setup and +1.2 ps of hold after its
routed ECO (T21: +15.8 ps and +2.1 ps), and `make check-top-layout` passes
on it: skew 101.0 ps, insertion 720.5 to 821.5 ps at SS. T23 is not signed
off yet (its whole run has not been made), so T21 stays the top of record
and the row stays pending; T24 was in detailed routing. No release commit is named:
`make signoff` has not run from a clean checkout on one commit that holds
both signed-off levels, and `signoff run --release` has not run.

The RTL was frozen at commit `c9df993`. Two changes came after freeze,
each with its reason in its commit: the skid-buffer output stage and the
scan chains wired in the RTL (T3's setup and equivalence reports), and the
Gen 2 COM rule with the deeper trigger queue (bench cases that the model and
the RTL disagreed on).

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 900 MHz (1.111 ns) | partition: setup +23.4 ps, hold +12.1 ps (FF); top: setup +15.8 ps at SS, hold +1.4 ps at FF (shift mode; +1.6 ps in func), every corner and mode passing in its whole sign-off run (T15, before the fixes of `runs/top_t18_t21.rst`: setup -31.6 ps, hold -8.4 ps) | R10, T21 |
| Flat timing across the hierarchy | met | PASS in all four sessions: setup +15.8 ps, hold +1.6 ps, crossing setup +46.3 ps, crossing hold +19.1 ps (`make flat-timing`); the first clean checkout's top had failed by 8.7 ps of setup and 12.7 ps of hold from the views' optimism, mended in commit `fa636b9` | T21 |
| Receive accepted at full Gen 2x2 rate | 100% | 100% at the partition (`test=workload`) | R10 |
| Global trigger to all partitions | at most 4 cycles | 3 cycles (top bench) | T3 sign-off |
| SLVT share | at most 35% of cells | 5.65% partition; top 3.02% of its own cells, 5.47% of all cells with its partitions (`make check-top-layout`) | R10, T21 |
| Partition outline | 2:1, 52% utilization, at most 24,271 um2 | 220.32 x 110.16 um (24,270 um2), 52.76% | R10 |
| Partition pins and SRAMs | by edge, SRAMs in the south band | held by `make check-floorplan` and `make check-partition-layout` | CI, R10 |
| Scan chains | one domain each, under 1,000 flops | partition: 11 core chains of 959 flops and 1 receive chain of 747, 106 lock-up latches, flush passed 12 of 12; top: 106 chains with 419 latches (T9), flush passed 106 of 106 (T9, T21) | R10, T9, T21 |
| Top channels | at most 12 um | 10.8 um, no cells in them | T9 |
| Clock trees (plan) | partition skew 111 ps, insertion 350 ps; top 150 ps, 900 ps (SS) | partition 88.3 ps, 342.0 ps; top 131.3 ps, 867.6 ps (T9) and 133.3 ps, 881.2 ps (first clean checkout); T15 194.4 ps, 900.5 ps; T21 212.6 ps, 937.9 ps (open) (`make check-top-layout`, extracted); T23 101.0 ps, 821.5 ps (pass, routed, not yet signed off) | R10, T9, clean checkout, T15, T21, T23 |
| Clock-pin slew | at most 60 ps at typical | partition 20.6 ps; top 35.1 ps (T21; T15 passed too), where the first clean checkout's top read 83.87 ps on 17 of 8,427 pins | R10, T15, T21 |
| Size | about 26,000 cells a partition, 223,000 in all (estimates) | 58,504 cells a partition after synthesis, 61,286 placed; top 37,203 placed, 432,882 cells in both levels by sign-off's count (`all_levels_cells`) | R10, T21 |
| Static IR at 1.25 x peak | at most 3% per instance and rail (0.8% partition, 1.6% top at peak) | worst instance u_partition_1 VSS 1.367% (estimate, `make ir-per-instance`); top's own 0.770% (VSS), partition's own 0.548% | T21, R10 |
| Power | report | partition 46.4 mW, 18.4 mW of it SRAM (an estimate); top 392.5 mW with its partitions, 21.4 mW of its own; 100% of pins annotated (`runs/power_r10.rst`, `runs/power_t21.rst`) | R10, T21 |
| Sign-off | SIGNOFF PASS at both levels | partition: SIGNOFF PASS, twice from a clean checkout; top: SIGNOFF PASS, 29 checks passed in T21's whole run with `--record` (`runs/signoff.csv` holds its figures). No release run (`--release`) yet | R10, T21 |

Figures name the run in [runs/](runs/README.rst) that gave them.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog: `common/` wrappers, `partition/` units, `top/` |
| `model/`, `tb/` | Reference model, stimulus and trace packages, partition and top testbenches |
| `constraints/` | SDC for each level and mode (`func`, `shift`) |
| `flow/` | OpenROAD-flow-scripts settings and Tcl hooks for each level |
| `signoff/` | Sign-off configurations and the specification's locked limits |
| `designs/` | Design descriptions read by sign-off |
| `doc/` | Plan, interface specification, unit signals, integration notes, design review |
| `runs/` | Table of runs and their records |
| `scripts/`, `tests/cases/` | Project checks and their bad inputs |

## Tools

The project needs the installed tools of its machine: `signoff` (the sign-off
command), OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, Yosys
with `read_slang`, Verilator, Icarus Verilog, OpenROAD and KLayout. Only SIGNOFF PASS from
`signoff` counts as signed off.

## Running

The test command is `make test`, which CI runs from `.ci/run`:

- `signoff run --only lock,design,bench,mutants,coverage` at both levels
- the partition's flow through global placement, with its placement gate
  (unconstrained endpoints, constraints that match nothing, illegal macros,
  unconnected supplies)
- `signoff run --early` on the placed partition and on the top's netlist
- `scripts/check_floorplan.tcl` on the placed partition, and the same check on
  a damaged copy, where it must fail
- the four-state simulation (Icarus) of the top after reset, and the same run
  on a damaged copy, where it must fail

`make partition-final` takes the partition to its routed database and GDS,
`make partition-views` writes its LEF and Liberty views (one session for each
of the slow, fast and typical corners), and `make top-final` takes the top to
GDS. `make signoff` rebuilds both levels, runs `signoff run` at each level, and
then the project's own checks (`make signoff-scripts`): flat timing, per-instance
drop, layout checks (utilization, SLVT share, pin sides, channels, skew and
insertion delay), scan flush, the four-state check and the bump sources, each
with its bad case. `make views` collects the hand-off views (GDS, LEF, Liberty,
netlist, SPEF, SDC). Builds go to `build/`.

`make drop-maps` draws the top's drop on each rail from its sign-off run,
and `make power-report` writes the power by unit of both levels.

The partition's figures above come from R10, built with the flow of commit
`59cc589` from R9b's placed database (the stages from the tree to GDS took
2 h 36 min at seven threads) and signed off on a copy of commit `def6d28`;
`make signoff` from a clean checkout rebuilt it byte for byte, and a second
clean checkout on a new machine (commit `f9097b7`, 2 h 8 min to GDS at 14
threads) gave the same placed database and the same sign-off figures. The top's
figures (timing, slew, port skew, IR, power, `drc`, flat timing, layout check
and scan flush) come from T21: the second clean checkout's top (T15, commit
`f9097b7`) up to placement, then the flow of commit `319b5bc` from the clock
tree to GDS at ten threads (2 h 30 min of detailed routing), signed off in
a clone of commit `fe76849` with the build beside it
(`runs/top_t18_t21.rst`); the whole sign-off run took 2 h 11 min at ten
cores. The flow at the head builds T23's tree: `TOP_LIFT_REPEATERS` and
`TOP_TRIM_TREE`, which T21 did not have, are on by default, and the trim's
fine steps (`TOP_TRIM_FINE_PS`) stay off. T23 itself was built at four
threads up to global routing and five in detailed routing. `scripts/restore_mtime.py` dates each tracked file by its last
commit, so that a clone beside an existing build redoes only the stages
whose inputs changed after it was built, and the view rules keep a view
whose content came out the same with its old date.

## Open items

Open items stand in `signoff/pending` with their figures. Besides them:

- The top's clock tree misses the plan on T21, the top of record:
  `make check-top-layout` reads skew 212.6 ps and insertion 937.9 ps at SS
  against 150 ps and 900 ps (`signoff/pending`). Sign-off does not judge
  this target, so T21 passes sign-off with it open. A probe of every
  register's arrival on T21's routed wires found the body of the tree
  between 760 and 880 ps and two kinds of end: gated groups that the gate
  balance left up to 91 ps early or late, and free groups behind chains of
  long-wire repeaters. `flow/top/trim_tree.tcl` moves both back after the
  port balance; T23 (T22 with the trim) reads 779.1 to 890.4 ps at global
  route, inside both limits for the first time, with setup +25.0 ps, hold
  +10.0 ps and no overflow (`runs/top_t23.rst`). T23 has not been routed
  or signed off.
- Hold repair inserts about 6,000 buffers at the top (T21: 6,875; T23:
  6,029), so the aim of fewer than 2,000 is missed. A probe of T23's tree
  before hold repair found 4,431 functional endpoints and 1,738 partition
  pins under 0 ps of hold slack at the fast corner and only 13 scan inputs:
  the buffers go to functional paths, most from the drain arbiter's column
  nodes, which clock up to 50 ps before the mean, into its entries, and to
  port paths into the partitions. The trim's fine steps
  (`TOP_TRIM_FINE_PS=15`) halved the functional misses in a probe on T22's
  tree (2,398), but T24, which runs them in the flow, cut the hold buffers
  only to 5,475; its tree reads 800.9 to 890.9 ps at global route.
- The port budgets count from the register nearest the mean clock arrival,
  which the SDC chooses when it is read, so the flow's sessions and
  sign-off can choose different registers. The routed ECO and the timing
  repair at global route read the committed SDC on their own wires
  (commits `477902d`, `385ad83`).
- Clock-gate clock pins read 155 to 240 ps of slew at the typical corner
  after the tree (T12, T13). Sign-off counts only register and latch clock
  pins.
- Release: no release commit is named. `make signoff` has not run from a
  clean checkout on one commit that holds both signed-off levels (the two
  clean checkouts signed off the partition; T21 was routed from the second
  one's placement with a later flow), and `signoff run --release` has not
  run at either level.
- `make views` ran whole in the clone of T21 (`runs/top_t18_t21.rst`) and
  collected 18 files of R10 and T21 into `build/views`. Its partition views
  and three of the top's four came out byte for byte the same and kept their
  dates; the top's fast Liberty view came out with the same arcs of one pin
  in another order, so a byte compare takes it as new. Were that a
  partition view, the top would be made again for it.
