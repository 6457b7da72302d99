# Solstice-CFE build

SHELL := /bin/bash
.DEFAULT_GOAL := test

SIGNOFF ?= signoff
JOBS ?= 8
OUT = build/signoff

include flow/flow.mk

.PHONY: test function function-partition function-top early early-partition early-top \
	check-floorplan check-floorplan-bad signoff views clean

# Checks of every landing
test: function early check-floorplan check-floorplan-bad

function: function-partition function-top

FUNCTION_CHECKS ?= lock,design,bench,mutants

function-partition:
	$(SIGNOFF) run signoff/cfe_partition.toml --only $(FUNCTION_CHECKS) -j $(JOBS) --out $(OUT)/function_cfe_partition

function-top:
	$(SIGNOFF) run signoff/cfe_top.toml --only $(FUNCTION_CHECKS) -j $(JOBS) --out $(OUT)/function_cfe_top

early: early-partition early-top

early-partition: partition-place
	$(SIGNOFF) run signoff/cfe_partition.toml --early $(PARTITION_BUILD)/results/3_3_place_gp.odb -j $(JOBS) \
		--out $(OUT)/early_cfe_partition

# The top's early netlist is synthesized against the placed partition's abstract
early-top: partition-dplace
	$(MAKE) --no-print-directory partition-abstract
	$(MAKE) --no-print-directory top-synth TOP_PARTITION_VIEWS=
	$(SIGNOFF) run signoff/cfe_top.toml --early $(TOP_BUILD)/results/1_2_yosys.v -j $(JOBS) \
		--out $(OUT)/early_cfe_top

# Placed utilization sits below the 52% that the routed partition must reach after repair and the tree
CHECK_UTIL_MIN ?= 44
CHECK_UTIL_MAX ?= 52

check-floorplan: partition-place
	$(PARTITION_ORFS) run RUN_SCRIPT=scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan \
		CHECK_ODB=$(PARTITION_BUILD)/results/3_3_place_gp.odb CHECK_UTIL_MIN=$(CHECK_UTIL_MIN) \
		CHECK_UTIL_MAX=$(CHECK_UTIL_MAX)

# The floorplan check must fail on a damaged copy of the placed partition
check-floorplan-bad: partition-place
	$(PARTITION_ORFS) run RUN_SCRIPT=tests/cases/bad_floorplan.tcl RUN_LOG_NAME_STEM=bad_floorplan \
		BAD_SOURCE=$(PARTITION_BUILD)/results/3_3_place_gp.odb BAD_ODB=$(PARTITION_BUILD)/results/bad_floorplan.odb
	if $(PARTITION_ORFS) run RUN_SCRIPT=scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan_bad \
		CHECK_ODB=$(PARTITION_BUILD)/results/bad_floorplan.odb CHECK_UTIL_MIN=$(CHECK_UTIL_MIN) \
		CHECK_UTIL_MAX=$(CHECK_UTIL_MAX); then \
		echo "check-floorplan-bad: the check passed a damaged floorplan"; exit 1; fi
	grep -q "FAIL u_trace_banks.*orientation R0, expected MY" $(PARTITION_BUILD)/logs/check_floorplan_bad.log
	grep -q "pin rx_valid on the south edge" $(PARTITION_BUILD)/logs/check_floorplan_bad.log
	@echo "check-floorplan-bad: the check failed on the damaged floorplan, as it must"

# Full sign-off from a clean checkout
signoff:
	$(SIGNOFF) run signoff/cfe_partition.toml -j $(JOBS)
	$(SIGNOFF) run signoff/cfe_top.toml -j $(JOBS)

clean:
	rm -rf build/cfe_partition build/cfe_top build/signoff
