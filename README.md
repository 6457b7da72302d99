# Solstice-CFE

Solstice-CFE is the SuperSpeed capture front end of a four-port USB 3.2 Gen 2x2
protocol analyzer in ASAP7 at 900 MHz. One partition, `cfe_partition`, captures
one direction of one link: it receives two PHY lanes, decodes and frames the
packets, evaluates pattern triggers and stores capture records in four SRAM
banks. It is placed eight times under the top, `cfe_top`, which routes
configuration, combines the cross-trigger, counts the timestamp and drains all
32 banks into one 256-bit trace stream.

![Routed top with its eight partitions (T28e, from `make top-image`)](runs/images/t28e_top_small.png)

## Targets and results

The RTL on main holds nine repairs of the receive and capture paths, each
with a directed test that failed before it (`runs/rtl_repairs.rst`), and
the partition has twelve core scan chains. The partition of record is
R12g, the repaired RTL on the outline for 52% (flow of `f1afec1`, signed
off in a clone at `2c89f94`). The top of record is T28e, built on R12g's
views and layout: T28 from synthesis (flow of `8913376`), then the ECO's
new clock round on T28's routed database (flow of `104d56e`), signed off
in a clone at `104d56e`. Both levels of the repaired design say SIGNOFF
PASS in their whole runs (`runs/rtl_repairs.rst`, sections R12g and T28
and T28e).

Each figure names its run in [runs/](runs/README.rst) and the commit of the
flow that built it. T23 and R10, the levels of the RTL before the repairs
(as at commit `517c260`), were signed off at `02950dc` and `def6d28`, and
their flows stay in the tree as the records give them.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 900 MHz (1.111 ns) | partition: setup +15.5 ps, hold +6.1 ps (FF, func and shift); top: setup +12.5 ps at SS, hold +4.3 ps at FF; every corner and mode passing in each level's whole sign-off run | R12g `2c89f94`; T28e `104d56e` |
| Flat timing across the hierarchy | met | PASS in all four sessions: func/slow setup +12.5 ps, func/fast hold +4.3 ps, crossing hold +11.1 ps at fast (`make flat-timing`) | T28e `104d56e` |
| Receive accepted at full Gen 2x2 rate | 100% | 100% at the partition (`test=workload`, R12g's sign-off) and at the top (T28e's sign-off) | R12g `2c89f94`; T28e `104d56e` |
| Global trigger to all partitions | at most 4 cycles | 3 cycles (top bench, T28e's sign-off) | T28e `104d56e` |
| SLVT share | at most 35% of cells | 5.62% partition (`make check-partition-layout`); top 3.05% of its own cells, 5.44% of all cells with its partitions (`make check-top-layout`) | R12g `f1afec1`; T28e `104d56e` |
| Partition outline | 2:1, 52% utilization, at most 25,600 um2 | 224.64 x 112.32 um (25,231 um2), 52.81% (`make check-partition-layout`) | R12g `f1afec1` |
| Partition pins and SRAMs | by edge, SRAMs in the south band | held by `make check-floorplan` and `make check-partition-layout` (987 signal pins on their edges) | CI; R12g `f1afec1` |
| Scan chains | one domain each, under 1,000 flops | partition: 12 core chains of 928 or 929 flops and the receive chain of 747, 110 lock-up latches each reaching only scan inputs (`make lockup-loads`), flush passed 13 of 13; top: 114 chains, flush passed 114 of 114 (`make scan-flush`, each level's part) | R12g `f1afec1`; T28e `104d56e` |
| Top channels | at most 12 um | 10.80 um, no cells in them (`make check-top-layout`) | T28e `104d56e` |
| Clock trees (plan) | partition skew 111 ps, insertion 350 ps; top 150 ps, 900 ps (SS) | partition 81.5 ps, 252.7 to 334.2 ps; top 124.6 ps, 746.4 to 870.9 ps (`make check-top-layout`, extracted wires) | R12g `f1afec1`; T28e `104d56e` |
| Clock-pin slew | at most 60 ps at typical | partition 22.5 ps, 0 of 12,019 pins over; top 32.6 ps, 0 of 8,421 pins over | R12g `2c89f94`; T28e `104d56e` |
| Size | about 26,000 cells a partition, 223,000 in all (estimates) | 62,398 cells a partition after synthesis (54,921 without buffers and ties, sign-off's count); top 39,095 placed, 458,674 cells in both levels by sign-off's count (`all_levels_cells`) | R12g `2c89f94`; T28e `104d56e` |
| Static IR at 1.25 x peak | at most 3% per instance and rail (0.8% partition, 1.6% top at peak) | partition's own 0.597% (VSS), 0.404% (VDD); top: worst instance u_partition_2 VSS 1.527% (estimate, `make ir-per-instance`), top's own 1.083% (VSS), 0.715% (VDD) | R12g `2c89f94`; T28e `104d56e` |
| Power | report | partition 47.69 mW at TT on the workload, 18.45 mW of it SRAM (an estimate), 100% of pins annotated (`runs/power_r12g.rst`); top 403.2 mW with its partitions, 21.7 mW of its own (`runs/power_t28e.rst`) | R12g `2c89f94`; T28e `104d56e` |
| Sign-off | SIGNOFF PASS at both levels | partition: SIGNOFF PASS, 28 checks passed in R12g's whole run with `--record`; top: SIGNOFF PASS, 28 checks passed in T28e's whole run with `--record` (lock N/A in its clone, and passing with `--only lock` in the project's checkout). `runs/signoff.csv` holds R12g's and T28e's figures. The release run (`signoff run --release`) at `469e4d2` says SIGNOFF PASS at both levels: the partition with 29 checks and the top with 30, lock and record among them | R12g `2c89f94`; T28e `104d56e` |

## What is closed and what is open

Both levels of the repaired design are **signed off**: R12g's and T28e's
whole `signoff run` with `--record` each say SIGNOFF PASS with 28 checks
passed, drc, lvs, rtl, gatesim, mutants, ir and clocks among them.
`signoff/pending` is empty. The project's own checks pass on T28e and
R12g: `make flat-timing`, `make check-top-layout`,
`make check-partition-layout`, `make lockup-loads`, `make scan-flush`
(each level's part), `make ir-per-instance` and `make power-report`.

Closed on main:

- Nine RTL repairs, each with a directed test in the partition bench that
  failed on the old RTL and passes now (`runs/rtl_repairs.rst`): the lane
  merge pairs markers by the bit time of their last bits and restarts the
  stripe at every pair, Gen 2 invalid blocks mark every dword, a Gen 1
  dword leaves with the beat that holds its last bit, queue-full drops in
  the packer keep the order of records and end when the overflow record
  and the next record of any kind fit, and configuration addresses do not
  wrap. The interface specification states the repaired rules.
- `signoff run --only lock,design,bench,mutants,coverage` passes at both
  levels on the repaired RTL (`make test` in a clean clone of `1c5def8`).
- The partition outline is derived again for 52% under the die-area limit
  of 25,600 um2 (the plan's section Partition floorplan), and R12g reads
  52.81% on it (`make check-partition-layout` passes).
- The layout of both levels of the repaired RTL. The partition, R12g:
  the ECO's clock round (registers off nets that drive leaf buffers), its
  slew swaps and its hold round (one buffer on the scan hop that R12f
  missed by 3.3 ps). The top: T27 missed hold by 0.18 ps on a scan input,
  so the ECO's hold round aims paths from input ports at 10 ps; T28, from
  synthesis with it, passed slack and failed clock-pin slew (65.7 ps at
  TT on two pins 92 um from the rest of their net), so the top's ECO now
  starts with a clock round that buffers such pins; T28e is T28 through
  that round (one buffer).
- The ECO rounds are switches of `flow/flow.mk` (`PARTITION_ECO_CLOCK`,
  `PARTITION_ECO_HOLD`, `TOP_ECO_CLOCK`, `TOP_ECO_HOLD`), whose defaults
  give the repaired design's flow. The earlier layouts' ECO scripts stay
  in the tree outside the build and CI (`flow/partition/eco_clock.tcl`,
  R7's clock edits, through `PARTITION_ECO_CLOCK_TCL`), and the layouts of
  the old RTL run at the commits of their flows, R10 at `59cc589` and T23
  at `02950dc`. No layout of record carries a metal patch.

Still open:

- Clean rebuilds. R12g's rounds ran one after the other on one build
  folder (R12 from synthesis, then the slew swaps, the clock round and the
  hold round), and T28e is T28's routed database through the new clock
  round. The flow's defaults now run every round in order from synthesis
  (`make partition-final`, `make top-final`), but no clean checkout has
  been taken through them yet, so a rebuild is not shown to give these
  databases or to pass sign-off.
- Hold buffers. Hold repair inserts about 6,000 buffers at the top
  (T21: 6,875; T23: 6,029; T24: 5,475 at global route; T26: 6,528; T27:
  5,977; T28: 7,648), so the aim of fewer than 2,000 is missed after three
  attempts: scan chains ordered on the tree with lock-up latches (T7 to
  T9, from T3's 20,620 to about 10,600), hold repair by path class (T10a,
  4,995 at the tree), and the trim of the tree's ends (T23) with its fine
  steps (T24). A probe of T23's tree before hold repair found 4,431
  functional endpoints and 1,738 partition pins under 0 ps at the fast
  corner and only 13 scan inputs: the buffers go to functional paths, most
  from the drain arbiter's column nodes into its entries, and to port
  paths into the partitions.
- The top's hold margin is thin: +4.3 ps at FF in sign-off and in flat
  timing (T28e), on a path inside the drain arbiter.
- The port budgets count from the register nearest the mean clock arrival,
  which the SDC chooses when it is read, so the flow's sessions and
  sign-off can choose different registers (T27's ECO read its worst scan
  input 3.5 ps better than flat timing did). The routed ECO and the timing
  repair at global route read the committed SDC on their own wires
  (commits `477902d`, `385ad83`).
- Clock-gate clock pins read 155 to 240 ps of slew at the typical corner
  after the tree (T12, T13), and 58 to 116 ps at the slow corner on T28.
  Sign-off counts only register and latch clock pins, and so does the
  top's ECO clock round.
- The ECO's own checks time only the slow and fast corners; the typical
  corner's clock-pin slew limit is met at the top through a 50 ps bar at
  either of them (T28 missed it by 5.7 ps before that round).
- Mutant survivors. The partition's bench leaves 20 and 21 of 30 (a
  matcher write half a cycle early, inside the specification's three-cycle
  window, and an equivalent change the proof did not settle), and the
  top's leaves 10, 22, 95, 102, 104 and 107 (`runs/rtl_repairs.rst`).
  Their reasons were read from the RTL and are not proved.
- `scripts/restore_mtime.py` dates each tracked file by its last commit, so
  a commit that changes a script used by one level also redoes the other
  level's stage in a clone beside an existing build.
- The checker of the trigger records accepts, where a trigger record could
  stand on either side of a lost record, the split that the design's own
  overflow counts give (`runs/rtl_repairs.rst`), a weakness of the bench.
- `make test` takes about 78 min in CI, over the 20-minute aim.

The RTL was frozen at commit `c9df993`. Changes after freeze, each with its
reason in its commit: the skid-buffer output stage and the scan chains
wired in the RTL (T3's setup and equivalence reports), the Gen 2 COM rule
with the deeper trigger queue (bench cases that the model and the RTL
disagreed on), the eight repairs of `runs/rtl_repairs.rst` (faults found
by review of the RTL, each shown by a failing directed test), the
twelfth core scan chain (the scan stitch error on the repaired RTL), and
the packer's end of a drop run at the next record of any kind (trigger
records dropped with the banks empty, shown by the test
`queue_drop_triggers`).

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

## Provenance of the figures

The partition's figures come from R12g: R12 from synthesis at twelve
threads (commit `a86533f`, 1 h 30 min to its views), the ECO's slew swaps
(R12e), clock round (R12f, commit `2ea3435`) and hold round (R12g, commit
`f1afec1`, on R12f's routed database), and its whole sign-off in a clone at
`2c89f94` (1,732 s at six jobs). R12g's rounds ran one after the other on
one build folder, so a clean rebuild of them (`make partition-final`) has
not been run yet. R10, the partition of the old RTL, was built with the
flow of commit `59cc589` from R9b's placed database and signed off on a
copy of commit `def6d28`; `make signoff` from clean checkouts rebuilt it
byte for byte (commits `f9097b7` and `02950dc`).

The top's figures come from T28e: T28 from synthesis to GDS on R12g's
views at twelve threads (`make top-final`, flow of `8913376`, 2 h 23 min),
then its routed database through the ECO's clock, threshold-voltage and
hold rounds at eight threads (flow of `104d56e`, 1 h 15 min with the final
report and GDS), and its whole sign-off in a clone at `104d56e` (1 h 24 min
at fourteen jobs). T23, the top of record on the old RTL, is kept in
`runs/top_t23.rst`, T21 in `runs/top_t18_t21.rst`.
`scripts/restore_mtime.py` dates each tracked file by its last commit, so
that a clone beside an existing build redoes only the stages whose inputs
changed after it was built, and the view rules keep a view whose content
came out the same with its old date.
