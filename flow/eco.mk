# Boundary ECO on the routed top
# The ECO reads the top's final database and extraction from the stages in
# flow.mk, and writes its own layout and views to ECO_DIR with the same file
# names.

.PHONY: eco-boundary gds-eco views-eco

ECO_SETTINGS := flow/eco/settings.tcl

$(ECO_DIR)/7_eco.stamp: FORCE $(TOP_DIR)/8_final.odb
	$(call content_stamp,$(TOP_DIR)/8_final.def $(TOP_DIR)/7_eco.spef $(TOP_SDC) $(TOP_SETTINGS) $(ECO_SETTINGS) $(FLOW_COMMON) \
		$(TOP_TREE_COMMON) flow/eco/boundary.tcl)

$(ECO_DIR)/7_eco.odb: $(ECO_DIR)/7_eco.stamp
	$(call layout_stage,$(ECO_DIR),flow/eco/boundary.tcl,$(TOP_SDC))

$(ECO_DIR)/8_final.stamp: FORCE $(ECO_DIR)/7_eco.odb
	$(call content_stamp,$(ECO_DIR)/7_eco.def $(TOP_SETTINGS) flow/common/kit_abstracts.tcl flow/common/checks.tcl flow/common/finish.tcl)

$(ECO_DIR)/8_final.odb: $(ECO_DIR)/8_final.stamp
	$(call layout_stage,$(ECO_DIR),flow/common/finish.tcl,$(TOP_SDC))

$(ECO_DIR)/7_eco.odb: export START_DB = $(abspath $(TOP_DIR))/8_final.odb
$(ECO_DIR)/7_eco.odb: export START_SPEF = $(abspath $(TOP_DIR))/7_eco.spef
$(ECO_DIR)/7_eco.odb: export SHIFT_SDC = $(abspath $(TOP_SHIFT_SDC))
$(ECO_DIR)/8_final.odb: export FLOW_LEVEL = top
$(ECO_DIR)/8_final.odb: export ROUTED_STAGE = 7_eco

# Merge the ECO's layout with the cells' and the port's
$(ECO_DIR)/8_final.gds.stamp: FORCE $(ECO_DIR)/8_final.odb $(PORT_GDS)
	$(call content_stamp,$(ECO_DIR)/8_final.def $(PORT_GDS) flow/common/merge_gds.py)

$(ECO_DIR)/8_final.gds: $(ECO_DIR)/8_final.gds.stamp
	@echo "layout: GDS merge of the boundary ECO, log in $(ECO_DIR)/gds.log"
	@$(KLAYOUT) -zz -r flow/common/merge_gds.py -rd def_file=$(abspath $(ECO_DIR))/8_final.def \
		-rd out_file=$(abspath $(ECO_DIR))/8_final.gds -rd tech_file=$(KIT_DIR)/KLayout/asap7.lyt \
		-rd lef_files="$(TOP_GDS_LEFS)" -rd gds_files="$(TOP_GDS_CELLS)" -rd allow_empty='fakeregfile_.*' \
		> $(ECO_DIR)/gds.log 2>&1 || { tail -15 $(ECO_DIR)/gds.log; exit 1; }
	@grep -E '^gds' $(ECO_DIR)/gds.log

# The ECO's views
# They are written as the top's are, and then each corner's timing view is
# written again from both levels' netlists and extractions, so that no port
# view stands inside the top's (see flow/top/flat_view.tcl).
PORT_NETLIST ?= $(PORT_DIR)/8_final.v
PORT_SPEF ?= $(PORT_DIR)/7_route.spef

$(ECO_DIR)/views.stamp: FORCE $(ECO_DIR)/8_final.odb
	$(call content_stamp,$(ECO_DIR)/8_final.def $(ECO_DIR)/7_eco.spef $(TOP_SDC) $(TOP_PORT_VIEWS) flow/top/views.tcl \
		flow/top/port_views.tcl flow/common/tree_reports.tcl flow/common/clock_schedule.tcl flow/top/scheduled_skew.csv \
		scripts/view_tables.py $(PORT_NETLIST) $(PORT_SPEF) flow/top/flat_view.tcl)

$(ECO_DIR)/wmb_top.lef: $(ECO_DIR)/views.stamp
	$(call write_views,$(ECO_DIR),flow/top/views.tcl,$(TOP_SDC),wmb_top)
	@for corner in $(PORT_CORNERS); do \
		echo "layout: flat timing view of wmb_top_eco at $$corner"; \
		CORNER=$$corner OUT_DIR=$(abspath $(ECO_DIR)) PORT_NETLIST=$(abspath $(PORT_NETLIST)) PORT_SPEF=$(abspath $(PORT_SPEF)) \
		STAGE_SCRIPT=$(abspath flow/top/flat_view.tcl) $(PNR) flow/common/run_stage.tcl < /dev/null \
		> $(ECO_DIR)/flat_view_$$corner.log 2>&1 || { tail -15 $(ECO_DIR)/flat_view_$$corner.log; exit 1; }; \
		grep -E '^views' $(ECO_DIR)/flat_view_$$corner.log; \
	done

eco-boundary: $(ECO_DIR)/7_eco.odb
gds-eco: $(ECO_DIR)/8_final.gds
views-eco: $(ECO_DIR)/wmb_top.lef
