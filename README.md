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

The partition is **signed off**: R10, routed to GDS with the flow of commit
`59cc589` from the clock tree on, says SIGNOFF PASS in a whole `signoff run`
with `--record` (`runs/partition_r10.rst`), and `make signoff` from a clean
checkout rebuilt it byte for byte and said SIGNOFF PASS again
(`runs/release.rst`). A second clean checkout (commit `f9097b7`) on a new
build machine rebuilt it once more and said SIGNOFF PASS with the same
figures. The top is **not signed off**. T21, the top of record, is built by the
flow of commit `319b5bc` from the clock tree on, on the placement of the
second clean checkout's top (T15), and routed with no violations
(`runs/top_t18_t21.rst`). Its sign-off of slack, electrical and clocks
passes every item at every corner and mode (setup +15.8 ps, hold +1.4 ps,
port registers at most 29.0 ps from the mean clock arrival against
55.55 ps, clock-pin slew 35.1 ps, no slew or capacitance pin over), and its
flat timing passes in all four sessions (crossing setup +46.3 ps, crossing
hold +19.1 ps). A second run of more checks alone passed size, structure,
placement, crossings, parasitics, corners, grid, power, macros, exceptions,
constrained and sdc. Its whole sign-off run has not been made, so `drc`,
`lvs`, `routing`, `ir`, `equiv`, `gatesim`, `levels` and `record` have not
been judged on it, and the project's layout check fails the plan's top
clock tree (skew 212.6 ps against 150 ps, insertion 937.9 ps against
900 ps). Its hand-off views (LEF and three Liberty views) were written. The first clean
checkout's top (commit `463cf0c`) passed `drc` and `lvs` in its whole run
and failed on one pin's capacitance and on clock-pin slew (`runs/release.rst`).

The RTL was frozen at commit `c9df993`. Two changes came after freeze,
each with its reason in its commit: the skid-buffer output stage and the
scan chains wired in the RTL (T3's setup and equivalence reports), and the
Gen 2 COM rule with the deeper trigger queue (bench cases that the model and
the RTL disagreed on).

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 900 MHz (1.111 ns) | partition: setup +23.4 ps, hold +12.1 ps (FF); top: setup +15.8 ps at SS, hold +1.4 ps at FF, every corner and mode passing in its sign-off of slack (T15, before the fixes of `runs/top_t18_t21.rst`: setup -31.6 ps, hold -8.4 ps) | R10, T21 |
| Flat timing across the hierarchy | met | PASS in all four sessions: setup +15.8 ps, hold +1.6 ps, crossing setup +46.3 ps, crossing hold +19.1 ps (`make flat-timing`); the first clean checkout's top had failed by 8.7 ps of setup and 12.7 ps of hold from the views' optimism, mended in commit `fa636b9` | T21 |
| Receive accepted at full Gen 2x2 rate | 100% | 100% at the partition (`test=workload`) | R10 |
| Global trigger to all partitions | at most 4 cycles | 3 cycles (top bench) | T3 sign-off |
| SLVT share | at most 35% of cells | 5.65% partition, 5.45% of all cells of the top with its partitions | R10, T9 |
| Partition outline | 2:1, 52% utilization, at most 24,271 um2 | 220.32 x 110.16 um (24,270 um2), 52.76% | R10 |
| Partition pins and SRAMs | by edge, SRAMs in the south band | held by `make check-floorplan` and `make check-partition-layout` | CI, R10 |
| Scan chains | one domain each, under 1,000 flops | partition: 11 core chains of 959 flops and 1 receive chain of 747, 106 lock-up latches, flush passed 12 of 12; top: 106 chains with 419 latches (T9), flush passed 106 of 106 (T9, T21) | R10, T9, T21 |
| Top channels | at most 12 um | 10.8 um, no cells in them | T9 |
| Clock trees (plan) | partition skew 111 ps, insertion 350 ps; top 150 ps, 900 ps (SS) | partition 88.3 ps, 342.0 ps; top 131.3 ps, 867.6 ps (T9) and 133.3 ps, 881.2 ps (first clean checkout); T15 194.4 ps, 900.5 ps; T21 212.6 ps, 937.9 ps (open) (`make check-top-layout`, extracted) | R10, T9, clean checkout, T15, T21 |
| Clock-pin slew | at most 60 ps at typical | partition 20.6 ps; top 35.1 ps (T21; T15 passed too), where the first clean checkout's top read 83.87 ps on 17 of 8,427 pins | R10, T15, T21 |
| Size | about 26,000 cells a partition, 223,000 in all (estimates) | 58,504 cells a partition after synthesis, 61,286 placed; top 39,208 placed, 527,712 cells with its partitions | R10, T9 |
| Static IR at 1.25 x peak | at most 3% per instance and rail (0.8% partition, 1.6% top at peak) | worst instance u_partition_2 VSS 1.394% (estimate); top's own 0.832%, partition's own 0.548% | clean checkout, R10 |
| Power | report | partition 46.4 mW, 18.4 mW of it SRAM (an estimate); top 391.9 mW with its partitions, 20.7 mW of its own; 100% of pins annotated (`runs/power_r10.rst`, `runs/power_release.rst`) | R10, clean checkout |
| Sign-off | SIGNOFF PASS at both levels | partition: SIGNOFF PASS, twice from a clean checkout; top: not signed off. T21's run of slack, electrical and clocks alone passes every item (its verdict is SIGNOFF FAIL only on the five pending rows that the run asked to remove, which are removed); its whole run, with `drc`, `lvs` and `record`, has not been made. The first clean checkout's top: SIGNOFF FAIL, 26 passed, `drc` among them | R10, T21, clean checkout |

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
timing, slew, port skew, flat timing, layout-check and scan figures come from
T21: the second clean checkout's top (T15, commit `f9097b7`) up to
placement, then the flow of commit `319b5bc` from the clock tree to GDS at
ten threads (2 h 30 min of detailed routing), signed off for slack,
electrical and clocks in a clone of commit `41a254e` with the build beside
it (`runs/top_t18_t21.rst`). The flow at the head builds T21, since the
step added after it (`TOP_LIFT_REPEATERS`) is off by default. The IR, power
and `drc` figures come from the first clean checkout's top, built and signed
off at commit `463cf0c` (`runs/release.rst`). Its `power` and `ir` checks ran
before its partition's own run had finished and left the partitions out, so
the IR and power figures come from those two checks run again with `--only`.

## Open items

Open items stand in `signoff/pending` with their figures. Besides them:

- The top of record, T21, is not signed off: only slack, electrical and
  clocks have been run on it (all pass), and flat timing, scan flush and
  the layout check beside them. Its whole `signoff run` with `--record`
  (about 3.4 h with `drc` on this machine) is the next step; until then the
  top's `record` check fails on T3's figures in `runs/signoff.csv`.
- T15's misses (setup -31.6 ps and hold -8.4 ps on the output stage, port
  skew 66.98 ps, slew on an enable net of 146 loads, one capacitance pin)
  had one cause, found by replaying its tree: `peel_far_loads` passed over
  a whole net when one load was not a leaf buffer, so 13 of the output
  stage's leaf buffers stayed 80 to 110 um from their driver
  (`runs/top_t18_t21.rst`). T21 has that fix, late port-register groups
  made faster after the tree, and fanout limited to 32.
- The top's clock tree misses the plan: `make check-top-layout` on T21
  reads skew 212.6 ps and insertion 937.9 ps at SS against 150 ps and
  900 ps (`signoff/pending`). The latest registers at the tree sit behind
  two repeaters that the tree builder chained from one leaf. T22 hangs
  such repeaters beside their leaf (`TOP_LIFT_REPEATERS=1`, off at the
  head) and reads 176.8 ps and 949.7 ps at global route, still over both;
  it has not been routed.
- The port budgets count from the register nearest the mean clock arrival,
  which the SDC chooses when it is read, so the flow's sessions and
  sign-off can choose different registers. The routed ECO and the timing
  repair at global route read the committed SDC on their own wires
  (commits `477902d`, `385ad83`); T21 is the first top routed with both.
- Clock-gate clock pins read 155 to 240 ps of slew at the typical corner
  after the tree (T12, T13). Sign-off counts only register and latch clock
  pins.
- Hold repair inserts about 6,000 buffers at the top (T21: 6,875; T22:
  5,947), so the aim of fewer than 2,000 is missed.
- The first clean checkout's sign-off ran the two levels side by side, which left
  its `levels`, `power` and `ir` without the partition's run; run again
  with `--only`, `power` and `ir` pass and `levels` fails only on a pending
  row of that commit that is removed since (`runs/release.rst`). No release
  commit is named. The view step of `make views` wrote the top's LEF and
  three Liberty views of T21 in 29 minutes (`runs/top_t18_t21.rst`); the
  whole `make views`, with its copy into `build/views`, has not run on a
  final top.
