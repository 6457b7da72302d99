# Solstice-CFE build

SHELL := /bin/bash
.DEFAULT_GOAL := test

SIGNOFF ?= signoff
JOBS ?= 8
OUT = build/signoff

include flow/flow.mk
include flow/checks.mk
include flow/views.mk

.PHONY: test function function-partition function-top early early-partition early-top \
	check-floorplan check-floorplan-bad four-state four-state-bad scan-flush scan-flush-bad bump-sources bump-sources-check \
	derated-checks derated-checks-bad flat-timing flat-timing-bad ir-per-instance ir-per-instance-bad drop-maps power-report power-report-bad signoff signoff-partition signoff-top \
	signoff-scripts clean

# Checks of every landing
test: function early check-floorplan check-floorplan-bad four-state four-state-bad derated-checks derated-checks-bad

function: function-partition function-top

FUNCTION_CHECKS ?= lock,design,bench,mutants,coverage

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

# Four-state reset check of the top's RTL, and its failure on a copy without one register's reset
four-state:
	scripts/four_state.sh --work build/four_state

four-state-bad:
	scripts/four_state.sh --bad --work build/four_state_bad

# The views' derated input checks: a small view rewritten as the checks file says, and the script's failure
# on an unparsed checks line, an empty checks file, a table where a scalar is expected and a view with no check
DERATED_CASES = tests/cases/derated
DERATED_WORK = build/derated_checks

derated-checks:
	rm -rf $(DERATED_WORK) && mkdir -p $(DERATED_WORK)
	cp $(DERATED_CASES)/view.lib $(DERATED_WORK)/view.lib
	python3 flow/common/derated_checks.py $(DERATED_WORK)/view.lib $(DERATED_CASES)/checks.txt
	for value in 0.02000 0.02100 0.06000 0.06100; do \
		grep -q "values(\"$$value\")" $(DERATED_WORK)/view.lib || { echo "derated-checks: FAIL, $$value not written"; exit 1; }; \
	done
	! grep -q 'values("0.0[15]' $(DERATED_WORK)/view.lib || { echo "derated-checks: FAIL, an old value is left"; exit 1; }
	@echo "derated-checks: four checks rewritten as measured"

derated-checks-bad:
	rm -rf $(DERATED_WORK)_bad && mkdir -p $(DERATED_WORK)_bad
	: > $(DERATED_WORK)_bad/empty.txt
	grep -v "timing_type" $(DERATED_CASES)/view.lib > $(DERATED_WORK)_bad/no_checks.lib
	status=0; \
	for case in "view.lib checks_unparsed.txt" "view.lib $(abspath $(DERATED_WORK))_bad/empty.txt" \
		"view_table.lib checks.txt" "$(abspath $(DERATED_WORK))_bad/no_checks.lib checks.txt"; do \
		set -- $$case; view=$$1; checks=$$2; \
		case $$view in /*) ;; *) view=$(DERATED_CASES)/$$view ;; esac; \
		case $$checks in /*) ;; *) checks=$(DERATED_CASES)/$$checks ;; esac; \
		cp $$view $(DERATED_WORK)_bad/case.lib; \
		if python3 flow/common/derated_checks.py $(DERATED_WORK)_bad/case.lib $$checks; then \
			echo "derated-checks-bad: FAIL, $$case passed"; status=1; \
		else echo "derated-checks-bad: $$case failed, as it must"; fi; \
	done; \
	exit $$status

# Scan flush through every chain of both final netlists, and its failure on damaged chains
scan-flush:
	scripts/scan_flush.sh --work build/scan_flush/partition partition \
		$(PARTITION_RESULTS)/6_final.v $(PARTITION_RESULTS)/scan_chains.txt
	scripts/scan_flush.sh --work build/scan_flush/top top $(TOP_RESULTS)/6_final.v $(TOP_RESULTS)/scan_chains.txt \
		$(PARTITION_RESULTS)/6_final.v $(PARTITION_RESULTS)/scan_chains.txt

scan-flush-bad:
	mkdir -p build/scan_flush/bad
	python3 tests/cases/bad_scan_chains.py $(PARTITION_RESULTS)/6_final.v $(PARTITION_RESULTS)/scan_chains.txt \
		build/scan_flush/bad/6_final.v
	scripts/scan_flush.sh --expect-fail 2,5,9 --work build/scan_flush/bad partition build/scan_flush/bad/6_final.v \
		$(PARTITION_RESULTS)/scan_chains.txt

# Flat timing of both final netlists with each copy's parasitics, every mode and corner, and its failure
# on a case with one slowed cell
flat-timing:
	scripts/flat_timing.sh FLAT_OUT=build/flat_timing

flat-timing-bad:
	scripts/flat_timing.sh bad FLAT_OUT=build/flat_timing_bad

# The bump sources in the top's sign-off configuration must match its grid
bump-sources:
	python3 scripts/bump_sources.py $(FLOW_BUILD)/cfe_top/results/2_4_floorplan_pdn.odb --toml signoff/cfe_top.toml

bump-sources-check:
	mkdir -p build
	python3 scripts/bump_sources.py $(FLOW_BUILD)/cfe_top/results/2_4_floorplan_pdn.odb > build/bump_sources.txt
	sed -n '/^# BEGIN bump sources/,/^# END bump sources/p' signoff/cfe_top.toml | diff -q - build/bump_sources.txt
	@echo "bump-sources-check: the committed bump sources match the top's grid"

# Drop over each instance's supply pins, from the top's and the partition's sign-off runs, at the typical corner
ir-per-instance:
	python3 scripts/ir_per_instance.py $(OUT)/cfe_top/ir $(OUT)/cfe_partition --supply 0.70 \
		--json $(OUT)/ir_per_instance.json

# The per-instance check must fail on a partition pin 40 mV low, on a missing partition and on a thousand times the
# current along one partition's VDD pin
ir-per-instance-bad:
	python3 tests/cases/bad_ir_voltages.py $(OUT)/cfe_top/ir $(OUT)/ir_bad --def $(OUT)/cfe_top/layout/final.def \
		--lef $(PARTITION_RESULTS)/cfe_partition.lef
	@for case in low missing hot; do \
		if python3 scripts/ir_per_instance.py $(OUT)/ir_bad/$$case $(OUT)/cfe_partition --supply 0.70 \
			--def $(OUT)/cfe_top/layout/final.def --lef $(PARTITION_RESULTS)/cfe_partition.lef \
			> $(OUT)/ir_bad/$$case.log 2>&1; then \
			echo "ir-per-instance-bad: case $$case passed, but the check must fail on it"; exit 1; fi; \
		cat $(OUT)/ir_bad/$$case.log; \
	done
	grep -q "FAIL 1 instance rails over" $(OUT)/ir_bad/low.log
	grep -q "has no row for u_partition_2" $(OUT)/ir_bad/missing.log
	grep -q "FAIL 1 instance rails over" $(OUT)/ir_bad/hot.log
	@echo "ir-per-instance-bad: the check failed on all three damaged copies, as it must"

# Drop map of each of the top's rails, from its sign-off run, with the partitions and the bumps drawn in
drop-maps:
	@for rail in VDD VSS; do \
		python3 scripts/drop_map.py $(OUT)/cfe_top/ir/$$rail.voltage.csv --rail $$rail --supply 0.70 \
			--def $(OUT)/cfe_top/layout/final.def --lef $(PARTITION_RESULTS)/cfe_partition.lef \
			--bumps signoff/cfe_top.toml --out $(OUT)/drop_map_$$rail.png || exit 1; \
	done

# Peak-workload power of both levels by unit, from their sign-off runs. The SRAMs' configured power
# (power.macro_mw in the limits) counts in signoff's total but not in its instance list, and so does each
# partition at the top, which counts with the power of the partition's own run.
POWER_MACRO = --macro-mw fakeram_256x64=2.0

power-report:
	@for level in cfe_partition cfe_top; do \
		test -f $(OUT)/$$level/report.json || { echo "power-report: no finished run in $(OUT)/$$level"; exit 1; }; \
	done
	python3 scripts/power_report.py $(OUT)/cfe_partition $(POWER_MACRO) --rst $(OUT)/power_cfe_partition.rst
	python3 scripts/power_report.py $(OUT)/cfe_top $(POWER_MACRO) --rst $(OUT)/power_cfe_top.rst \
		--macro-mw cfe_partition=$$(python3 -c "import json, sys; print(json.load(open(sys.argv[1]))['figures']['power_mw'])" \
		$(OUT)/cfe_partition/report.json)

# The report must fail on an unparsable line, a missing column, a short instance list and totals that
# do not add up
power-report-bad:
	python3 tests/cases/bad_power_report.py $(OUT)/cfe_partition $(OUT)/power_bad
	@for case in unparsed no_column short totals; do \
		if python3 scripts/power_report.py $(OUT)/power_bad/$$case $(POWER_MACRO) > $(OUT)/power_bad/$$case.log 2>&1; then \
			echo "power-report-bad: case $$case passed, but the report must fail on it"; exit 1; fi; \
		cat $(OUT)/power_bad/$$case.log; \
	done
	grep -q "FAIL .*line [0-9]* not parsed" $(OUT)/power_bad/unparsed.log
	grep -q "FAIL .*has no leakage column" $(OUT)/power_bad/no_column.log
	grep -q "FAIL instances sum to" $(OUT)/power_bad/short.log
	grep -q "FAIL internal, switching and leakage" $(OUT)/power_bad/totals.log
	@echo "power-report-bad: the report failed on all four damaged copies, as it must"

# Full sign-off from a clean checkout: both levels to GDS, the command at each level, then the
# project's own checks. Every step runs, and the target fails at the end if any of them failed.
signoff:
	$(MAKE) --no-print-directory partition-final
	$(MAKE) --no-print-directory partition-views
	$(MAKE) --no-print-directory top-final
	status=0; \
	for step in signoff-partition signoff-top signoff-scripts; do \
		$(MAKE) --no-print-directory -k $$step || { echo "signoff: $$step failed"; status=1; }; \
	done; \
	exit $$status

signoff-partition:
	$(SIGNOFF) run signoff/cfe_partition.toml -j $(JOBS) --out $(OUT)/cfe_partition

signoff-top:
	$(SIGNOFF) run signoff/cfe_top.toml -j $(JOBS) --out $(OUT)/cfe_top

signoff-scripts: bump-sources-check flat-timing flat-timing-bad ir-per-instance ir-per-instance-bad check-partition-layout check-top-layout \
	check-layout-bad lockup-loads lockup-loads-bad scan-flush scan-flush-bad four-state four-state-bad power-report power-report-bad

clean:
	rm -rf build/cfe_partition build/cfe_top build/signoff build/views build/four_state build/four_state_bad \
		build/scan_flush build/flat_timing
