# Top's timing views against flat timing

VIEW_TIMING_CORNERS := SS FF
VIEW_TIMING_DIR := $(TOP_CHECKS)/views
VIEW_TIMING_BAD_DIR := $(VIEW_TIMING_DIR)/bad_case

.PHONY: views-timing-top views-timing-fails-top

# Session inputs
# The flat side is the flat timing check's session. The view side reads the
# top's view of the corner under a wrapper, with the same constraints.
# The flat side also writes its figures with the reconvergence credit, the
# reference registers' arrivals and the delays that count from them.
VIEW_TIMING_FLAT_FILES = FLAT_PORTS=$(1)/flat_ports_$(2).tsv FLAT_CREDIT_PORTS=$(1)/flat_ports_credit_$(2).tsv \
	FLAT_REFERENCES=$(1)/flat_references_$(2).tsv FLAT_BUDGETS=$(1)/flat_budgets_$(2).tsv
VIEW_TIMING_FLAT = $(HIERARCHY_TIMING) SIDE=flat PORTS_OUT=$(abspath $(VIEW_TIMING_DIR))/flat_ports_$(1).tsv \
	CREDIT_PORTS_OUT=$(abspath $(VIEW_TIMING_DIR))/flat_ports_credit_$(1).tsv \
	REFERENCES_OUT=$(abspath $(VIEW_TIMING_DIR))/flat_references_$(1).tsv \
	BUDGETS_OUT=$(abspath $(VIEW_TIMING_DIR))/flat_budgets_$(1).tsv \
	PATHS_OUT=$(abspath $(VIEW_TIMING_DIR))/flat_paths_$(1).rpt
VIEW_TIMING_VIEW = SCOPE=view SIDE=view DESIGN=wmb_top_chip VIEW=$(abspath $(TOP_FINAL_DIR))/wmb_top_$(1).lib \
	VIEW_LEF=$(abspath $(TOP_FINAL_DIR))/wmb_top.lef WRAPPER=$(abspath $(2))/wmb_top_chip_$(1).v \
	$(call VIEW_TIMING_FLAT_FILES,$(abspath $(VIEW_TIMING_DIR)),$(3)) PORTS_OUT=$(abspath $(2))/view_ports_$(1).tsv \
	PATHS_OUT=$(abspath $(2))/view_paths_$(1).rpt FLAT_SDC=$(abspath constraints/wmb_top.flat.sdc) $(TOP_TIMING)

# Write the wrapper of one corner's view: $(call view_wrapper,CORNER,FOLDER)
view_wrapper = python3 scripts/write_view_wrapper.py $(TOP_FINAL_DIR)/wmb_top_$(1).lib $(2)/wmb_top_chip_$(1).v

# Both corners
# Every corner runs even when one fails, so that the tables of both are written.
views-timing-top:
	@failed=""; for corner in $(VIEW_TIMING_CORNERS); do \
		$(MAKE) --no-print-directory views-timing-top-$$corner || failed="$$failed $$corner"; \
	done; \
	if [ -n "$$failed" ]; then echo "views timing: FAIL at$$failed"; exit 1; fi; \
	echo "views timing: PASS at $(VIEW_TIMING_CORNERS)"

# One corner
# They read the layouts and views as they stand and never rebuild them.
views-timing-flat-top-%:
	@mkdir -p $(VIEW_TIMING_DIR)
	$(call layout_check,view_timing_flat,scripts/check_view_timing.tcl,$(TOP_CHECKS)/view_timing_flat_$*.log,$(call VIEW_TIMING_FLAT,$*) CORNER=$*)

views-timing-top-%: views-timing-flat-top-%
	@$(call view_wrapper,$*,$(VIEW_TIMING_DIR))
	$(call layout_check,view_timing,scripts/check_view_timing.tcl,$(TOP_CHECKS)/view_timing_$*.log,$(call VIEW_TIMING_VIEW,$*,$(VIEW_TIMING_DIR),$*) TABLE_OUT=$(abspath $(TOP_CHECKS))/view_timing_$*.txt CORNER=$*)

# Bad case
# The FF view against the flat SS figures must differ beyond the tolerance
# even in the channel groups, which agree when the corners match.
views-timing-fails-top: views-timing-flat-top-SS
	@mkdir -p $(VIEW_TIMING_BAD_DIR)
	@$(call view_wrapper,FF,$(VIEW_TIMING_BAD_DIR))
	$(call refused_case,view_timing,scripts/check_view_timing.tcl,$(VIEW_TIMING_BAD_DIR)/view_timing.log,$(call VIEW_TIMING_VIEW,FF,$(VIEW_TIMING_BAD_DIR),SS) TABLE_OUT=$(abspath $(VIEW_TIMING_BAD_DIR))/view_timing_FF_against_SS.txt CORNER=FF,the FF view against flat SS,ch0 inputs setup differs by .* over)
	@echo "views timing: the bad case was refused"
