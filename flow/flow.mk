# Physical design targets

FLOW_HOME ?= /opt/orfs/flow
FLOW_BUILD ?= build
NUM_CORES ?= 8

PARTITION_RTL ?= $(wildcard rtl/common/*.sv) $(wildcard rtl/partition/*.sv)
TOP_RTL ?= $(filter-out rtl/common/sram_256x64.sv,$(wildcard rtl/common/*.sv)) $(wildcard rtl/top/*.sv)

PARTITION_BUILD = $(abspath $(FLOW_BUILD)/cfe_partition)
TOP_BUILD = $(abspath $(FLOW_BUILD)/cfe_top)

# The platform sets DONT_USE_CELLS outright, so only make's command line can add DFFHQx4 (no scan twin)
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*

FLOW_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) \
	NUM_CORES=$(NUM_CORES) 'DONT_USE_CELLS=$(FLOW_DONT_USE)'

flow_dirs = WORK_HOME=$(1) RESULTS_DIR=$(1)/results LOG_DIR=$(1)/logs \
	REPORTS_DIR=$(1)/reports OBJECTS_DIR=$(1)/objects

PARTITION_ORFS = $(FLOW_ORFS) DESIGN_CONFIG=flow/partition/config.mk \
	$(call flow_dirs,$(PARTITION_BUILD)) 'PARTITION_RTL=$(PARTITION_RTL)'

TOP_ORFS = $(FLOW_ORFS) DESIGN_CONFIG=flow/top/config.mk \
	$(call flow_dirs,$(TOP_BUILD)) 'TOP_RTL=$(TOP_RTL)' PARTITION_BUILD=$(PARTITION_BUILD)

.PHONY: partition-synth partition-floorplan partition-place partition-gate partition-dplace \
	partition-report partition-abstract partition-clean \
	top-synth top-floorplan top-place top-report top-clean

# Partition, with the gate after global placement and the report after detailed placement
define partition_gate
	rm -f $(PARTITION_BUILD)/logs/place_gate_$(1).ok
	$(PARTITION_ORFS) run RUN_SCRIPT=flow/common/place_gate.tcl RUN_LOG_NAME_STEM=place_gate_$(1) \
		PLACE_GATE_ODB=$(PARTITION_BUILD)/results/$(1).odb PLACE_GATE_LEGAL=$(2) \
		'PLACE_GATE_SDC=constraints/cfe_partition.func.sdc constraints/cfe_partition.shift.sdc' \
		PLACE_GATE_OK=$(PARTITION_BUILD)/logs/place_gate_$(1).ok
	test -f $(PARTITION_BUILD)/logs/place_gate_$(1).ok
endef

define partition_report
	$(PARTITION_ORFS) run RUN_SCRIPT=flow/common/report_place.tcl RUN_LOG_NAME_STEM=report_place \
		REPORT_ODB=$(PARTITION_BUILD)/results/3_place.odb \
		'REPORT_SDC=constraints/cfe_partition.func.sdc constraints/cfe_partition.shift.sdc'
endef

partition-synth:
	$(PARTITION_ORFS) synth

partition-floorplan: partition-synth
	$(PARTITION_ORFS) floorplan

partition-place: partition-floorplan
	$(PARTITION_ORFS) $(PARTITION_BUILD)/results/3_3_place_gp.odb
	$(call partition_gate,3_3_place_gp,0)

partition-gate:
	$(call partition_gate,3_3_place_gp,0)

partition-dplace: partition-place
	$(PARTITION_ORFS) place
	$(call partition_gate,3_place,1)
	$(partition_report)

partition-report:
	$(partition_report)

# Abstract of the placed partition for the top, one session per corner
PARTITION_VIEWS = $(addprefix $(PARTITION_BUILD)/results/,cfe_partition.lef cfe_partition_slow.lib cfe_partition_fast.lib)

partition-abstract: $(PARTITION_VIEWS)

$(PARTITION_VIEWS) &: $(PARTITION_BUILD)/results/3_place.odb
	$(PARTITION_ORFS) run RUN_SCRIPT=flow/common/write_abstract.tcl RUN_LOG_NAME_STEM=abstract_slow \
		ABSTRACT_SOURCE=3_place CORNERS=slow
	$(PARTITION_ORFS) run RUN_SCRIPT=flow/common/write_abstract.tcl RUN_LOG_NAME_STEM=abstract_fast \
		ABSTRACT_SOURCE=3_place CORNERS=fast

partition-clean:
	rm -rf $(PARTITION_BUILD)

# Top, with the placed partition's abstract
define top_report
	$(TOP_ORFS) run RUN_SCRIPT=flow/common/report_place.tcl RUN_LOG_NAME_STEM=report_place \
		REPORT_ODB=$(TOP_BUILD)/results/3_place.odb \
		'REPORT_SDC=constraints/cfe_top.func.sdc constraints/cfe_top.shift.sdc'
endef

top-synth: $(PARTITION_VIEWS)
	$(TOP_ORFS) synth

top-floorplan: top-synth
	$(TOP_ORFS) floorplan

top-place: top-floorplan
	$(TOP_ORFS) place
	$(top_report)

top-report:
	$(top_report)

top-clean:
	rm -rf $(TOP_BUILD)
