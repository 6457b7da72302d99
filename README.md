# Solstice-CFE

Solstice-CFE is the SuperSpeed capture front end of a four-port USB 3.2 Gen 2x2
protocol analyzer in ASAP7 at 900 MHz. One partition, `cfe_partition`, captures
one direction of one link: it receives two PHY lanes, decodes and frames the
packets, evaluates pattern triggers and stores capture records in four SRAM
banks. It is placed eight times under the top, `cfe_top`, which routes
configuration, combines the cross-trigger, counts the timestamp and drains all
32 banks into one 256-bit trace stream.

![Routed partition, M2 to M6 (R6, from `make partition-image`)](doc/images/partition.png)

The design is **not signed off**. Both levels are routed to GDS: the partition
in run R6 and the top with all eight partitions in run T3, each with a complete
`signoff run`. Both verdicts are SIGNOFF FAIL, and every failing item stands in
`signoff/pending` with its figure (see [runs/](runs/README.rst)). The RTL is
frozen at commit `c9df993`. A change that wired the partitions' scan chains to
the top's ports in the RTL, for T3's equivalence report, was taken back: with
those ports driven, CI's early sign-off run of the top failed them for want of
a functional budget.

The flow at the head of `main` is ahead of those runs and has not reached GDS
at the top: T4 to T6 (split clock leaves, the wired scan chains since taken
back, repeated hold repair) met hold after the clock tree in T6, but its 28,382 hold buffers
overflowed the spine in global routing (`runs/top_split_leaves.rst`). T3, on
the flow of commit `1f59ddb`, stays the top of record. A clock ECO on the
routed partition (run R7, `runs/partition_r7.rst`) mended its slew pin and
cut its worst clock-pin slew from 114.65 to 82.7 ps, but widened the port skew
and broke setup (-21.7 ps), so R6 stays the partition of record and the flow's
defaults give R6's ECO.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 900 MHz (1.111 ns) | partition: setup +2.4 ps, hold +11.2 ps; top: setup -27.8 ps, hold -8.9 ps | R6, T3 |
| Flat timing across the hierarchy | met | FAIL: func/slow setup -8.5 ps, hold -27.7 ps; func/fast hold -20.9 ps (532 endpoints); the worst paths all start or end at top ports | T3 |
| Receive accepted at full Gen 2x2 rate | 100% | 100.000% at both levels (`test=workload`) | benches |
| Global trigger to all partitions | at most 4 cycles | 3 cycles (top bench) | T3 sign-off |
| SLVT share | at most 35% of cells | 3.79% partition, 2.22% top, 3.64% in all | R6, T3 |
| Partition outline | 2:1, 52% utilization | 220.32 x 110.16 um, 51.11% | R6 |
| Partition pins and SRAMs | by edge, SRAMs in the south band | held by `make check-floorplan` and `make check-partition-layout` | CI, R6 |
| Scan chains | one domain each, under 1,000 flops | partition: 11 core chains of 901 or 902 flops and 1 receive chain of 747; top: 106 chains; scan flush passed 12 of 12 (R6) and 106 of 106 (T3) | R6, T3 |
| Top channels | at most 12 um | 10.8 um, no cells in them | T3 |
| Clock trees (plan) | partition skew 111 ps, insertion 350 ps; top 150 ps, 900 ps (SS) | partition 100.4 ps, 345.3 ps; top 126.1 ps, 865.6 ps | R6, T3 |
| Size | about 26,000 cells a partition, 223,000 in all (estimates) | 60,469 placed cells a partition at 6 matchers, 48,962 of the top's own, 532,714 in all | R6, T3 |
| Static IR at 1.25 x peak | at most 3% per instance and rail (0.8% partition, 1.6% top at peak) | partition 0.43% at peak; top 1.6041% (VDD) at peak, over its 1.6% share; worst instance `u_partition_1` VDD 2.044% at 1.25 x peak; SRAM power is an estimate | R6, T3 |
| Power | report | partition 43.3 mW (18.4 mW SRAM, estimate); top with eight partitions 366.0 mW | R6, T3 |
| Sign-off | SIGNOFF PASS at both levels | partition FAIL (clock slew, port skew, one slew pin); top FAIL (see pending) | R6, T3 |

Figures name the run in [runs/](runs/README.rst) that gave them. The
per-instance drop is the top's drop at one point of each partition supply pin
plus the partition's own worst drop, so it is not the worst of the pin's shapes.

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

The figures above come from the runs that `runs/README.rst` lists: R6 on the
flow of commit `ed503b7`, T3 on that of commit `1f59ddb` (with the frozen RTL,
before the scan wiring), and the project's scripts on those databases at commit
`282e049`.

## Open items

Open items stand in `signoff/pending` with their figures. Besides them:

- Flat timing counts the top's port budgets from a partition register, and the
  top's sign-off run from the mean of the top's port registers; which is right
  for the chip's ports is not settled. Between registers, flat timing finds a
  hold miss of 1.2 ps at the fast corner that the views hide (T3).
- The top's drop file gives one voltage per partition supply pin, so the
  per-instance drop is taken at that point, not at the worst of the pin.
- The bump array of the plan ends 50 um short of the die's east edge, where
  the top's worst drop lies (design review DR-20).
- The top's hold repair needs 20,000 to 28,000 buffers, mostly on scan hops;
  the kit's hold-delay cells are barred by the flow's `DONT_USE_CELLS`.
- `make signoff` has not run as one command from a clean checkout; its steps
  have run one at a time on R6 and T3.
