# Solstice-CFE

Solstice-CFE is the SuperSpeed capture front end of a four-port USB 3.2 Gen 2x2
protocol analyzer in ASAP7 at 900 MHz. One partition, `cfe_partition`, captures
one direction of one link: it receives two PHY lanes, decodes and frames the
packets, evaluates pattern triggers and stores capture records in four SRAM
banks. It is placed eight times under the top, `cfe_top`, which routes
configuration, combines the cross-trigger, counts the timestamp and drains all
32 banks into one 256-bit trace stream.

![Routed partition, M1 to M6 (R10, from `make partition-image`)](doc/images/partition.png)

The partition is **signed off**: R10, routed to GDS with the flow of commit
`59cc589` from the clock tree on, says SIGNOFF PASS in a whole `signoff run`
with `--record` (`runs/partition_r10.rst`). The top is **not signed off**.
T9, the top on the views of the earlier partition R9b, is routed to GDS with
no router violations. Its sign-off run without `drc` passes timing, signal
slew, IR drop, equivalence and gate-level simulation, and leaves clock-pin
slew open (210.94 ps at typical against 60 ps, on 38 of 8,427 pins), with
`levels` open because T9 holds R9b rather than R10 (`runs/top_t9.rst`).
T11d, the first top on R10's views, is routed and misses hold by 1.1 ps in
its sign-off so far.

The RTL was frozen at commit `c9df993`. Two changes came after freeze,
each with its reason in its commit: the skid-buffer output stage and the
scan chains wired in the RTL (T3's setup and equivalence reports), and the
Gen 2 COM rule with the deeper trigger queue (bench cases that the model and
the RTL disagreed on).

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 900 MHz (1.111 ns) | partition: setup +23.4 ps, hold +12.1 ps (FF); top: setup +25.8 ps, hold +1.5 ps (FF) | R10, T9 |
| Flat timing across the hierarchy | met | FAIL on hold at the fast corner: -15.5 ps on 201 endpoints, timestamp copies into the partitions; slow corner passes (setup +23.4 ps, hold +29.1 ps) | T11d |
| Receive accepted at full Gen 2x2 rate | 100% | 100% at the partition (`test=workload`) | R10 |
| Global trigger to all partitions | at most 4 cycles | 3 cycles (top bench) | T3 sign-off |
| SLVT share | at most 35% of cells | 5.65% partition, 5.45% of all cells of the top with its partitions | R10, T9 |
| Partition outline | 2:1, 52% utilization, at most 24,271 um2 | 220.32 x 110.16 um (24,270 um2), 52.76% | R10 |
| Partition pins and SRAMs | by edge, SRAMs in the south band | held by `make check-floorplan` and `make check-partition-layout` | CI, R10 |
| Scan chains | one domain each, under 1,000 flops | partition: 11 core chains of 959 flops and 1 receive chain of 747, 106 lock-up latches, flush passed 12 of 12; top: 106 chains with 419 latches, flush passed 106 of 106 | R10, T9 |
| Top channels | at most 12 um | 10.8 um, no cells in them | T9 |
| Clock trees (plan) | partition skew 111 ps, insertion 350 ps; top 150 ps, 900 ps (SS) | partition 88.3 ps, 342.0 ps; top 131.3 ps, 867.6 ps (`make check-top-layout`, extracted) | R10, T9 |
| Clock-pin slew | at most 60 ps at typical | partition 20.6 ps; top 88.195 ps on 11 of 8,428 pins (open; T9 210.94 ps on 38) | R10, T11d |
| Size | about 26,000 cells a partition, 223,000 in all (estimates) | 58,504 cells a partition after synthesis, 61,286 placed; top 39,208 placed, 527,712 cells with its partitions | R10, T9 |
| Static IR at 1.25 x peak | at most 3% per instance and rail (0.8% partition, 1.6% top at peak) | worst instance u_partition_1 VSS 1.297% (estimate); top's own 0.813%, partition's own 0.55% | T9, R10 |
| Power | report | partition 46.4 mW, 18.4 mW of it SRAM (an estimate); top 390.3 mW with its partitions, 20.4 mW of its own; 100% of pins annotated (`runs/power_r10.rst`, `runs/power_t9.rst`) | R10, T9 |
| Sign-off | SIGNOFF PASS at both levels | partition: SIGNOFF PASS; top: clock-pin slew and levels open, `drc` not yet run | R10, T9 |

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
2 h 36 min at seven threads) and signed off on a copy of commit `def6d28`. The
top's come from T9, built with the flow of commit `2b5d7a4` on R9b's views
and signed off without `drc` on that copy; its figures for the partitions
(power, own drop) are R9b's.

## Open items

Open items stand in `signoff/pending` with their figures. Besides them:

- T11d, the first top on R10's views, is routed with no violations
  (`runs/top_t11.rst`, picture `runs/images/t11d_top.png`). It splits every
  leaf over 35 um and moves leaf buffers that lie far from their driver to
  a copy of it. Its sign-off without `drc` passes bench, equiv, rtl,
  gatesim, crossings, lvs, macros, power, corners, exceptions, constrained
  and sdc. It fails hold by 1.1 ps at FF on 6 endpoints and capacitance on
  one pin, and clock-pin slew is 88.195 ps on 11 pins (T9: 210.94 ps on
  38), on a leaf that ends in a repeater chain and was not split. Routing,
  IR (0.828%), levels (R10 inside) and goals pass; `drc` was not run.
  The top's flow at this commit also splits such leaves, untried. T11e, a full ECO round on T11d with 144 hold
  buffers, is being routed. T11d inserted 5,776 hold buffers, so the aim of
  fewer than 2,000 is missed.
- Flat timing on T9 failed hold because the partition's fast view gave
  `cfg_ready` the latest of its paths, 141 ps after the one that the top's
  router sees first, and counted the port load twice. The fast views now
  carry the earliest arcs (commit `5d4108c`, `runs/top_t11.rst`). On
  T11d, built with them, those misses are gone and the slow corner passes;
  the fast corner fails hold by 15.5 ps on the timestamp copies into the
  partitions, about 14 ps worse than sign-off on the views reads them.
- The top's sign-off has not run `drc`, and no top run has been recorded
  with `--record`.
- `make signoff` from a clean checkout is under way (`runs/release.rst`).
  Its partition reproduced R10 byte for byte in the routed database and said
  SIGNOFF PASS; its top had not reached GDS at this commit. A partition
  takes over two hours to GDS and a top about four and a half here, so the
  run is made in parts that resume from the stages already built.
- The release run of issue 10 has not been made.
