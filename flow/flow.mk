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
	partition-report partition-cts partition-grt partition-route partition-eco partition-final \
	partition-views partition-abstract partition-stage-report partition-image partition-clean \
	top-synth top-floorplan top-place top-report top-stage-report top-image top-clean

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

# Clock tree, with timing repaired at both corners in its POST_CTS_TCL
PARTITION_RESULTS = $(PARTITION_BUILD)/results

partition-cts:
	$(PARTITION_ORFS) $(PARTITION_RESULTS)/4_cts.odb

# Global and detailed route, fill cells, then the ECO round on the routed database
partition-grt: partition-cts
	$(PARTITION_ORFS) $(PARTITION_RESULTS)/5_1_grt.odb

partition-route: partition-grt
	$(PARTITION_ORFS) $(PARTITION_RESULTS)/5_3_fillcell.odb $(PARTITION_RESULTS)/5_route.sdc
	$(MAKE) --no-print-directory partition-eco

partition-eco: $(PARTITION_RESULTS)/5_route.odb

# The ECO on the routed partition. Its swaps aim at 12 ps of slack at both corners, since the partition must
# close with 10 ps and run R8 came out of routing at +2.6 ps of setup (slow) and +8.9 ps of hold (fast). With
# PARTITION_ECO_CLOCK=1 a first round makes the clock edits of PARTITION_ECO_CLOCK_TCL on freshly extracted
# wires and routes the nets that they touch: flow/partition/eco_trunk.tcl moves registers and latches off
# nets that drive leaf buffers (R12's clock-pin slew miss), and flow/partition/eco_clock.tcl splits slow
# leaves and lifts late port registers (R7). The last round repairs slew and slack on freshly extracted
# wires: ECO_REPAIR=vt only swaps threshold voltages, which keeps every wire, 1 is the full round, which
# runs the detailed router over the block again, and 0 only reports. The defaults give R12's flow; R6's
# had no clock round, and eco_clock.tcl with the full repair gave R7, whose sign-off was worse
# (runs/partition_r7.rst).
PARTITION_ECO_CLOCK ?= 1
PARTITION_ECO_CLOCK_TCL ?= flow/partition/eco_trunk.tcl
ECO_REPAIR ?= vt
ECO_CLOCK_VARS = ECO_REPAIR=edit ECO_EDIT_TCL=$(PARTITION_ECO_CLOCK_TCL) ECO_CLOCK_SLEW_PS=50 \
	ECO_PORT_LATE_PS=35 ECO_SOURCE=5_3_fillcell.odb ECO_SPEF=$(PARTITION_BUILD)/objects/5_4_clock.spef \
	ECO_SLEW_MARGIN=20 ECO_STEM=5_4_clock
ECO_INPUT = $(if $(filter 1,$(PARTITION_ECO_CLOCK)),5_4_clock,5_3_fillcell)
ECO_VARS = ECO_REPAIR=$(ECO_REPAIR) ECO_SOURCE=$(ECO_INPUT).odb ECO_SPEF=$(PARTITION_BUILD)/objects/5_4_eco.spef \
	ECO_SLEW_MARGIN=20 ECO_STEM=5_4_eco ECO_SETUP_TARGET_PS=12 ECO_HOLD_TARGET_PS=12 $(if $(filter 1,$(PARTITION_ECO_CLOCK)),ECO_MARKERS=5_4_clock_drc.rpt)

# One ECO session, as eco_session,ORFS,STEM,VARIABLES,TARGET. When the router stops on DRT-1231, the session
# names the instances in objects/STEM.drop, and a second session drops the wires around them before routing.
define eco_session
	$(1) run RUN_SCRIPT=flow/common/eco.tcl RUN_LOG_NAME_STEM=$(2) $(3) ECO_TARGET=$(4) \
		ECO_DROP_FILE=$(dir $(4))../objects/$(2).drop || \
	{ test -s $(dir $(4))../objects/$(2).drop && \
	  $(1) run RUN_SCRIPT=flow/common/eco.tcl RUN_LOG_NAME_STEM=$(2)_again $(3) ECO_TARGET=$(4) \
		ECO_DROP_FILE=$(dir $(4))../objects/$(2).drop; }
	test -f $(4)
endef

$(PARTITION_RESULTS)/5_4_clock.odb: $(PARTITION_RESULTS)/5_3_fillcell.odb flow/common/eco.tcl \
		$(PARTITION_ECO_CLOCK_TCL) flow/common/split_leaves.tcl
	$(PARTITION_ORFS) run RUN_SCRIPT=flow/common/extract.tcl RUN_LOG_NAME_STEM=5_4_clock_extract $(ECO_CLOCK_VARS)
	$(call eco_session,$(PARTITION_ORFS),5_4_clock,$(ECO_CLOCK_VARS),$@)

# With PARTITION_ECO_HOLD=1 the threshold-voltage round writes 5_4_vt.odb, and a last round on freshly
# extracted wires puts a delay buffer ahead of each endpoint still under ECO_HOLD_TARGET_PS of hold (R12f
# left one scan hop at -3.3 ps at FF with no slower cell to swap to) and routes the nets that it touches.
PARTITION_ECO_HOLD ?= 1
ECO_VT_TARGET = $(if $(filter 1,$(PARTITION_ECO_HOLD)),5_4_vt,5_route)
ECO_HOLD_VARS = ECO_REPAIR=hold ECO_SOURCE=5_4_vt.odb ECO_SPEF=$(PARTITION_BUILD)/objects/5_4_hold.spef \
	ECO_SLEW_MARGIN=20 ECO_STEM=5_4_hold ECO_HOLD_TARGET_PS=5 ECO_HOLD_SETUP_ROOM_PS=60 \
	$(if $(filter 1,$(PARTITION_ECO_CLOCK)),ECO_MARKERS=5_4_clock_drc.rpt)

$(PARTITION_RESULTS)/$(ECO_VT_TARGET).odb: $(PARTITION_RESULTS)/$(ECO_INPUT).odb flow/common/eco.tcl
	$(PARTITION_ORFS) run RUN_SCRIPT=flow/common/extract.tcl RUN_LOG_NAME_STEM=5_4_extract $(ECO_VARS)
	$(call eco_session,$(PARTITION_ORFS),5_4_eco,$(ECO_VARS),$@)

ifeq ($(PARTITION_ECO_HOLD),1)
$(PARTITION_RESULTS)/5_route.odb: $(PARTITION_RESULTS)/5_4_vt.odb flow/common/eco.tcl
	$(PARTITION_ORFS) run RUN_SCRIPT=flow/common/extract.tcl RUN_LOG_NAME_STEM=5_4_hold_extract $(ECO_HOLD_VARS)
	$(call eco_session,$(PARTITION_ORFS),5_4_hold,$(ECO_HOLD_VARS),$@)
endif

# Final report, extraction and GDS
partition-final: partition-route
	$(PARTITION_ORFS) finish
	test -f $(PARTITION_RESULTS)/6_final.gds

# Views of the routed partition for the top, one session per corner
PARTITION_VIEWS = $(addprefix $(PARTITION_RESULTS)/,cfe_partition.lef cfe_partition_slow.lib \
	cfe_partition_fast.lib cfe_partition_typical.lib)

# Views are written over the old ones, and a view whose content came out the same gets its old file back,
# date and all, so that the stages that read it (the top's synthesis reads the Liberty views) are not redone
# for a new date alone. A stamp beside the views records when they were last written.
define views_keep_before
	for file in $(1); do if [ -f $$file ]; then cp -p $$file $$file.prev; fi; done
endef

define views_keep_after
	for file in $(1); do \
		test -s $$file || { echo "views: $$file was not written"; exit 1; }; \
		if [ -f $$file.prev ] && cmp -s $$file $$file.prev; then mv -f $$file.prev $$file; \
			echo "views: $$file unchanged, its date kept"; \
		else rm -f $$file.prev; echo "views: $$file written anew"; fi; \
	done
endef

# The early top's abstract of the placed partition takes the same file names, so views from any stage but
# 6_final are written again
PARTITION_VIEWS_STAMP = $(PARTITION_RESULTS)/views.stamp

partition-views:
	grep -qx 6_final $(PARTITION_RESULTS)/views_source 2>/dev/null || rm -f $(PARTITION_VIEWS) $(PARTITION_VIEWS_STAMP)
	$(MAKE) --no-print-directory $(PARTITION_VIEWS_STAMP)

$(PARTITION_VIEWS_STAMP): $(PARTITION_RESULTS)/6_final.odb $(PARTITION_RESULTS)/6_final.spef \
	flow/common/write_abstract.tcl flow/common/earliest_arcs.py flow/common/derated_checks.py
	$(call views_keep_before,$(PARTITION_VIEWS))
	$(foreach corner,slow fast typical,$(PARTITION_ORFS) run RUN_SCRIPT=flow/common/write_abstract.tcl \
		RUN_LOG_NAME_STEM=abstract_$(corner) ABSTRACT_SOURCE=6_final CORNERS=$(corner) \
		ABSTRACT_SDC=constraints/cfe_partition.func.sdc ABSTRACT_SPEF=$(PARTITION_RESULTS)/6_final.spef &&) true
	$(call views_keep_after,$(PARTITION_VIEWS))
	touch $@

# Abstract of the placed partition, for a top that starts before the partition is routed
partition-abstract:
	$(PARTITION_ORFS) run RUN_SCRIPT=flow/common/write_abstract.tcl RUN_LOG_NAME_STEM=abstract_slow \
		ABSTRACT_SOURCE=3_place CORNERS=slow
	$(PARTITION_ORFS) run RUN_SCRIPT=flow/common/write_abstract.tcl RUN_LOG_NAME_STEM=abstract_fast \
		ABSTRACT_SOURCE=3_place CORNERS=fast
	$(PARTITION_ORFS) run RUN_SCRIPT=flow/common/write_abstract.tcl RUN_LOG_NAME_STEM=abstract_typical \
		ABSTRACT_SOURCE=3_place CORNERS=typical

# Slack, tree and area of one stage, as REPORT_STAGE=4_cts, 5_1_grt or 6_final
REPORT_STAGE ?= 6_final

partition-stage-report:
	$(PARTITION_ORFS) run RUN_SCRIPT=flow/common/report_stage.tcl RUN_LOG_NAME_STEM=report_$(REPORT_STAGE) \
		REPORT_STAGE=$(REPORT_STAGE) REPORT_SDC=constraints/cfe_partition.func.sdc \
		$(if $(filter 6_%,$(REPORT_STAGE)),REPORT_SPEF=$(PARTITION_RESULTS)/6_final.spef)

# Picture of the routed partition
partition-image: $(PARTITION_RESULTS)/6_final.gds
	klayout -zz -rd gds=$< -rd image=$(PARTITION_BUILD)/partition.png \
		-rd layers=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp -r flow/common/layout_image.py

partition-clean:
	rm -rf $(PARTITION_BUILD)

# Top, with the routed partition's views by default. An early top names others with TOP_PARTITION_VIEWS=
TOP_RESULTS = $(TOP_BUILD)/results
TOP_PARTITION_VIEWS ?= partition-views

.PHONY: top-cts top-grt top-route top-eco top-final

define top_report
	$(TOP_ORFS) run RUN_SCRIPT=flow/common/report_place.tcl RUN_LOG_NAME_STEM=report_place \
		REPORT_ODB=$(TOP_RESULTS)/3_place.odb \
		'REPORT_SDC=constraints/cfe_top.func.sdc constraints/cfe_top.shift.sdc'
endef

top-synth: $(TOP_PARTITION_VIEWS)
	$(TOP_ORFS) synth

top-floorplan: top-synth
	$(TOP_ORFS) floorplan

top-place: top-floorplan
	$(TOP_ORFS) place
	$(top_report)

top-report:
	$(top_report)

# Clock tree of flow/top/cts.tcl, with timing repaired at both corners in flow/top/post_cts.tcl
top-cts: top-place
	$(TOP_ORFS) $(TOP_RESULTS)/4_cts.odb

# Global route alone first, so that overflow stops the run ahead of detailed routing
top-grt: top-cts
	$(TOP_ORFS) $(TOP_RESULTS)/5_1_grt.odb
	$(MAKE) --no-print-directory $(TOP_RESULTS)/5_1_grt_repair.done

# Timing repair on the global routes in a session of its own, which reads the committed SDC and writes
# 5_1_grt.odb again; the stage's database before it is kept as 5_1_grt_routed.odb
$(TOP_RESULTS)/5_1_grt_repair.done: $(TOP_RESULTS)/5_1_grt.odb flow/top/grt_repair.tcl
	cp $(TOP_RESULTS)/5_1_grt.odb $(TOP_RESULTS)/5_1_grt_routed.odb
	$(TOP_ORFS) run RUN_SCRIPT=flow/top/grt_repair.tcl RUN_LOG_NAME_STEM=5_1_grt_repair \
		GRT_REPAIR_SOURCE=5_1_grt_routed.odb
	touch $@

top-route: top-grt
	$(TOP_ORFS) $(TOP_RESULTS)/5_3_fillcell.odb $(TOP_RESULTS)/5_route.sdc
	$(MAKE) --no-print-directory top-eco

# ECO round on the routed top, on its extracted wires. TOP_ECO_REPAIR=vt swaps threshold voltages only,
# faster on failing setup paths and slower on failing hold paths, which keeps every wire; 1 is the full
# round, which runs the detailed router over the whole top again; 0 only reports.
TOP_ECO_REPAIR ?= vt
# The hold swaps aim at 3 ps and downsize regular-threshold buffers where no faster cell is left to slow,
# since T26's sign-off read a scan input 0.4 ps worse than the ECO did (-0.5 ps), from another reference
# register for the port budgets.
# With TOP_ECO_CLOCK=1 a first round puts a buffer ahead of register and latch clock pins whose slew is over
# 50 ps at the slow corner, on freshly extracted wires (flow/top/eco_clock_slew.tcl): T28 failed sign-off with
# two such pins at 65.7 ps at the typical corner, against 60 ps, 92 um from the rest of their net.
TOP_ECO_CLOCK ?= 1
TOP_ECO_CLOCK_TCL ?= flow/top/eco_clock_slew.tcl
TOP_ECO_CLOCK_VARS = ECO_REPAIR=edit ECO_EDIT_TCL=$(TOP_ECO_CLOCK_TCL) ECO_CLOCK_SLEW_PS=50 \
	ECO_SOURCE=5_3_fillcell.odb ECO_SPEF=$(TOP_BUILD)/objects/5_4_clock.spef ECO_SLEW_MARGIN=20 \
	ECO_STEM=5_4_clock ECO_SDC=constraints/cfe_top.func.sdc
TOP_ECO_INPUT = $(if $(filter 1,$(TOP_ECO_CLOCK)),5_4_clock,5_3_fillcell)
TOP_ECO_VARS = ECO_REPAIR=$(TOP_ECO_REPAIR) ECO_SOURCE=$(TOP_ECO_INPUT).odb ECO_SPEF=$(TOP_BUILD)/objects/5_4_eco.spef \
	ECO_SLEW_MARGIN=20 ECO_STEM=5_4_eco ECO_SDC=constraints/cfe_top.func.sdc ECO_HOLD_TARGET_PS=3 ECO_HOLD_DOWNSIZE=1 \
	$(if $(filter 1,$(TOP_ECO_CLOCK)),ECO_MARKERS=5_4_clock_drc.rpt)

top-eco: $(TOP_RESULTS)/5_route.odb

# With TOP_ECO_HOLD=1 the threshold-voltage round writes 5_4_vt.odb, and the hold round of the partition
# follows on freshly extracted wires, with the committed SDC, for endpoints still under 3 ps of hold and
# paths from input ports under 10 ps, since T27's flat timing read scan_in[109] 3.5 ps worse than its ECO
TOP_ECO_HOLD ?= 1
TOP_ECO_VT_TARGET = $(if $(filter 1,$(TOP_ECO_HOLD)),5_4_vt,5_route)
TOP_ECO_HOLD_VARS = ECO_REPAIR=hold ECO_SOURCE=5_4_vt.odb ECO_SPEF=$(TOP_BUILD)/objects/5_4_hold.spef \
	ECO_SLEW_MARGIN=20 ECO_STEM=5_4_hold ECO_SDC=constraints/cfe_top.func.sdc ECO_HOLD_TARGET_PS=3 \
	ECO_HOLD_PORT_TARGET_PS=10 ECO_HOLD_MAX_BUFFERS=400 ECO_HOLD_SETUP_ROOM_PS=60 \
	$(if $(filter 1,$(TOP_ECO_CLOCK)),ECO_MARKERS=5_4_clock_drc.rpt)

$(TOP_RESULTS)/5_4_clock.odb: $(TOP_RESULTS)/5_3_fillcell.odb flow/common/eco.tcl $(TOP_ECO_CLOCK_TCL)
	$(TOP_ORFS) run RUN_SCRIPT=flow/common/extract.tcl RUN_LOG_NAME_STEM=5_4_clock_extract $(TOP_ECO_CLOCK_VARS)
	$(call eco_session,$(TOP_ORFS),5_4_clock,$(TOP_ECO_CLOCK_VARS),$@)

$(TOP_RESULTS)/$(TOP_ECO_VT_TARGET).odb: $(TOP_RESULTS)/$(TOP_ECO_INPUT).odb flow/common/eco.tcl
	$(TOP_ORFS) run RUN_SCRIPT=flow/common/extract.tcl RUN_LOG_NAME_STEM=5_4_extract $(TOP_ECO_VARS)
	$(call eco_session,$(TOP_ORFS),5_4_eco,$(TOP_ECO_VARS),$@)

ifeq ($(TOP_ECO_HOLD),1)
$(TOP_RESULTS)/5_route.odb: $(TOP_RESULTS)/5_4_vt.odb flow/common/eco.tcl
	$(TOP_ORFS) run RUN_SCRIPT=flow/common/extract.tcl RUN_LOG_NAME_STEM=5_4_hold_extract $(TOP_ECO_HOLD_VARS)
	$(call eco_session,$(TOP_ORFS),5_4_hold,$(TOP_ECO_HOLD_VARS),$@)
endif

top-final: top-route
	$(TOP_ORFS) finish
	test -f $(TOP_RESULTS)/6_final.gds

# Slack, tree and area of one stage of the top, as for the partition
top-stage-report:
	$(TOP_ORFS) run RUN_SCRIPT=flow/common/report_stage.tcl RUN_LOG_NAME_STEM=report_$(REPORT_STAGE) \
		REPORT_STAGE=$(REPORT_STAGE) REPORT_SDC=constraints/cfe_top.func.sdc \
		$(if $(filter 6_%,$(REPORT_STAGE)),REPORT_SPEF=$(TOP_RESULTS)/6_final.spef)

# Picture of the routed top, with its partitions' layout merged, and a small one for the README
top-image: $(TOP_RESULTS)/6_final.gds
	klayout -zz -rd gds=$< -rd image=$(TOP_BUILD)/top.png \
		-rd layers=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp -r flow/common/layout_image.py
	klayout -zz -rd gds=$< -rd image=$(TOP_BUILD)/top_small.png -rd width=800 \
		-rd layers=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp -r flow/common/layout_image.py

top-clean:
	rm -rf $(TOP_BUILD)
