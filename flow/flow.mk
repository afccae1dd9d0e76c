# Layout stages

export FLOW_HOME
export THREADS
export TREE_OPTIONS

FLOW_COMMON := flow/common/kit_abstracts.tcl flow/common/kit_timing.tcl flow/common/checks.tcl \
	flow/common/timing_setup.tcl flow/common/reports.tcl flow/common/run_stage.tcl
PORT_SETTINGS := flow/port/settings.tcl
TOP_SETTINGS := flow/top/settings.tcl

.PHONY: place-port global-place-port views-port cts-port global-route-port route-port gds-port place-top global-place-top \
	cts-top global-route-top route-top eco-top gds-top floorplan-check \
	floorplan-check-fails floorplan-check-port floorplan-check-fails-port freeze-check-fails pictures pictures-routed

# Run one stage: $(call layout_stage,LEVEL FOLDER,SCRIPT,SDC)
# The log keeps every line and the console gets the project's own progress lines.
define layout_stage
	@echo "layout: $(notdir $(2)) of $(notdir $(1)), log in $(1)/$(basename $(notdir $(2))).log"
	@OUT_DIR=$(abspath $(1)) NETLIST=$(abspath $(1))/synth.v SDC=$(abspath $(3)) PORT_VIEWS=$(abspath $(PORT_VIEWS)) \
		STAGE_SCRIPT=$(abspath $(2)) $(PNR) flow/common/run_stage.tcl < /dev/null \
		> $(1)/$(basename $(notdir $(2))).log 2>&1; status=$$?; \
		grep -E '^(check|floorplan|scan|timing|worst|area|views|power|stage|tree|scheduled offsets|cells|limits|route|finish)' $(1)/$(basename $(notdir $(2))).log; \
		grep -E '^ +-?[0-9]+\.[0-9] +[0-9]+  ' $(1)/$(basename $(notdir $(2))).log | head -20; \
		if [ $$status -ne 0 ]; then tail -15 $(1)/$(basename $(notdir $(2))).log; exit 1; fi
endef

# Port stages
PORT_SDC := constraints/wmb_port.func.sdc

$(PORT_DIR)/1_floorplan.stamp: FORCE $(PORT_DIR)/synth.v
	$(call content_stamp,$(PORT_DIR)/synth.v $(PORT_SDC) $(PORT_SETTINGS) $(FLOW_COMMON) flow/port/floorplan.tcl flow/port/power.tcl)

$(PORT_DIR)/1_floorplan.odb: $(PORT_DIR)/1_floorplan.stamp
	$(call layout_stage,$(PORT_DIR),flow/port/floorplan.tcl,$(PORT_SDC))

$(PORT_DIR)/2_scan.stamp: FORCE $(PORT_DIR)/1_floorplan.odb
	$(call content_stamp,$(PORT_DIR)/1_floorplan.def flow/common/scan_swap.tcl flow/port/scan.tcl)

$(PORT_DIR)/2_scan.odb: $(PORT_DIR)/2_scan.stamp
	$(call layout_stage,$(PORT_DIR),flow/port/scan.tcl,$(PORT_SDC))

$(PORT_DIR)/3_global_place.stamp: FORCE $(PORT_DIR)/2_scan.odb
	$(call content_stamp,$(PORT_DIR)/2_scan.def $(PORT_SDC) $(PORT_SETTINGS) $(FLOW_COMMON) flow/common/scan_stitch.tcl flow/port/global_place.tcl)

$(PORT_DIR)/3_global_place.odb: $(PORT_DIR)/3_global_place.stamp
	$(call layout_stage,$(PORT_DIR),flow/port/global_place.tcl,$(PORT_SDC))

$(PORT_DIR)/4_place.stamp: FORCE $(PORT_DIR)/3_global_place.odb
	$(call content_stamp,$(PORT_DIR)/3_global_place.def $(PORT_SDC) $(FLOW_COMMON) flow/port/place.tcl)

$(PORT_DIR)/4_place.odb: $(PORT_DIR)/4_place.stamp
	$(call layout_stage,$(PORT_DIR),flow/port/place.tcl,$(PORT_SDC))

# Port clock tree, routing and fill
# These stages repair hold in the shift mode too, so they read its SDC beside the functional one.
PORT_SHIFT_SDC := constraints/wmb_port.shift.sdc
TREE_COMMON := flow/common/kit_corners.tcl flow/common/tree_reports.tcl flow/port/scheduled_skew.csv $(PORT_SHIFT_SDC)
KLAYOUT ?= klayout
KIT_DIR = $(FLOW_HOME)/platforms/asap7

$(PORT_DIR)/5_cts.stamp: FORCE $(PORT_DIR)/4_place.odb
	$(call content_stamp,$(PORT_DIR)/4_place.def $(PORT_SDC) $(PORT_SETTINGS) $(FLOW_COMMON) $(TREE_COMMON) tools/tools.mk flow/port/cts.tcl)

$(PORT_DIR)/5_cts.odb: $(PORT_DIR)/5_cts.stamp
	$(call layout_stage,$(PORT_DIR),flow/port/cts.tcl,$(PORT_SDC))

$(PORT_DIR)/6_global_route.stamp: FORCE $(PORT_DIR)/5_cts.odb
	$(call content_stamp,$(PORT_DIR)/5_cts.def $(PORT_SDC) $(PORT_SETTINGS) $(FLOW_COMMON) $(TREE_COMMON) flow/port/global_route.tcl)

$(PORT_DIR)/6_global_route.odb: $(PORT_DIR)/6_global_route.stamp
	$(call layout_stage,$(PORT_DIR),flow/port/global_route.tcl,$(PORT_SDC))

$(PORT_DIR)/7_route.stamp: FORCE $(PORT_DIR)/6_global_route.odb
	$(call content_stamp,$(PORT_DIR)/6_global_route.def $(PORT_SDC) $(PORT_SETTINGS) $(FLOW_COMMON) $(TREE_COMMON) flow/port/route.tcl)

$(PORT_DIR)/7_route.odb: $(PORT_DIR)/7_route.stamp
	$(call layout_stage,$(PORT_DIR),flow/port/route.tcl,$(PORT_SDC))

$(PORT_DIR)/8_final.stamp: FORCE $(PORT_DIR)/7_route.odb
	$(call content_stamp,$(PORT_DIR)/7_route.def $(PORT_SETTINGS) flow/common/kit_abstracts.tcl flow/common/checks.tcl flow/port/finish.tcl)

$(PORT_DIR)/8_final.odb: $(PORT_DIR)/8_final.stamp
	$(call layout_stage,$(PORT_DIR),flow/port/finish.tcl,$(PORT_SDC))

# Merge the cells' layouts into the port's GDS
# The register files ship no layout, so they alone keep their LEF abstract.
PORT_GDS_LEFS = $(KIT_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,L SL R,$(KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(KIT_DIR)/lef/fakeregfile_64x64.lef $(KIT_DIR)/lef/fakeregfile_32x46.lef
PORT_GDS_CELLS = $(foreach vt,L SL R,$(KIT_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(PORT_DIR)/8_final.gds.stamp: FORCE $(PORT_DIR)/8_final.odb
	$(call content_stamp,$(PORT_DIR)/8_final.def flow/common/merge_gds.py)

$(PORT_DIR)/8_final.gds: $(PORT_DIR)/8_final.gds.stamp
	@echo "layout: GDS merge of wmb_port, log in $(PORT_DIR)/gds.log"
	@$(KLAYOUT) -zz -r flow/common/merge_gds.py -rd def_file=$(abspath $(PORT_DIR))/8_final.def \
		-rd out_file=$(abspath $(PORT_DIR))/8_final.gds -rd tech_file=$(KIT_DIR)/KLayout/asap7.lyt \
		-rd lef_files="$(PORT_GDS_LEFS)" -rd gds_files="$(PORT_GDS_CELLS)" -rd allow_empty='fakeregfile_.*' \
		> $(PORT_DIR)/gds.log 2>&1 || { tail -15 $(PORT_DIR)/gds.log; exit 1; }
	@grep -E '^gds' $(PORT_DIR)/gds.log

$(PORT_DIR)/5_cts.odb $(PORT_DIR)/6_global_route.odb $(PORT_DIR)/7_route.odb: export SHIFT_SDC = $(abspath $(PORT_SHIFT_SDC))

cts-port: $(PORT_DIR)/5_cts.odb
global-route-port: $(PORT_DIR)/6_global_route.odb
route-port: $(PORT_DIR)/7_route.odb
gds-port: $(PORT_DIR)/8_final.gds

# Port views for the top
# Each corner is written in a session of its own, so no view takes another corner's delays.
# They come from the routed port. VIEW_STAGE=4_place writes them from the placed port, for
# an early check of the top's constraints.
PORT_CORNERS := SS TT FF
VIEW_STAGE ?= 8_final

$(PORT_DIR)/views.stamp: FORCE $(PORT_DIR)/$(VIEW_STAGE).odb
	$(call content_stamp,$(PORT_DIR)/$(VIEW_STAGE).def $(PORT_SDC) flow/port/views.tcl flow/common/tree_reports.tcl \
		flow/port/scheduled_skew.csv scripts/view_tables.py)

# Write one level's views, a session a corner, and join the corners' clock tables
# $(call write_views,FOLDER,SCRIPT,SDC,LEVEL)
define write_views
	@for corner in $(PORT_CORNERS); do \
		echo "layout: views of $(notdir $(1)) at $$corner"; \
		CORNER=$$corner VIEW_STAGE=$(VIEW_STAGE) OUT_DIR=$(abspath $(1)) SDC=$(abspath $(3)) PORT_VIEWS=$(abspath $(PORT_VIEWS)) \
		STAGE_SCRIPT=$(abspath $(2)) $(PNR) flow/common/run_stage.tcl < /dev/null \
		> $(1)/views_$$corner.log 2>&1 || { tail -15 $(1)/views_$$corner.log; exit 1; }; \
		grep -E '^views' $(1)/views_$$corner.log; \
	done
	@python3 scripts/view_tables.py --level $(4) --dir $(1) --plan flow/$(subst wmb_,,$(4))/scheduled_skew.csv
endef

$(PORT_DIR)/wmb_port.lef: $(PORT_DIR)/views.stamp
	$(call write_views,$(PORT_DIR),flow/port/views.tcl,$(PORT_SDC),wmb_port)

global-place-port: $(PORT_DIR)/3_global_place.odb
place-port: $(PORT_DIR)/4_place.odb
views-port: $(PORT_DIR)/wmb_port.lef

# Top stages
# The top reads the port through its views alone: the abstract, the timing views, the
# register latency and, for the GDS merge, its layout. PORT_VIEWS and PORT_GDS may name a
# hand-off folder in place of the port's build.
TOP_SDC := constraints/wmb_top.func.sdc
PORT_VIEWS ?= $(PORT_DIR)
PORT_GDS ?= $(PORT_DIR)/8_final.gds
TOP_PORT_VIEWS := $(PORT_VIEWS)/wmb_port.lef $(foreach corner,$(PORT_CORNERS),$(PORT_VIEWS)/wmb_port_$(corner).lib) \
	$(PORT_VIEWS)/wmb_port.latency.csv

$(TOP_DIR)/1_floorplan.stamp: FORCE $(TOP_DIR)/synth.v $(PORT_VIEWS)/wmb_port.lef
	$(call content_stamp,$(TOP_DIR)/synth.v $(TOP_SDC) $(TOP_SETTINGS) $(FLOW_COMMON) $(TOP_PORT_VIEWS) flow/top/floorplan.tcl flow/top/power.tcl flow/top/port_views.tcl)

$(TOP_DIR)/1_floorplan.odb: $(TOP_DIR)/1_floorplan.stamp
	$(call layout_stage,$(TOP_DIR),flow/top/floorplan.tcl,$(TOP_SDC))

$(TOP_DIR)/2_scan.stamp: FORCE $(TOP_DIR)/1_floorplan.odb
	$(call content_stamp,$(TOP_DIR)/1_floorplan.def flow/common/scan_swap.tcl flow/top/scan.tcl)

$(TOP_DIR)/2_scan.odb: $(TOP_DIR)/2_scan.stamp
	$(call layout_stage,$(TOP_DIR),flow/top/scan.tcl,$(TOP_SDC))

$(TOP_DIR)/3_global_place.stamp: FORCE $(TOP_DIR)/2_scan.odb
	$(call content_stamp,$(TOP_DIR)/2_scan.def $(TOP_SDC) $(TOP_SETTINGS) $(FLOW_COMMON) $(TOP_PORT_VIEWS) flow/common/scan_stitch.tcl flow/top/global_place.tcl)

$(TOP_DIR)/3_global_place.odb: $(TOP_DIR)/3_global_place.stamp
	$(call layout_stage,$(TOP_DIR),flow/top/global_place.tcl,$(TOP_SDC))

$(TOP_DIR)/4_place.stamp: FORCE $(TOP_DIR)/3_global_place.odb
	$(call content_stamp,$(TOP_DIR)/3_global_place.def $(TOP_SDC) $(FLOW_COMMON) $(TOP_PORT_VIEWS) flow/top/place.tcl)

$(TOP_DIR)/4_place.odb: $(TOP_DIR)/4_place.stamp
	$(call layout_stage,$(TOP_DIR),flow/top/place.tcl,$(TOP_SDC))

# Top clock tree, routing and fill
TOP_SHIFT_SDC := constraints/wmb_top.shift.sdc
TOP_TREE_COMMON := flow/common/kit_corners.tcl flow/common/tree_reports.tcl flow/common/clock_schedule.tcl \
	flow/top/scheduled_skew.csv flow/top/port_views_corners.tcl $(TOP_SHIFT_SDC) $(TOP_PORT_VIEWS)

$(TOP_DIR)/5_cts.stamp: FORCE $(TOP_DIR)/4_place.odb
	$(call content_stamp,$(TOP_DIR)/4_place.def $(TOP_SDC) $(TOP_SETTINGS) $(FLOW_COMMON) $(TOP_TREE_COMMON) tools/tools.mk flow/top/cts.tcl)

$(TOP_DIR)/5_cts.odb: $(TOP_DIR)/5_cts.stamp
	$(call layout_stage,$(TOP_DIR),flow/top/cts.tcl,$(TOP_SDC))

$(TOP_DIR)/6_global_route.stamp: FORCE $(TOP_DIR)/5_cts.odb
	$(call content_stamp,$(TOP_DIR)/5_cts.def $(TOP_SDC) $(TOP_SETTINGS) $(FLOW_COMMON) $(TOP_TREE_COMMON) flow/top/global_route.tcl)

$(TOP_DIR)/6_global_route.odb: $(TOP_DIR)/6_global_route.stamp
	$(call layout_stage,$(TOP_DIR),flow/top/global_route.tcl,$(TOP_SDC))

$(TOP_DIR)/7_route.stamp: FORCE $(TOP_DIR)/6_global_route.odb
	$(call content_stamp,$(TOP_DIR)/6_global_route.def $(TOP_SDC) $(TOP_SETTINGS) $(FLOW_COMMON) $(TOP_TREE_COMMON) flow/common/route.tcl)

$(TOP_DIR)/7_route.odb: $(TOP_DIR)/7_route.stamp
	$(call layout_stage,$(TOP_DIR),flow/common/route.tcl,$(TOP_SDC))

$(TOP_DIR)/7_eco.stamp: FORCE $(TOP_DIR)/7_route.odb
	$(call content_stamp,$(TOP_DIR)/7_route.def $(TOP_SDC) $(TOP_SETTINGS) $(FLOW_COMMON) $(TOP_TREE_COMMON) flow/top/eco.tcl)

$(TOP_DIR)/7_eco.odb: $(TOP_DIR)/7_eco.stamp
	$(call layout_stage,$(TOP_DIR),flow/top/eco.tcl,$(TOP_SDC))

$(TOP_DIR)/8_final.stamp: FORCE $(TOP_DIR)/7_eco.odb
	$(call content_stamp,$(TOP_DIR)/7_eco.def $(TOP_SETTINGS) flow/common/kit_abstracts.tcl flow/common/checks.tcl flow/common/finish.tcl)

$(TOP_DIR)/8_final.odb: $(TOP_DIR)/8_final.stamp
	$(call layout_stage,$(TOP_DIR),flow/common/finish.tcl,$(TOP_SDC))

$(TOP_DIR)/5_cts.odb $(TOP_DIR)/6_global_route.odb $(TOP_DIR)/7_route.odb $(TOP_DIR)/7_eco.odb: export SHIFT_SDC = $(abspath $(TOP_SHIFT_SDC))
$(TOP_DIR)/7_route.odb $(TOP_DIR)/8_final.odb: export FLOW_LEVEL = top
$(TOP_DIR)/8_final.odb: export ROUTED_STAGE = 7_eco

# Merge the cells' and the port's layouts into the top's GDS
TOP_GDS_LEFS = $(PORT_GDS_LEFS) $(abspath $(PORT_VIEWS))/wmb_port.lef
TOP_GDS_CELLS = $(PORT_GDS_CELLS) $(abspath $(PORT_GDS))

$(TOP_DIR)/8_final.gds.stamp: FORCE $(TOP_DIR)/8_final.odb $(PORT_GDS)
	$(call content_stamp,$(TOP_DIR)/8_final.def $(PORT_GDS) flow/common/merge_gds.py)

$(TOP_DIR)/8_final.gds: $(TOP_DIR)/8_final.gds.stamp
	@echo "layout: GDS merge of wmb_top, log in $(TOP_DIR)/gds.log"
	@$(KLAYOUT) -zz -r flow/common/merge_gds.py -rd def_file=$(abspath $(TOP_DIR))/8_final.def \
		-rd out_file=$(abspath $(TOP_DIR))/8_final.gds -rd tech_file=$(KIT_DIR)/KLayout/asap7.lyt \
		-rd lef_files="$(TOP_GDS_LEFS)" -rd gds_files="$(TOP_GDS_CELLS)" -rd allow_empty='fakeregfile_.*' \
		> $(TOP_DIR)/gds.log 2>&1 || { tail -15 $(TOP_DIR)/gds.log; exit 1; }
	@grep -E '^gds' $(TOP_DIR)/gds.log

global-place-top: $(TOP_DIR)/3_global_place.odb
place-top: $(TOP_DIR)/4_place.odb
cts-top: $(TOP_DIR)/5_cts.odb
global-route-top: $(TOP_DIR)/6_global_route.odb
route-top: $(TOP_DIR)/7_route.odb
eco-top: $(TOP_DIR)/7_eco.odb
gds-top: $(TOP_DIR)/8_final.gds

# Floorplan and scan check
# floorplan-check-fails passes only when the check refuses the bad settings in tests/cases.
check_floorplan = LEVEL=$(1) DEF=$(abspath $(2)) SETTINGS=$(abspath $(3)) PORT_LEF=$(abspath $(PORT_DIR))/wmb_port.lef \
	OUT_DIR=$(abspath $(dir $(2))) STAGE_SCRIPT=$(abspath scripts/check_floorplan.tcl) \
	$(OPENROAD) flow/common/run_stage.tcl < /dev/null > $(4) 2>&1; status=$$?; \
	grep -E '^(floorplan check|  )' $(4)

floorplan-check: $(PORT_DIR)/4_place.odb $(TOP_DIR)/4_place.odb
	@$(call check_floorplan,wmb_port,$(PORT_DIR)/4_place.def,$(PORT_SETTINGS),$(PORT_DIR)/check_floorplan.log); \
		test $$status -eq 0
	@$(call check_floorplan,wmb_top,$(TOP_DIR)/4_place.def,$(TOP_SETTINGS),$(TOP_DIR)/check_floorplan.log); \
		test $$status -eq 0

floorplan-check-fails: $(PORT_DIR)/4_place.odb
	@$(call check_floorplan,wmb_port,$(PORT_DIR)/4_place.def,tests/cases/wmb_port_bad_settings.tcl,$(PORT_DIR)/check_floorplan_bad.log); \
		if [ $$status -eq 0 ]; then echo "floorplan check: bad case passed, which is a fault"; exit 1; \
		else echo "floorplan check: bad case refused as expected"; fi

# Floorplan check of the placed port, as CI runs it
# Global placement still lets cells stand in the macros' keep-outs, so the check reads the
# legalized placement.
floorplan-check-port: $(PORT_DIR)/4_place.odb
	@$(call check_floorplan,wmb_port,$(PORT_DIR)/4_place.def,$(PORT_SETTINGS),$(PORT_DIR)/check_floorplan_port.log); \
		test $$status -eq 0

floorplan-check-fails-port: $(PORT_DIR)/4_place.odb
	@$(call check_floorplan,wmb_port,$(PORT_DIR)/4_place.def,tests/cases/wmb_port_bad_settings.tcl,$(PORT_DIR)/check_floorplan_port_bad.log); \
		if [ $$status -eq 0 ]; then echo "floorplan check: bad case passed, which is a fault"; exit 1; \
		else echo "floorplan check: bad case refused as expected"; fi

# Frozen outline check
# freeze-check-fails passes only when the port's floorplan refuses a frozen outline that the
# netlist does not give.
FREEZE_CHECK_DIR := $(BUILD)/freeze_check

freeze-check-fails: $(PORT_DIR)/synth.v
	@mkdir -p $(FREEZE_CHECK_DIR)
	@OUT_DIR=$(abspath $(FREEZE_CHECK_DIR)) NETLIST=$(abspath $(PORT_DIR))/synth.v SDC=$(abspath $(PORT_SDC)) \
		SETTINGS_OVERRIDE=$(abspath tests/cases/wmb_port_moved_outline.tcl) STAGE_SCRIPT=$(abspath flow/port/floorplan.tcl) \
		$(PNR) flow/common/run_stage.tcl < /dev/null > $(FREEZE_CHECK_DIR)/floorplan.log 2>&1; status=$$?; \
		grep -E '^floorplan: FAIL' $(FREEZE_CHECK_DIR)/floorplan.log; \
		if [ $$status -ne 0 ] && grep -q '^floorplan: FAIL, the netlist gives' $(FREEZE_CHECK_DIR)/floorplan.log; then \
			echo "freeze check: moved outline refused as expected"; \
		else echo "freeze check: moved outline was not refused, which is a fault"; exit 1; fi

# Layout pictures
# Draw one layout: $(call draw_layout,DEF,IMAGE,LOG,EXTRA_ENV)
define draw_layout
	@QT_QPA_PLATFORM=offscreen DEF=$(abspath $(1)) IMAGE=$(abspath $(2)) $(4) \
		STAGE_SCRIPT=$(abspath flow/common/picture.tcl) $(OPENROAD) flow/common/run_stage.tcl < /dev/null \
		> $(3) 2>&1 || { tail $(3); exit 1; }
	@echo "pictures: $(2)"
endef

pictures: $(PORT_DIR)/4_place.odb $(TOP_DIR)/4_place.odb
	$(call draw_layout,$(PORT_DIR)/4_place.def,$(BUILD)/wmb_port.png,$(PORT_DIR)/picture.log)
	$(call draw_layout,$(TOP_DIR)/4_place.def,$(BUILD)/wmb_top.png,$(TOP_DIR)/picture.log,PORT_LEF=$(abspath $(PORT_DIR))/wmb_port.lef)

# The routed top is drawn whole and once more with M4 to M9 left out, so that
# its floorplan shows under the grid.
TOP_FLOORPLAN_HIDDEN := M4 M5 M6 M7 M8 M9 V3 V4 V5 V6 V7 V8

pictures-routed: $(PORT_DIR)/8_final.odb $(TOP_FINAL_DIR)/8_final.odb
	$(call draw_layout,$(PORT_DIR)/8_final.def,$(BUILD)/wmb_port_route.png,$(PORT_DIR)/picture_route.log)
	$(call draw_layout,$(TOP_FINAL_DIR)/8_final.def,$(BUILD)/wmb_top_route.png,$(TOP_FINAL_DIR)/picture_route.log,PORT_LEF=$(abspath $(PORT_DIR))/wmb_port.lef)
	$(call draw_layout,$(TOP_FINAL_DIR)/8_final.def,$(BUILD)/wmb_top_floorplan.png,$(TOP_FINAL_DIR)/picture_floorplan.log,PORT_LEF=$(abspath $(PORT_DIR))/wmb_port.lef HIDDEN_LAYERS="$(TOP_FLOORPLAN_HIDDEN)")
