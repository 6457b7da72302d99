# cfe_partition flow settings

export DESIGN_NAME = cfe_partition
export PLATFORM = asap7

# Synthesis at the slow corner
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(PARTITION_RTL)
export SDC_FILE = constraints/cfe_partition.func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1111
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# SRAM banks
export SRAM_LEF = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export SRAM_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export ADDITIONAL_LEFS = $(SRAM_LEF)
export ADDITIONAL_LIBS = $(SRAM_LIB)

# Corners for repair and reports
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIB)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(SRAM_LIB)

# Floorplan, with a die twice as wide as high and the core inset by the margin. The height is the largest
# multiple of 2.16 um whose die stays within the die-area limit of 25,600 um2 (R11's cells, taps and SRAM of
# 12,541 um2 project 52.7% on its core).
export DIE_HEIGHT = 112.32
export DIE_MARGIN = 2.16
export DIE_AREA := 0 0 $(shell echo "2 * $(DIE_HEIGHT)" | bc) $(DIE_HEIGHT)
export CORE_AREA := $(DIE_MARGIN) $(DIE_MARGIN) \
	$(shell echo "2 * $(DIE_HEIGHT) - $(DIE_MARGIN)" | bc) \
	$(shell echo "$(DIE_HEIGHT) - $(DIE_MARGIN)" | bc)
export FOOTPRINT_TCL = flow/partition/floorplan.tcl
export SRAM_END_GAP = 18
export SRAM_CHANNEL = 18
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Scan flops, before the power grid
export POST_FLOORPLAN_TCL = flow/common/scan_swap.tcl

# Power grid
export PDN_TCL = flow/partition/pdn.tcl

# Placement, with the chains stitched after global placement
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = flow/partition/global_place.tcl
export POST_DETAIL_PLACE_TCL = flow/common/global_connect.tcl
export SCAN_CHAINS = core_clk 12 rx_clk 1
export SCAN_CHAIN_MAX = 999

# Clock tree, with the SRAM clock pins hung on the register tree afterwards
export PRE_CTS_TCL = flow/partition/cts.tcl
export POST_CTS_TCL = flow/partition/post_cts.tcl
export PARTITION_FUNC_SDC = constraints/cfe_partition.func.sdc
export SRAM_CLOCK_BUFFER = BUFx12_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
# Half-perimeter in um above which a register leaf is split after the tree is built
export PARTITION_LEAF_SPAN_UM = 24
# Clusters of 12 sinks within 20 um. Run R6's leaves of 16 sinks within 35 um straddled the SRAM channels
# and reached 114.7 ps of clock-pin slew at typical once routed.
export CTS_ARGS = -sink_clustering_enable -sink_clustering_size 12 -sink_clustering_max_diameter 20 \
	-repair_clock_nets -balance_levels -buf_list BUFx12_ASAP7_75t_L

# Repair margins in ps, for both corners. The partition must close with 10 ps of setup and hold slack at
# sign-off, since flat timing reads a few ps worse across the boundary. Run R6 came out 7.6 ps under its
# setup margin of 10 and 3.8 ps under its hold margin of 15. A hold margin of 20, with the readback inputs'
# -20 ps, took 11,089 hold buffers on R6's placement against 6,961 at 15 without them.
export SETUP_SLACK_MARGIN = 20
export HOLD_SLACK_MARGIN = 15

# Slew and capacitance margins in percent, since extracted slews came out up to 9% over the global-route
# estimate on the long readback and SRAM wires
export SLEW_MARGIN = 25
export CAP_MARGIN = 10

# Routing
export PRE_GLOBAL_ROUTE_TCL = flow/common/global_route.tcl
export FILL_CELLS = FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L
export SKIP_REPORT_METRICS = 1

# The kit's fakeram has an abstract and no layout, so it stays a black box in the GDS
export GDS_ALLOW_EMPTY = fakeram_256x64
