# Solstice-CFE

Solstice-CFE is the SuperSpeed capture front end of a four-port USB 3.2 Gen 2x2
protocol analyzer in ASAP7 at 900 MHz. One partition, `cfe_partition`, captures
one direction of one link: it receives two PHY lanes, decodes and frames the
packets, evaluates pattern triggers and stores capture records in four SRAM
banks. It is placed eight times under the top, `cfe_top`, which routes
configuration, combines the cross-trigger, counts the timestamp and drains all
32 banks into one 256-bit trace stream.

![Routed partition, M2 to M6 (R5, from `make partition-image`, scaled to 900 px)](doc/images/partition.png)

The design is **not signed off**. Both levels are routed to GDS: the partition
in run R6 and the top with all eight partitions in run T3, each with a complete
`signoff run`. Both verdicts are SIGNOFF FAIL, and every failing item stands in
`signoff/pending` with its figure (see [runs/](runs/README.rst)).

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 900 MHz (1.111 ns) | partition: setup +2.4 ps, hold +11.2 ps; top: setup -27.8 ps, hold -8.9 ps | R6, T3 |
| Receive accepted at full Gen 2x2 rate | 100% | 100.000% at both levels (`test=workload`) | benches |
| Global trigger to all partitions | at most 4 cycles | 3 cycles (top bench) | benches |
| SLVT share | at most 35% of cells | 3.9% partition, 4.2% top (placed) | R3, R4 |
| Partition outline | 2:1, 52% utilization | 220.32 x 110.16 um, 51.08% | R5 |
| Partition pins and SRAMs | by edge, SRAMs in the south band | held by `make check-floorplan` | CI |
| Scan chains | one domain each, under 1,000 flops | 11 core chains of 901 or 902 flops, 1 receive chain of 747; scan flush passed 12 of 12 on R6 | CI, R6 |
| Top channels | at most 12 um | 10.8 um | R4 |
| Size | about 26,000 cells a partition, 223,000 in all (estimates) | 54,990 synthesized and 60,306 placed cells a partition at 6 matchers; about 24,000 of the top's own | R2, R5, R4 |
| Static IR at 1.25 x peak | at most 3% per rail (0.8% partition, 1.6% top at peak) | partition 0.43% at peak; top 1.6041% (VDD) at peak, over its 1.6% share; SRAM power is an estimate | R6, T3 |
| Power | report | partition 43.3 mW (18.4 mW SRAM, estimate); top with eight partitions 366.0 mW | R6, T3 |
| Sign-off | SIGNOFF PASS at both levels | partition FAIL (clock slew, port skew, one slew pin, gate-level runs); top FAIL (see pending) | R6, T3 |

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
with `read_slang`, Verilator, OpenROAD and KLayout. Only SIGNOFF PASS from
`signoff` counts as signed off.

## Running

The test command is `make test`, which CI runs from `.ci/run`:

- `signoff run --only lock,design,bench,mutants` at both levels
- the partition's flow through global placement, with its placement gate
  (unconstrained endpoints, constraints that match nothing, illegal macros,
  unconnected supplies)
- `signoff run --early` on the placed partition and on the top's netlist
- `scripts/check_floorplan.tcl` on the placed partition, and the same check on
  a damaged copy, where it must fail

`make partition-final` takes the partition to its routed database and GDS, and
`make partition-views` writes its LEF and Liberty views for the slow, fast and
typical corners. The top's flow reaches `make top-grt` (global route). `make
signoff` runs `signoff run` on both levels. Builds go to `build/`.

The figures above come from the runs that `runs/README.rst` lists, made on
commits of this repository between the first synthesis and the routed partition
(R5 used the RTL after the merge fix for `test=skew`).

## Open items

Open items stand in `signoff/pending` with their figures.
