# Hand-off views

.PHONY: views top-views

VIEWS_DIR = $(abspath $(FLOW_BUILD)/views)

# Source and view name of each file, per level. The kit has one set of extraction rules, so each corner's
# SPEF is a copy of the one extraction
PARTITION_HANDOFF = \
	$(PARTITION_RESULTS)/6_final.gds:cfe_partition.gds \
	$(foreach view,$(PARTITION_VIEWS),$(view):$(notdir $(view))) \
	$(PARTITION_RESULTS)/6_final.v:cfe_partition.v \
	$(foreach corner,slow fast typical,$(PARTITION_RESULTS)/6_final.spef:cfe_partition_$(corner).spef) \
	constraints/cfe_partition.func.sdc:cfe_partition.func.sdc \
	constraints/cfe_partition.shift.sdc:cfe_partition.shift.sdc

TOP_VIEWS = $(addprefix $(TOP_RESULTS)/,cfe_top.lef cfe_top_slow.lib cfe_top_fast.lib cfe_top_typical.lib)

TOP_HANDOFF = \
	$(TOP_RESULTS)/6_final.gds:cfe_top.gds \
	$(foreach view,$(TOP_VIEWS),$(view):$(notdir $(view))) \
	$(TOP_RESULTS)/6_final.v:cfe_top.v \
	$(foreach corner,slow fast typical,$(TOP_RESULTS)/6_final.spef:cfe_top_$(corner).spef) \
	constraints/cfe_top.func.sdc:cfe_top.func.sdc \
	constraints/cfe_top.shift.sdc:cfe_top.shift.sdc

handoff_sources = $(foreach entry,$(1),$(firstword $(subst :, ,$(entry))))

# Copy one level's views, as copy_views,LEVEL,ENTRIES
define copy_views
	mkdir -p $(VIEWS_DIR)/$(1)
	$(foreach entry,$(2),cp $(subst :, $(VIEWS_DIR)/$(1)/,$(entry)) &&) true
endef

# Write the top's abstract and timing views from its routed database, one session per corner, keeping a view
# whose content came out the same with its old date (views_keep_before and views_keep_after, flow/flow.mk)
TOP_VIEWS_STAMP = $(TOP_RESULTS)/views.stamp

$(TOP_VIEWS_STAMP): $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.spef flow/common/write_abstract.tcl \
	flow/common/earliest_arcs.py flow/common/derated_checks.py
	$(call views_keep_before,$(TOP_VIEWS))
	$(foreach corner,slow fast typical,$(TOP_ORFS) run RUN_SCRIPT=flow/common/write_abstract.tcl \
		RUN_LOG_NAME_STEM=abstract_$(corner) ABSTRACT_SOURCE=6_final CORNERS=$(corner) \
		ABSTRACT_SDC=constraints/cfe_top.func.sdc ABSTRACT_SPEF=$(TOP_RESULTS)/6_final.spef &&) true
	$(call views_keep_after,$(TOP_VIEWS))
	touch $@

top-views: top-final
	$(MAKE) --no-print-directory $(TOP_VIEWS_STAMP)

# Build both levels if needed, collect the views, and stop before copying if any is missing or empty. The
# partition is taken to GDS first, since its views need its final database and nothing else asks for it
views:
	$(MAKE) --no-print-directory partition-final
	$(MAKE) --no-print-directory partition-views
	$(MAKE) --no-print-directory top-views
	@missing=0; \
	for file in $(call handoff_sources,$(PARTITION_HANDOFF) $(TOP_HANDOFF)); do \
		if [ ! -s $$file ]; then echo "views: missing $$file"; missing=1; fi; \
	done; \
	if [ $$missing = 1 ]; then echo "views: FAIL, nothing copied"; exit 1; fi
	rm -rf $(VIEWS_DIR)
	$(call copy_views,cfe_partition,$(PARTITION_HANDOFF))
	$(call copy_views,cfe_top,$(TOP_HANDOFF))
	@ls -l $(VIEWS_DIR)/cfe_partition $(VIEWS_DIR)/cfe_top
	@echo "views: $(words $(PARTITION_HANDOFF) $(TOP_HANDOFF)) files in $(VIEWS_DIR)"
