# cfe_top flow settings

export DESIGN_NAME = cfe_top
export PLATFORM = asap7

# The partition as a hard macro, from the abstract of its placed database
export PARTITION_LEF = $(PARTITION_BUILD)/results/cfe_partition.lef
export PARTITION_SLOW_LIB = $(PARTITION_BUILD)/results/cfe_partition_slow.lib
export PARTITION_FAST_LIB = $(PARTITION_BUILD)/results/cfe_partition_fast.lib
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

# Floorplan, two rows of four partitions around the spine with plain channels between them
export TOP_MARGIN = 4.32
export TOP_CHANNEL = 10.8
export TOP_SPINE = 43.2
PARTITION_SIZE := $(shell awk '/^ *SIZE/ {print $$2, $$4; exit}' $(PARTITION_LEF))
export DIE_AREA := 0 0 \
	$(shell echo "2 * $(TOP_MARGIN) + 4 * $(word 1,$(PARTITION_SIZE)) + 3 * $(TOP_CHANNEL)" | bc) \
	$(shell echo "2 * $(TOP_MARGIN) + 2 * $(word 2,$(PARTITION_SIZE)) + $(TOP_SPINE)" | bc)
export CORE_AREA := $(TOP_MARGIN) $(TOP_MARGIN) \
	$(shell echo "$(TOP_MARGIN) + 4 * $(word 1,$(PARTITION_SIZE)) + 3 * $(TOP_CHANNEL)" | bc) \
	$(shell echo "$(TOP_MARGIN) + 2 * $(word 2,$(PARTITION_SIZE)) + $(TOP_SPINE)" | bc)
export FOOTPRINT_TCL = flow/top/floorplan.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Rows stop short of the channels, so these stay free of cells, taps included
export MACRO_ROWS_HALO_X = 6.0
export MACRO_ROWS_HALO_Y = 1.0

# Scan flops, before the power grid
export POST_FLOORPLAN_TCL = flow/common/scan_swap.tcl

# Power grid, with the M7 straps from the trial grid's drop
export PDN_TCL = flow/top/pdn.tcl
export TOP_M7_WIDTH ?= 0.544
export TOP_M7_PITCH ?= 2.7

# Placement
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = flow/top/scan.tcl
export SCAN_PORT_BUFFER = BUFx4_ASAP7_75t_R
export POST_DETAIL_PLACE_TCL = flow/common/global_connect.tcl

# Clock tree, the trunk and H-tree placed by hand, the trees below the column taps built, then balanced
# against the partitions' insertion delay before timing repair
export PRE_CTS_TCL = flow/top/cts.tcl
export POST_CTS_TCL = flow/top/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export TOP_FUNC_SDC = constraints/cfe_top.func.sdc
export TOP_CLOCK_BUFFER = BUFx12f_ASAP7_75t_L
export TOP_CLOCK_SEGMENT = 120
export TOP_CLOCK_DELAY_BUFFER = BUFx4_ASAP7_75t_L
export TOP_CLOCK_BALANCE_PS = 12
export TOP_CLOCK_BALANCE_ROUNDS = 6
export HOLD_SLACK_MARGIN = 15
export TOP_HOLD_REPAIR ?= 1

# Routing and GDS, with the routed partition's layout once it exists
export ADDITIONAL_GDS = $(wildcard $(PARTITION_BUILD)/results/6_final.gds)
