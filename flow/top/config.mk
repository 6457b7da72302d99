# cfe_top flow settings

export DESIGN_NAME = cfe_top
export PLATFORM = asap7

# The partition as a hard macro, from the abstract of its placed database
export PARTITION_LEF = $(PARTITION_BUILD)/results/cfe_partition.lef
export PARTITION_SLOW_LIB = $(PARTITION_BUILD)/results/cfe_partition_slow.lib
export PARTITION_FAST_LIB = $(PARTITION_BUILD)/results/cfe_partition_fast.lib
export PARTITION_TYPICAL_LIB = $(PARTITION_BUILD)/results/cfe_partition_typical.lib
export ADDITIONAL_LEFS = $(PARTITION_LEF)
export ADDITIONAL_LIBS = $(PARTITION_SLOW_LIB)

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(TOP_RTL)
export SDC_FILE = constraints/cfe_top.func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1111
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# Corners for repair and reports
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PARTITION_SLOW_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PARTITION_FAST_LIB)

# Typical corner, for the hand-off view only
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(PARTITION_TYPICAL_LIB)

# Floorplan, two rows of four partitions around the spine with plain channels between them, and a strip of
# rows between the partitions and the core's edge for the port buffers of the receive and readback ports
export TOP_MARGIN = 1.08
export TOP_STRIP = 5.4
export TOP_CHANNEL = 10.8
export TOP_SPINE = 43.2
PARTITION_SIZE := $(shell awk '/^ *SIZE/ {print $$2, $$4; exit}' $(PARTITION_LEF))
TOP_CORE_WIDTH := $(shell echo "2 * $(TOP_STRIP) + 4 * $(word 1,$(PARTITION_SIZE)) + 3 * $(TOP_CHANNEL)" | bc)
TOP_CORE_HEIGHT := $(shell echo "2 * $(TOP_STRIP) + 2 * $(word 2,$(PARTITION_SIZE)) + $(TOP_SPINE)" | bc)
export DIE_AREA := 0 0 \
	$(shell echo "2 * $(TOP_MARGIN) + $(TOP_CORE_WIDTH)" | bc) \
	$(shell echo "2 * $(TOP_MARGIN) + $(TOP_CORE_HEIGHT)" | bc)
export CORE_AREA := $(TOP_MARGIN) $(TOP_MARGIN) \
	$(shell echo "$(TOP_MARGIN) + $(TOP_CORE_WIDTH)" | bc) \
	$(shell echo "$(TOP_MARGIN) + $(TOP_CORE_HEIGHT)" | bc)
export FOOTPRINT_TCL = flow/top/floorplan.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Rows stop 1 um short of the partitions, and flow/top/channels.tcl takes the rows and taps out of the
# channels, which stay free of cells
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0
export POST_TAPCELL_TCL = flow/top/channels.tcl

# Scan flops, before the power grid
export POST_FLOORPLAN_TCL = flow/common/scan_swap.tcl

# Power grid. M7 straps of the widest width, each net every 1.632 um, cover two thirds of M7, since the
# trial grid showed the drop falling only slowly with the strap count.
export PDN_TCL = flow/top/pdn.tcl
export TOP_M7_WIDTH ?= 0.544
export TOP_M7_SPACING ?= 0.272
export TOP_M7_PITCH ?= 1.632

# Placement
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = flow/top/scan.tcl
export SCAN_PORT_BUFFER = BUFx4_ASAP7_75t_R
export POST_DETAIL_PLACE_TCL = flow/common/global_connect.tcl

# Clock tree, the top registers and clock gates by the tree builder, then the partitions on a trunk and
# H-tree from the port, balanced against their insertion delay before timing repair
export PRE_CTS_TCL = flow/top/cts.tcl
export POST_CTS_TCL = flow/top/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_ARGS = -sink_clustering_enable -sink_clustering_size 16 -sink_clustering_max_diameter 35 \
	-repair_clock_nets -balance_levels -buf_list BUFx12_ASAP7_75t_L
export TOP_FUNC_SDC = constraints/cfe_top.func.sdc
export TOP_CLOCK_BUFFER = BUFx12f_ASAP7_75t_L
export TOP_CLOCK_SEGMENT = 120
export TOP_CLOCK_DELAY_BUFFER = BUFx4_ASAP7_75t_L
export TOP_CLOCK_DELAY_PS = 20
export TOP_CLOCK_BALANCE_PS = 12
export TOP_CLOCK_BALANCE_ROUNDS = 6
# Groups of port registers that clock more than this after the mean are made faster after the tree
export TOP_PORT_LATE_PS ?= 15
# Repeaters chained from a leaf are hung beside it after the tree when 1
export TOP_LIFT_REPEATERS ?= 1
# The ends of the register tree are trimmed after the port balance when 1 (flow/top/trim_tree.tcl): groups
# more than TOP_TRIM_PS from the mean, gated ones by their delay buffers and clock pins, free ones by joining
# a leaf of the body within TOP_TRIM_REACH um.
# Both are on by default since trial T23, built with them from T15's placement: on its extracted wires the
# plan's top tree passed at the slow corner (skew 101.0 ps, insertion 720.5 to 821.5 ps), where T21, built
# without them, read 212.6 ps and 937.9 ps. T23 routed with 0 violations, with +48.5 ps of setup and +1.2 ps
# of hold after its routed ECO.
export TOP_TRIM_TREE ?= 1
export TOP_TRIM_PS ?= 55
export TOP_TRIM_REACH ?= 60
export TOP_TRIM_ROUNDS ?= 6
export TOP_TRIM_FANOUT ?= 16
# Fine steps on gates and free leaves more than TOP_TRIM_FINE_PS from the mean (0 for none): delay buffers of
# about TOP_TRIM_DELAY_PS each ahead of early ones, the super-low threshold voltage for late ones
export TOP_TRIM_FINE_PS ?= 0
export TOP_TRIM_DELAY_PS ?= 30
# Leaves are split above 35 um. In T9's routed top, unsplit leaves of 62 to 77 um read at most 38 ps of
# clock slew at the typical corner, those of 89 to 108 um up to 59 ps, and those of 131 um and more 75 to
# 211 ps. Every part adds a load to the net above its leaf, so leaf buffers far from their driver get a copy
# of it (TOP_FAR_LOAD_RADIUS). T11c, with leaves split above 70 um, missed hold by 33.6 ps at the fast
# corner after the tree, and T11d, above 35 um, by 16.3 ps.
export TOP_LEAF_SPAN ?= 35
export TOP_FAR_LOAD_RADIUS ?= 50
export TOP_LEAF_OFFSET ?= 15
# Run T3 missed setup by 27.8 ps on trace_ready and hold by 8.9 ps (slow) and 7.1 ps (fast) at sign-off,
# with margins of 10 and 15 ps, and 27 pins broke the 320 ps slew limit on the routed wires at a slew
# margin of 20%. The margins below cover those differences.
export SETUP_SLACK_MARGIN = 25
export HOLD_SLACK_MARGIN = 22
export TOP_SCAN_HOLD_MARGIN ?= 10
export SLEW_MARGIN = 35
# T11d's one capacitance miss, _20338_/Y (24.86 fF against 23.04 fF), read 17.8 fF on the global routes,
# so the routed net had 40% more than the repair saw.
export CAP_MARGIN = 30
# Fanout is limited to 32 in the repair after the tree (flow/top/post_cts.tcl). T15's output-stage enable net,
# 146 loads on one BUFx16f, read 136 ps of slew at global route and 358 ps on its routed wires, over the
# 320 ps limit, with 229 ps of wire delay on the worst setup path. T19 and T21 carried the limit through
# global route with no signal net over 40 pins and hold met.
export TOP_MAX_FANOUT ?= 32
export TOP_HOLD_REPAIR ?= 1
export TOP_HOLD_CELLS ?= 1

# Routing and GDS, with the routed partition's layout once it exists
export PRE_GLOBAL_ROUTE_TCL = flow/top/global_route.tcl
export FILL_CELLS = FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L
# Detailed routing stops after 24 iterations. T25 was down to one M3 spacing marker at the 21st and held it
# past the 60th, single-threaded late iterations of up to 80 minutes, so the ECO round routes the nets at
# the markers again instead.
export DETAILED_ROUTE_END_ITERATION = 24
export SKIP_REPORT_METRICS = 1
export ADDITIONAL_GDS = $(wildcard $(PARTITION_BUILD)/results/6_final.gds)
