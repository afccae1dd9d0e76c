# Hand-off views

HANDOFF := $(BUILD)/handoff

.PHONY: handoff views-top

# Top views for the chip
$(TOP_DIR)/views.stamp: FORCE $(TOP_DIR)/8_final.odb
	$(call content_stamp,$(TOP_DIR)/8_final.def $(TOP_SDC) $(TOP_PORT_VIEWS) flow/top/views.tcl)

$(TOP_DIR)/wmb_top.lef: $(TOP_DIR)/views.stamp
	$(call write_views,$(TOP_DIR),flow/top/views.tcl,$(TOP_SDC))

views-top: $(TOP_DIR)/wmb_top.lef

# Gather each level's views
# The scheduled-skew lists carry the offsets that the routed stage measured.
# $(call gather_views,LEVEL,FOLDER,SCHEDULE,ROUTED_STAGE,ROUTED_LOG)
define gather_views
	@cp $(2)/8_final.gds $(HANDOFF)/$(1).gds
	@cp $(2)/$(1).lef $(HANDOFF)/$(1).lef
	@for corner in $(PORT_CORNERS); do cp $(2)/$(1)_$$corner.lib $(HANDOFF)/$(1)_$$corner.lib; done
	@cp $(2)/8_final.v $(HANDOFF)/$(1).v
	@cp $(2)/$(4).spef $(HANDOFF)/$(1).spef
	@cp constraints/$(1).func.sdc constraints/$(1).shift.sdc $(HANDOFF)/
	@python3 scripts/routed_schedule.py --plan $(3) --route-log $(2)/$(5).log --out $(HANDOFF)/$(1).scheduled_skew.csv
endef

handoff: $(PORT_DIR)/8_final.gds $(PORT_DIR)/wmb_port.lef $(TOP_DIR)/8_final.gds $(TOP_DIR)/wmb_top.lef
	@mkdir -p $(HANDOFF)
	$(call gather_views,wmb_port,$(PORT_DIR),flow/port/scheduled_skew.csv,7_route,route)
	$(call gather_views,wmb_top,$(TOP_DIR),flow/top/scheduled_skew.csv,7_eco,eco)
	@echo "handoff: views of both levels in $(HANDOFF)"
	@ls $(HANDOFF)
