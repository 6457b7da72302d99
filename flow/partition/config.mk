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

# Floorplan, with a die twice as wide as high and the core inset by the margin
export DIE_HEIGHT = 110.16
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
export SCAN_CHAINS = core_clk 11 rx_clk 1
export SCAN_CHAIN_MAX = 999
