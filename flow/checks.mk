# Layout targets that the sign-off command does not measure

.PHONY: check-partition-layout check-top-layout check-layout-bad lockup-loads lockup-loads-bad

# Targets of the specification and of the plan (clock trees at the slow corner, in the plan's section
# Clock trees)
CHECK_UTIL_TARGET ?= 52
CHECK_UTIL_TOLERANCE ?= 1
CHECK_SLVT_MAX ?= 35
CHECK_CHANNEL_MAX ?= 12
PARTITION_SKEW_MAX_PS ?= 111
PARTITION_LATENCY_MAX_PS ?= 350
TOP_SKEW_MAX_PS ?= 150
TOP_LATENCY_MAX_PS ?= 900

CHECK_TARGETS = CHECK_UTIL_TARGET=$(CHECK_UTIL_TARGET) CHECK_UTIL_TOLERANCE=$(CHECK_UTIL_TOLERANCE) \
	CHECK_SLVT_MAX=$(CHECK_SLVT_MAX) CHECK_CHANNEL_MAX=$(CHECK_CHANNEL_MAX)
PARTITION_CLOCK_LIMITS = CHECK_SKEW_MAX_PS=$(PARTITION_SKEW_MAX_PS) CHECK_LATENCY_MAX_PS=$(PARTITION_LATENCY_MAX_PS)
TOP_CLOCK_LIMITS = CHECK_SKEW_MAX_PS=$(TOP_SKEW_MAX_PS) CHECK_LATENCY_MAX_PS=$(TOP_LATENCY_MAX_PS)

# Final databases. A trial top names its own, as CHECK_TOP_ODB=.../4_cts.odb CHECK_TOP_SPEF=
CHECK_PARTITION_ODB ?= $(PARTITION_RESULTS)/6_final.odb
CHECK_PARTITION_SPEF ?= $(PARTITION_RESULTS)/6_final.spef
CHECK_TOP_ODB ?= $(TOP_RESULTS)/6_final.odb
CHECK_TOP_SPEF ?= $(TOP_RESULTS)/6_final.spef

define check_layout
	$(1) run RUN_SCRIPT=scripts/check_layout.tcl RUN_LOG_NAME_STEM=$(2) CHECK_ODB=$(3) CHECK_SPEF=$(4) \
		CHECK_SDC=$(5) CHECK_PARTITION_ODB=$(6) $(CHECK_TARGETS) \
		$(if $(findstring flow/partition/config.mk,$(1)),$(PARTITION_CLOCK_LIMITS),$(TOP_CLOCK_LIMITS))
endef

check-partition-layout:
	$(call check_layout,$(PARTITION_ORFS),check_layout,$(CHECK_PARTITION_ODB),$(CHECK_PARTITION_SPEF),constraints/cfe_partition.func.sdc,$(CHECK_PARTITION_ODB))

check-top-layout:
	$(call check_layout,$(TOP_ORFS),check_layout,$(CHECK_TOP_ODB),$(CHECK_TOP_SPEF),constraints/cfe_top.func.sdc,$(CHECK_PARTITION_ODB))

# The layout check must fail on damaged copies of both levels and on a missing database
PARTITION_BAD = $(PARTITION_RESULTS)/bad_layout.odb
TOP_BAD = $(TOP_RESULTS)/bad_layout.odb

check-layout-bad:
	$(PARTITION_ORFS) run RUN_SCRIPT=tests/cases/bad_layout.tcl RUN_LOG_NAME_STEM=bad_layout BAD_LEVEL=partition \
		BAD_SOURCE=$(CHECK_PARTITION_ODB) BAD_ODB=$(PARTITION_BAD)
	if $(call check_layout,$(PARTITION_ORFS),check_layout_bad,$(PARTITION_BAD),$(CHECK_PARTITION_SPEF),constraints/cfe_partition.func.sdc,$(CHECK_PARTITION_ODB)); then \
		echo "check-layout-bad: the check passed a damaged partition"; exit 1; fi
	grep -q "FAIL utilization" $(PARTITION_BUILD)/logs/check_layout_bad.log
	grep -q "FAIL SLVT [0-9]" $(PARTITION_BUILD)/logs/check_layout_bad.log
	grep -q "pin rx_valid on the south edge" $(PARTITION_BUILD)/logs/check_layout_bad.log
	grep -q "FAIL core_clk at slow" $(PARTITION_BUILD)/logs/check_layout_bad.log
	$(TOP_ORFS) run RUN_SCRIPT=tests/cases/bad_layout.tcl RUN_LOG_NAME_STEM=bad_layout BAD_LEVEL=top \
		BAD_SOURCE=$(CHECK_TOP_ODB) BAD_ODB=$(TOP_BAD)
	if $(call check_layout,$(TOP_ORFS),check_layout_bad,$(TOP_BAD),$(CHECK_TOP_SPEF),constraints/cfe_top.func.sdc,$(PARTITION_BAD)); then \
		echo "check-layout-bad: the check passed a damaged top"; exit 1; fi
	grep -q "FAIL SLVT [0-9]" $(TOP_BUILD)/logs/check_layout_bad.log
	grep -q "FAIL SLVT in all" $(TOP_BUILD)/logs/check_layout_bad.log
	grep -q "FAIL channel u_partition_0 to u_partition_1 .* at most" $(TOP_BUILD)/logs/check_layout_bad.log
	grep -q "FAIL channel u_partition_2 to u_partition_3 holds 1 cells" $(TOP_BUILD)/logs/check_layout_bad.log
	grep -q "port xtrig_out on the north edge" $(TOP_BUILD)/logs/check_layout_bad.log
	grep -q "FAIL core_clk at slow" $(TOP_BUILD)/logs/check_layout_bad.log
	if $(call check_layout,$(PARTITION_ORFS),check_layout_missing,$(PARTITION_RESULTS)/missing.odb,,constraints/cfe_partition.func.sdc,); then \
		echo "check-layout-bad: the check passed a missing database"; exit 1; fi
	grep -q "FAIL database" $(PARTITION_BUILD)/logs/check_layout_missing.log
	@echo "check-layout-bad: the check failed on both damaged levels and on a missing database, as it must"


# Lock-up latches of the partition's chains reach only scan inputs and scan_out ports. It stood in for the
# sign-off command's rtl check while that check paired R11's lock-up latches with functional registers; the
# check passes on R12e's final database, and this one stays as a check of the chains' structure.
lockup-loads:
	$(PARTITION_ORFS) run RUN_SCRIPT=scripts/lockup_loads.tcl RUN_LOG_NAME_STEM=lockup_loads \
		CHECK_ODB=$(CHECK_PARTITION_ODB)

# The latch check must fail on a copy where one latch drives a functional D pin, and on a missing database
LOCKUP_BAD = $(PARTITION_RESULTS)/bad_lockup.odb

lockup-loads-bad:
	$(PARTITION_ORFS) run RUN_SCRIPT=tests/cases/bad_lockup.tcl RUN_LOG_NAME_STEM=bad_lockup \
		BAD_SOURCE=$(CHECK_PARTITION_ODB) BAD_ODB=$(LOCKUP_BAD)
	if $(PARTITION_ORFS) run RUN_SCRIPT=scripts/lockup_loads.tcl RUN_LOG_NAME_STEM=lockup_loads_bad \
		CHECK_ODB=$(LOCKUP_BAD); then echo "lockup-loads-bad: the check passed a latch on a D pin"; exit 1; fi
	grep -q 'FAIL scan_lockup_0_1 reaches pin u_cfg_decoder.ready.*/D SDF' $(PARTITION_BUILD)/logs/lockup_loads_bad.log
	if $(PARTITION_ORFS) run RUN_SCRIPT=scripts/lockup_loads.tcl RUN_LOG_NAME_STEM=lockup_loads_missing \
		CHECK_ODB=$(PARTITION_RESULTS)/missing.odb; then echo "lockup-loads-bad: the check passed a missing database"; exit 1; fi
	grep -q "FAIL no database" $(PARTITION_BUILD)/logs/lockup_loads_missing.log
	@echo "lockup-loads-bad: the check failed on the damaged copy and on a missing database, as it must"
