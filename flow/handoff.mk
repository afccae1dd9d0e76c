# Hand-off views

HANDOFF := $(BUILD)/handoff

.PHONY: handoff views views-top top-from-views

# Top views for the chip
$(TOP_DIR)/views.stamp: FORCE $(TOP_DIR)/8_final.odb
	$(call content_stamp,$(TOP_DIR)/8_final.def $(TOP_SDC) $(TOP_PORT_VIEWS) flow/top/views.tcl flow/top/port_views.tcl \
		flow/common/tree_reports.tcl flow/common/clock_schedule.tcl flow/top/scheduled_skew.csv scripts/view_tables.py)

$(TOP_DIR)/wmb_top.lef: $(TOP_DIR)/views.stamp
	$(call write_views,$(TOP_DIR),flow/top/views.tcl,$(TOP_SDC),wmb_top)

views-top: $(TOP_DIR)/wmb_top.lef

# Gather one level's views: $(call gather_views,LEVEL,FOLDER,ROUTED_STAGE)
# The kit has one extraction rule set, so each corner's SPEF is the same extraction.
# The abstract and the timing views take a header of their own in place of the
# writer's generated-by line.
define gather_views
	@rm -rf $(HANDOFF)/$(1) && mkdir -p $(HANDOFF)/$(1)
	@cp $(2)/8_final.gds $(HANDOFF)/$(1)/$(1).gds
	@cp $(2)/8_final.v $(HANDOFF)/$(1)/$(1).v
	@cp $(2)/$(1).latency.csv $(2)/$(1).scheduled_skew.csv $(2)/$(1).supply_pins.csv $(HANDOFF)/$(1)/
	@{ echo "# $(1) abstract, written by make handoff from the routed layout and kept in views/ by make views"; \
		sed '1{/^# generated-by:/d}' $(2)/$(1).lef; } > $(HANDOFF)/$(1)/$(1).lef
	@for corner in $(PORT_CORNERS); do \
		{ echo "/* $(1) timing view at $$corner, written by make handoff from the routed layout */"; \
			sed '1{/^\/\* generated-by:/d}' $(2)/$(1)_$$corner.lib; } > $(HANDOFF)/$(1)/$(1)_$$corner.lib; \
		cp $(2)/$(3).spef $(HANDOFF)/$(1)/$(1)_$$corner.spef; \
	done
	@cp $(HANDOFF_SDC_DIR)/$(1)/$(1).func.sdc $(HANDOFF_SDC_DIR)/$(1)/$(1).shift.sdc $(HANDOFF)/$(1)/
endef

# The top's views come from TOP_FINAL_DIR, the boundary ECO unless named otherwise.
# The constraints are the stand-alone copies of scripts/handoff_sdc.mk.
handoff: $(PORT_DIR)/8_final.gds $(PORT_DIR)/wmb_port.lef $(TOP_FINAL_DIR)/8_final.gds $(TOP_FINAL_DIR)/wmb_top.lef \
	$(HANDOFF_SDC_DIR)/wmb_port/wmb_port.func.sdc $(HANDOFF_SDC_DIR)/wmb_top/wmb_top.func.sdc
	$(call gather_views,wmb_port,$(PORT_DIR),7_route)
	$(call gather_views,wmb_top,$(TOP_FINAL_DIR),7_eco)
	@cp $(TOP_DIR)/power_bumps.csv $(HANDOFF)/wmb_top/wmb_top.bumps.csv
	@echo "handoff: views of both levels in $(HANDOFF)"
	@ls $(HANDOFF)/wmb_port $(HANDOFF)/wmb_top

# Refresh the committed views
# views/ holds the small text views, which sign-off compares with each new build.
views: handoff
	@for level in wmb_port wmb_top; do \
		mkdir -p views/$$level; \
		cp $(HANDOFF)/$$level/$$level.lef $(HANDOFF)/$$level/*.csv views/$$level/; \
	done
	@echo "views: committed views refreshed from $(HANDOFF)"

# Build the top from the port's hand-off views alone
# The top is laid out again in a folder with no port build beside it, reading the port
# only from the hand-off folder, and its layout, extraction and views must equal the
# top's own build byte for byte.
# The boundary ECO is then run on that top, with the port's hand-off netlist
# and extraction for its flat timing views, and compared in the same way.
VIEWS_TOP_DIR := $(BUILD)/from_views/wmb_top
VIEWS_ECO_DIR := $(BUILD)/from_views/wmb_top_eco
FROM_VIEWS_FILES = 8_final.def 7_eco.spef 8_final.gds wmb_top.lef wmb_top.latency.csv wmb_top.scheduled_skew.csv \
	$(foreach corner,$(PORT_CORNERS),wmb_top_$(corner).lib)

# The top's own GDS and views, before the boundary ECO, are built first, since
# handoff reads only the ECO's and they could otherwise stand from an earlier layout.
top-from-views: handoff $(TOP_DIR)/8_final.gds $(TOP_DIR)/wmb_top.lef
	@$(MAKE) --no-print-directory TOP_DIR=$(VIEWS_TOP_DIR) ECO_DIR=$(VIEWS_ECO_DIR) PORT_VIEWS=$(HANDOFF)/wmb_port \
		PORT_GDS=$(HANDOFF)/wmb_port/wmb_port.gds PORT_NETLIST=$(HANDOFF)/wmb_port/wmb_port.v \
		PORT_SPEF=$(HANDOFF)/wmb_port/wmb_port_SS.spef $(VIEWS_TOP_DIR)/8_final.gds $(VIEWS_TOP_DIR)/wmb_top.lef \
		$(VIEWS_ECO_DIR)/8_final.gds $(VIEWS_ECO_DIR)/wmb_top.lef
	@test ! -e $(dir $(VIEWS_TOP_DIR))wmb_port || { echo "from views: FAIL, a port build stands beside the top"; exit 1; }
	@status=0; for file in synth.v $(FROM_VIEWS_FILES); do \
		if cmp -s $(TOP_DIR)/$$file $(VIEWS_TOP_DIR)/$$file; then echo "from views: $$file equal"; \
		else echo "from views: FAIL, $$file differs"; status=1; fi; \
	done; \
	for file in $(FROM_VIEWS_FILES); do \
		if cmp -s $(ECO_DIR)/$$file $(VIEWS_ECO_DIR)/$$file; then echo "from views: ECO $$file equal"; \
		else echo "from views: FAIL, ECO $$file differs"; status=1; fi; \
	done; exit $$status
