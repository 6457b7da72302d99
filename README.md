# Solstice-CFE

Solstice-CFE is the SuperSpeed capture front end of a four-port USB 3.2 Gen 2x2
protocol analyzer in ASAP7 at 900 MHz. One partition, `cfe_partition`, captures
one direction of one link: it receives two PHY lanes, decodes and frames the
packets, evaluates pattern triggers and stores capture records in four SRAM
banks. It is placed eight times under the top, `cfe_top`, which routes
configuration, combines the cross-trigger, counts the timestamp and drains all
32 banks into one 256-bit trace stream.

![Routed top with its eight partitions (T23, from `make top-image`)](runs/images/t23_top_small.png)

## Targets and results

The RTL on main holds nine repairs of the receive and capture paths, each
with a directed test that failed before it (`runs/rtl_repairs.rst`), and
the partition has twelve core scan chains. The partition of record is
R12g, the repaired RTL on the outline for 52% (flow of `f1afec1`, signed
off in a clone at `2c89f94`). The top of record is still T23, built on
R10, the partition of the RTL before the repairs (as at commit `517c260`):
rows that name T23 or R10 are of that RTL. T27, the top on the repaired
partition, is routed and misses hold by 0.18 ps on one scan input; T28,
the top with the fix, is routed and not yet signed off (`runs/rtl_repairs.rst`).

Each figure names its run in [runs/](runs/README.rst) and the commit of the
flow that built it. T23 (T15's placement from the clean checkout of
`f9097b7`, then the flow whose settings are the defaults since `02950dc`)
was signed off at `02950dc`, on R10 (flow of `59cc589`, signed off on
`def6d28`, rebuilt byte for byte by later clean checkouts).

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 900 MHz (1.111 ns) | partition: setup +15.5 ps, hold +6.1 ps (FF, func and shift), every corner and mode passing in the whole sign-off run; top (old RTL): setup +42.5 ps at SS, hold +0.6 ps at FF | R12g `2c89f94`; T23 `02950dc` |
| Flat timing across the hierarchy | met | PASS in all four sessions on the old RTL: func/slow setup +23.4 ps, func/fast hold +0.6 ps, crossing hold +4.5 ps (`make flat-timing`); not run on the repaired RTL | T23 `02950dc` |
| Receive accepted at full Gen 2x2 rate | 100% | 100% at the partition (`test=workload`, R12g's sign-off) and at the top (T23) | R12g `2c89f94`; T23 `02950dc` |
| Global trigger to all partitions | at most 4 cycles | 3 cycles (top bench) | T23 `02950dc` |
| SLVT share | at most 35% of cells | 5.62% partition (`make check-partition-layout`); top (old RTL) 3.20% of its own cells, 5.49% of all cells with its partitions (`make check-top-layout`) | R12g `f1afec1`; T23 `02950dc` |
| Partition outline | 2:1, 52% utilization, at most 25,600 um2 | 224.64 x 112.32 um (25,231 um2), 52.81% (`make check-partition-layout`) | R12g `f1afec1` |
| Partition pins and SRAMs | by edge, SRAMs in the south band | held by `make check-floorplan` and `make check-partition-layout` (987 signal pins on their edges) | CI; R12g `f1afec1` |
| Scan chains | one domain each, under 1,000 flops | partition: 12 core chains of 928 or 929 flops and the receive chain of 747, 110 lock-up latches each reaching only scan inputs (`make lockup-loads`), flush passed 13 of 13 (`scripts/scan_flush.sh`, the partition's part of `make scan-flush`); top (old RTL): 106 chains with 407 latches, flush passed 12 of 12 and 106 of 106 (`make scan-flush`); the repaired RTL has 114 chains at the top, not flushed yet | R12g `f1afec1`; T23 `02950dc` |
| Top channels | at most 12 um | 10.80 um, no cells in them | T23 `02950dc` |
| Clock trees (plan) | partition skew 111 ps, insertion 350 ps; top 150 ps, 900 ps (SS) | partition 81.5 ps, 252.7 to 334.2 ps; top (old RTL) 101.0 ps, 821.5 ps (`make check-top-layout`, extracted wires) | R12g `f1afec1`; T23 `02950dc` |
| Clock-pin slew | at most 60 ps at typical | partition 22.5 ps, 0 of 12,019 pins over; top (old RTL) 43.0 ps, 0 of 8,415 pins over | R12g `2c89f94`; T23 `02950dc` |
| Size | about 26,000 cells a partition, 223,000 in all (estimates) | 62,398 cells a partition after synthesis (54,921 without buffers and ties, sign-off's count); top (old RTL) 35,165 placed, 432,882 cells in both levels by sign-off's count (`all_levels_cells`) | R12g `2c89f94`; T23 `02950dc` |
| Static IR at 1.25 x peak | at most 3% per instance and rail (0.8% partition, 1.6% top at peak) | partition's own 0.597% (VSS), 0.404% (VDD); top (old RTL): worst instance u_partition_1 VSS 1.367% (estimate, `make ir-per-instance`), top's own 0.767% (VSS) | R12g `2c89f94`; T23 `02950dc` |
| Power | report | partition 47.69 mW at TT on the workload, 18.45 mW of it SRAM (an estimate), 100% of pins annotated (`runs/power_r12g.rst`); T27 403.0 mW with its partitions, 21.5 mW of its own (`runs/power_t27.rst`); top (old RTL) 392.1 mW with its partitions, 20.9 mW of its own (`runs/power_t23.rst`) | R12g `2c89f94`; T27 `92c56fc`; T23 `02950dc` |
| Sign-off | SIGNOFF PASS at both levels | partition: SIGNOFF PASS, 28 checks passed in R12g's whole run with `--record`; top: SIGNOFF PASS on the old RTL (T23, 29 checks); on the repaired partition T27 says SIGNOFF FAIL on slack alone (hold -0.18 ps, 28 checks passed). `runs/signoff.csv` holds R12g's and T27's figures. No release run (`--release`) yet | R12g `2c89f94`; T23 `02950dc` |

## What is closed and what is open

The partition of the repaired RTL, R12g, is **signed off**: its whole
`signoff run` with `--record` says SIGNOFF PASS with 28 checks passed, drc,
lvs, rtl, gatesim, mutants and ir among them (`runs/rtl_repairs.rst`,
section R12g). The top of record, T23, is signed off (SIGNOFF PASS, 29
checks, `runs/top_t23.rst`) but holds the partition of the RTL before the
repairs, so **the design on main is not signed off at the top**.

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
- The partition's layout of the repaired RTL, R12g: the ECO's clock round
  (registers off nets that drive leaf buffers), its slew swaps and its new
  hold round (one buffer on the scan hop that R12f missed by 3.3 ps) took
  it to SIGNOFF PASS. `signoff/pending` is empty.

Still open:

- Sign-off of the top on R12g, then the project's own checks at the top
  and the release. T27, the top from synthesis on R12f's views (which
  differ from R12g's by a median of 0.08 ps and at most 0.89 ps), routed
  with no violation and its GDS merged with R12g's layout. Its whole
  sign-off run with `--record` says SIGNOFF FAIL: 28 checks pass (drc,
  lvs, rtl, gatesim, mutants, ir and clocks among them) and slack fails by
  0.18 ps of hold at FF on `scan_in[109]` (now listed in
  `signoff/pending`); `runs/signoff.csv` holds T27's figures for the top.
  `make flat-timing` fails both fast sessions on the same path; `make
  check-top-layout` (skew 125.1 ps, insertion 878.0 ps at SS), `make
  ir-per-instance` (1.526%, estimate) and the top's scan flush (114 of 114
  chains) pass. The ECO had read that path at +3.3 ps or better from
  another reference register for the port budgets, so its hold round now
  aims port paths at 10 ps. T28, the top from synthesis on R12g's views
  with that round (commit `8913376` for its ECO), reached GDS at 07:21 UTC
  on 2026-12-29: its ECO slowed ten cells (fast hold -4.4 to +4.2 ps,
  setup +12.8 ps at SS), and the hold round found no endpoint under its
  targets by the ECO's reference register. T28 has no sign-off run and no
  flat timing yet; its build is kept outside the repository. The bump sources in
  `signoff/cfe_top.toml` are those of the new die (943.92 x 280.80 um).
- Hold buffers. Hold repair inserts about 6,000 buffers at the top
  (T21: 6,875; T23: 6,029; T24: 5,475 at global route; T26: 6,528), so the
  aim of fewer than 2,000 is missed after three attempts: scan chains
  ordered on the tree with lock-up latches (T7 to T9, from T3's 20,620 to
  about 10,600), hold repair by path class (T10a, 4,995 at the tree), and
  the trim of the tree's ends (T23) with its fine steps (T24). A probe of
  T23's tree before hold repair found 4,431 functional endpoints and 1,738
  partition pins under 0 ps at the fast corner and only 13 scan inputs:
  the buffers go to functional paths, most from the drain arbiter's column
  nodes into its entries, and to port paths into the partitions.
- The top's hold margin was thin on T23: +0.6 ps at FF in sign-off and in
  flat timing, on a scan input in func where only hold is checked. T26
  missed by 0.5 ps at such an input in a run of the timing checks alone.
- The port budgets count from the register nearest the mean clock arrival,
  which the SDC chooses when it is read, so the flow's sessions and
  sign-off can choose different registers. The routed ECO and the timing
  repair at global route read the committed SDC on their own wires
  (commits `477902d`, `385ad83`).
- Clock-gate clock pins read 155 to 240 ps of slew at the typical corner
  after the tree (T12, T13). Sign-off counts only register and latch clock
  pins.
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

The top's figures come from T23: the second clean checkout's top (T15,
commit `f9097b7`) up to placement, then the clock tree and global routing
at four threads and detailed routing at five with `TOP_LIFT_REPEATERS=1`
and `TOP_TRIM_TREE=1`, which are the defaults since `02950dc`. Its whole
sign-off took 3 h 9 min at seven jobs (`runs/top_t23.rst`). T21, the
top of record before it, is kept in `runs/top_t18_t21.rst`.
`scripts/restore_mtime.py` dates each tracked file by its last commit, so
that a clone beside an existing build redoes only the stages whose inputs
changed after it was built, and the view rules keep a view whose content
came out the same with its old date.
