# Solstice-CFE

Solstice-CFE is the SuperSpeed capture front end of a four-port USB 3.2 Gen 2x2
protocol analyzer in ASAP7 at 900 MHz. One partition, `cfe_partition`, captures
one direction of one link: it receives two PHY lanes, decodes and frames the
packets, evaluates pattern triggers and stores capture records in four SRAM
banks. It is placed eight times under the top, `cfe_top`, which routes
configuration, combines the cross-trigger, counts the timestamp and drains all
32 banks into one 256-bit trace stream.

![Routed partition, M1 to M6 (R9b, from `make partition-image`)](doc/images/partition.png)

The design is **not signed off**. The partition of record is R9b, routed to
GDS with the flow of commit `2b5d7a4` and judged by a whole `signoff run`:
every check passes but clock-pin slew, which stands in `signoff/pending`
(73.6 ps at typical against 60 ps, on 5 of 11,426 pins) after four attempts
(`runs/partition_r9.rst`). The top has not been routed on the current RTL.
T3, on the RTL before the skid buffer and the scan wiring, is the last top
with a sign-off run (SIGNOFF FAIL). T9, the top on R9b's views, has reached
global routing (`runs/top_t9.rst`).

The RTL was frozen at commit `c9df993`. Two changes came after freeze,
each with its reason in its commit: the skid-buffer output stage and the
scan chains wired in the RTL (T3's setup and equivalence reports), and the
Gen 2 COM rule with the deeper trigger queue (bench cases that the model and
the RTL disagreed on).

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 900 MHz (1.111 ns) | partition: setup +25.2 ps, hold +12.4 ps (FF); top (old RTL): setup -27.8 ps, hold -8.9 ps | R9b, T3 |
| Flat timing across the hierarchy | met | not run on the current RTL; T3 with R6 said FAIL, with the worst paths all at top ports | T3 |
| Receive accepted at full Gen 2x2 rate | 100% | 100% at the partition (`test=workload`) | R9b |
| Global trigger to all partitions | at most 4 cycles | 3 cycles (top bench) | T3 sign-off |
| SLVT share | at most 35% of cells | 5.66% partition | R9b |
| Partition outline | 2:1, 52% utilization, at most 24,271 um2 | 220.32 x 110.16 um (24,270 um2), 52.65% | R9b |
| Partition pins and SRAMs | by edge, SRAMs in the south band | held by `make check-floorplan` and `make check-partition-layout` | CI, R9b |
| Scan chains | one domain each, under 1,000 flops | partition: 11 core chains of 959 flops and 1 receive chain of 747, 106 lock-up latches; scan flush passed 12 of 12 | R9b |
| Top channels | at most 12 um | 10.8 um, no cells in them | T3 |
| Clock trees (plan) | partition skew 111 ps, insertion 350 ps; top 150 ps, 900 ps (SS) | partition 83.4 ps, 336.5 ps (extracted); top 126.1 ps, 865.6 ps | R9b, T3 |
| Clock-pin slew | at most 60 ps at typical | partition 73.6 ps on 5 pins (open); top 200.45 ps on 149 pins (old RTL) | R9b, T3 |
| Size | about 26,000 cells a partition, 223,000 in all (estimates) | 58,504 cells a partition after synthesis, 61,063 placed; top not routed on the current RTL | R9b |
| Static IR at 1.25 x peak | at most 3% per instance and rail (0.8% partition, 1.6% top at peak) | partition passes its share; the top has not been judged with the centred bump array; SRAM power is an estimate | R9b |
| Power | report | partition 46.2 mW on the drain-busy window, 18.4 mW of it SRAM (an estimate), 100% of pins annotated (`runs/power_r9b.rst`) | R9b |
| Sign-off | SIGNOFF PASS at both levels | partition: SIGNOFF OPEN, clock-pin slew pending; top: FAIL (T3, old RTL) | R9b, T3 |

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

The partition's figures above come from R9b, built from a copy of commit
`2b5d7a4` (synthesis to GDS in 3 h 18 min at seven threads), and its
sign-off runs on that copy. The top's come from T3, on the flow of commit
`1f59ddb` with the frozen RTL and R6's views.

## Open items

Open items stand in `signoff/pending` with their figures. Besides them:

- The top on the current RTL has not reached GDS. T9 reached global
  routing on R9b's views with 10,554 hold buffers after the tree (the aim
  was fewer than 2,000), setup +39.0 ps and hold -17.4 ps at the fast
  corner after the tree's repair.
- The partition's clock-pin slew is limited by the slew of the clock nets
  above the leaves, which the tree builder does not repair
  (`runs/partition_r9.rst`).
- Flat timing, the per-instance drop with the centred bump array and the
  top's scan flush have not run on the current RTL, since they need a
  routed top.
- `make signoff` has not run as one command from a clean checkout. R9b's
  synthesis to GDS took 3 h 18 min and a top took 2 h 24 min (T3), so the
  whole run is longer than one working session here.
- The per-instance IR table, the top's power report and the release of
  issue 10 are not written. The power report of the partition is
  (`make power-report`, `runs/power_r9b.rst`).
