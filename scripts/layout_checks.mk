# Layout checks

LAYOUT_LIMITS := scripts/layout_limits.tcl
LAYOUT_CHECK_TIMEOUT ?= 900
PORT_CHECKS := $(PORT_DIR)/checks
TOP_CHECKS := $(TOP_FINAL_DIR)/checks
LAYOUT_CHECK_CORNERS := SS TT FF

.PHONY: layout-checks-port layout-checks-top layout-checks-fail-port flat-timing flat-timing-port flat-timing-shell-port \
	clock-tree-port clock-slew-port cell-mix-port utilization-port \
	clock-tree-top clock-tree-hierarchy clock-slew-top cell-mix-top channels-top ir-drop-top ir-drop-top-added layout-checks-fail-top \
	reset-budget-top reset-budget-fails

# Checks run in the router unless a target names another tool
LAYOUT_CHECK_TOOL = $(PNR)

# Run one check: $(call layout_check,KEY,SCRIPT,LOG,SETTINGS)
# A check ends on one line that begins with its key, the name that the
# sign-off pending list takes while it is open. Only its own PASS line
# passes, and a stop before the verdict, a time-out or a missing tool fails.
define layout_check
	@mkdir -p $(dir $(3))
	@echo "layout check: $(1), log in $(3)"
	@CHECK_KEY=$(1) LIMITS=$(abspath $(LAYOUT_LIMITS)) THREADS=$(THREADS) $(4) STAGE_SCRIPT=$(abspath $(2)) \
		timeout $(LAYOUT_CHECK_TIMEOUT) $(LAYOUT_CHECK_TOOL) flow/common/run_stage.tcl < /dev/null > $(3) 2>&1; status=$$?; \
		grep -E '^($(1):|scheduled offsets|scheduled .*MISS$$|check (constraints|endpoints))' $(3); \
		if [ $$status -ne 0 ] || ! grep -q '^$(1): PASS' $(3); then \
			grep -q '^$(1): FAIL' $(3) || { tail -8 $(3); echo "$(1): FAIL, the check stopped before its verdict (status $$status)"; }; \
			exit 1; \
		fi
endef

# Run one check on a bad case: $(call refused_case,KEY,SCRIPT,LOG,SETTINGS,CASE,REASON)
# The case passes only when the check itself refuses it, and for the reason
# that the case was written for.
define refused_case
	@mkdir -p $(dir $(3))
	@CHECK_KEY=$(1) LIMITS=$(abspath $(LAYOUT_LIMITS)) THREADS=$(THREADS) $(4) STAGE_SCRIPT=$(abspath $(2)) \
		timeout $(LAYOUT_CHECK_TIMEOUT) $(LAYOUT_CHECK_TOOL) flow/common/run_stage.tcl < /dev/null > $(3) 2>&1; status=$$?; \
		if [ $$status -ne 0 ] && grep -q '^$(1): FAIL' $(3) && grep -Eq '^$(1): .*$(6)' $(3); then \
			echo "bad case $(5): refused as expected"; grep -E '^$(1): (miss|FAIL)' $(3) | head -4; \
		else \
			echo "bad case $(5): not refused for $(6) (status $$status), which is a fault"; tail -8 $(3); exit 1; \
		fi
endef

# Port inputs
PORT_TIMING = SDC=$(abspath $(PORT_SDC)) SHIFT_SDC=$(abspath $(PORT_SHIFT_SDC)) OUT_DIR=$(abspath $(PORT_CHECKS))
PORT_LAYOUT = SCOPE=port DB=$(abspath $(PORT_DIR))/8_final.odb SPEF=$(abspath $(PORT_DIR))/7_route.spef $(PORT_TIMING)
PORT_CLOCK_TREE = $(PORT_LAYOUT) SCHEDULE=$(abspath flow/port/scheduled_skew.csv)
LAYOUT_REPAIR_STAGES := place cts global_route route
PORT_CELL_MIX = SCOPE=port DB=$(abspath $(PORT_DIR))/8_final.odb \
	HOLD_LOGS="$(foreach stage,$(LAYOUT_REPAIR_STAGES),$(abspath $(PORT_DIR))/$(stage).log)"
PORT_UTILIZATION = SCOPE=port FLOORPLAN_DEF=$(abspath $(PORT_DIR))/2_scan.def DB=$(abspath $(PORT_DIR))/8_final.odb
PORT_FLAT = SCOPE=port DESIGN=wmb_port NETLISTS=$(abspath $(PORT_DIR))/8_final.v \
	SPEF=$(abspath $(PORT_DIR))/7_route.spef CHECK_DIR=$(abspath $(PORT_CHECKS)) $(PORT_TIMING)

# Port checks
# They read the port's final layout as it stands and never rebuild it.
layout-checks-port: clock-tree-port clock-slew-port cell-mix-port utilization-port flat-timing-port

clock-tree-port:
	$(call layout_check,clock_tree_port,scripts/check_clock_tree.tcl,$(PORT_CHECKS)/clock_tree.log,$(PORT_CLOCK_TREE))

clock-slew-port: $(foreach corner,$(LAYOUT_CHECK_CORNERS),clock-slew-port-$(corner))

clock-slew-port-%:
	$(call layout_check,clock_slew_port,scripts/check_clock_slew.tcl,$(PORT_CHECKS)/clock_slew_$*.log,$(PORT_LAYOUT) CORNER=$*)

cell-mix-port:
	$(call layout_check,cell_mix_port,scripts/check_cell_mix.tcl,$(PORT_CHECKS)/cell_mix.log,$(PORT_CELL_MIX))

utilization-port:
	$(call layout_check,utilization_port,scripts/check_utilization.tcl,$(PORT_CHECKS)/utilization.log,$(PORT_UTILIZATION))

flat-timing-port: $(foreach corner,$(LAYOUT_CHECK_CORNERS),flat-timing-port-$(corner))

flat-timing-port-%:
	$(call layout_check,flat_timing_port,scripts/check_flat_timing.tcl,$(PORT_CHECKS)/flat_timing_$*.log,$(PORT_FLAT) CORNER=$*)

# Flat checks of a one-port shell
# The shell holds the port as u_port0 under its own pins, so the hierarchy,
# the partition's parasitics by instance and the stitching at its pins are
# tried before the top is routed.
PORT_SHELL_DIR := $(PORT_CHECKS)/shell
PORT_SHELL = SCOPE=hierarchy DESIGN=wmb_port_shell \
	NETLISTS="$(abspath $(PORT_DIR))/8_final.v $(abspath $(PORT_SHELL_DIR))/wmb_port_shell.v" \
	SPEF=$(abspath $(PORT_SHELL_DIR))/wmb_port_shell.spef PARTITION_SPEFS=u_port*=$(abspath $(PORT_DIR))/7_route.spef \
	CHECK_DIR=$(abspath $(PORT_SHELL_DIR)) $(PORT_TIMING)

flat-timing-shell-port:
	@python3 scripts/write_port_shell.py $(PORT_DIR)/8_final.v $(PORT_SHELL_DIR)
	$(call layout_check,clock_tree_shell,scripts/check_clock_tree.tcl,$(PORT_SHELL_DIR)/clock_tree.log,$(PORT_SHELL))
	$(call layout_check,flat_timing_shell,scripts/check_flat_timing.tcl,$(PORT_SHELL_DIR)/flat_timing_SS.log,$(PORT_SHELL) CORNER=SS)

# Top inputs
TOP_SHIFT_SDC ?= constraints/wmb_top.shift.sdc
TOP_PLACED_DB ?= $(TOP_DIR)/4_place.odb
TOP_TIMING = SDC=$(abspath $(TOP_SDC)) SHIFT_SDC=$(abspath $(TOP_SHIFT_SDC)) OUT_DIR=$(abspath $(TOP_CHECKS))
TOP_LAYOUT = SCOPE=top DB=$(abspath $(TOP_FINAL_DIR))/8_final.odb SPEF=$(abspath $(TOP_FINAL_DIR))/7_eco.spef \
	PORT_VIEWS=$(abspath $(PORT_DIR)) $(TOP_TIMING)
TOP_CELL_MIX = SCOPE=top DB=$(abspath $(TOP_FINAL_DIR))/8_final.odb \
	HOLD_LOGS="$(foreach stage,$(LAYOUT_REPAIR_STAGES) eco,$(abspath $(TOP_DIR))/$(stage).log)"
HIERARCHY_TIMING = SCOPE=hierarchy DESIGN=wmb_top \
	NETLISTS="$(abspath $(PORT_DIR))/8_final.v $(abspath $(TOP_FINAL_DIR))/8_final.v" \
	SPEF=$(abspath $(TOP_FINAL_DIR))/7_eco.spef PARTITION_SPEFS=u_port*=$(abspath $(PORT_DIR))/7_route.spef \
	CHECK_DIR=$(abspath $(TOP_CHECKS)) FLAT_SDC=$(abspath constraints/wmb_top.flat.sdc) $(TOP_TIMING)

# Top and hierarchy checks
# Until the top is routed these stop on its missing final files.
layout-checks-top: channels-top clock-tree-top clock-tree-hierarchy clock-slew-top cell-mix-top flat-timing reset-budget-top ir-drop-top

channels-top:
	$(call layout_check,channels_top,scripts/check_channels.tcl,$(TOP_CHECKS)/channels.log,SCOPE=top DB=$(abspath $(TOP_PLACED_DB)))

clock-tree-top:
	$(call layout_check,clock_tree_top,scripts/check_clock_tree.tcl,$(TOP_CHECKS)/clock_tree.log,$(TOP_LAYOUT) SCHEDULE=$(abspath flow/top/scheduled_skew.csv))

clock-tree-hierarchy:
	$(call layout_check,clock_tree_hierarchy,scripts/check_clock_tree.tcl,$(TOP_CHECKS)/clock_tree_hierarchy.log,$(HIERARCHY_TIMING))

clock-slew-top: $(foreach corner,$(LAYOUT_CHECK_CORNERS),clock-slew-top-$(corner))

clock-slew-top-%:
	$(call layout_check,clock_slew_top,scripts/check_clock_slew.tcl,$(TOP_CHECKS)/clock_slew_$*.log,$(TOP_LAYOUT) CORNER=$*)

cell-mix-top:
	$(call layout_check,cell_mix_top,scripts/check_cell_mix.tcl,$(TOP_CHECKS)/cell_mix.log,$(TOP_CELL_MIX))

# Top IR drop with the memories at the specification's power
# It reads the instance powers of both levels' sign-off runs, which must have
# ended first, and the committed bump feed points. It runs in OpenROAD, whose
# analysis sign-off runs; the router's own gave other figures on the same
# inputs (see tools/README.rst).
SIGNOFF_OUT ?= build/signoff
TOP_SIGNOFF_NAME ?= wmb_top
TOP_IR_DROP = SCOPE=top DEF=$(abspath $(TOP_FINAL_DIR))/8_final.def PORT_LEF=$(abspath $(PORT_DIR))/wmb_port.lef \
	CHECK_DIR=$(abspath $(TOP_CHECKS)) \
	INSTANCE_POWER=$(abspath $(SIGNOFF_OUT))/$(TOP_SIGNOFF_NAME)/power/instances.tsv \
	PORT_POWER=$(abspath $(SIGNOFF_OUT))/wmb_port/power/instances.tsv \
	KIT_RC=$(KIT_DIR)/setRC.tcl
TOP_SOURCES ?= signoff/wmb_top.power.toml

ir-drop-top ir-drop-top-added layout-checks-fail-top: LAYOUT_CHECK_TOOL = $(OPENROAD)
ir-drop-top ir-drop-top-added layout-checks-fail-top: LAYOUT_CHECK_TIMEOUT = 2400

ir-drop-top:
	$(call layout_check,ir_drop_top,scripts/check_ir_drop.tcl,$(TOP_CHECKS)/ir_drop.log,$(TOP_IR_DROP) SOURCES=$(abspath $(TOP_SOURCES)))

# The same analysis with each memory's figure added to its view's power, as
# sign-off counts it, to hold the check against sign-off's figures
ir-drop-top-added:
	$(call layout_check,ir_drop_top,scripts/check_ir_drop.tcl,$(TOP_CHECKS)/ir_drop_added.log,$(TOP_IR_DROP) SOURCES=$(abspath $(TOP_SOURCES)) MEMORY_POWER=added CHECK_DIR=$(abspath $(TOP_CHECKS))/added)

# Reset wires at the top against the share that the port's bounds leave
TOP_RESET_BUDGET = $(TOP_LAYOUT) PORT_SDC=$(abspath $(PORT_SDC))

reset-budget-top:
	$(call layout_check,reset_budget_top,scripts/check_reset_budget.tcl,$(TOP_CHECKS)/reset_budget.log,$(TOP_RESET_BUDGET))

# The top's constraints with the old bound, which names only the ports' pins
reset-budget-fails:
	@mkdir -p $(LAYOUT_BAD_DIR)
	@sed -f tests/cases/wmb_top_reset_to_only.sed $(TOP_SDC) > $(LAYOUT_BAD_DIR)/wmb_top.func.reset_to_only.sdc
	$(call refused_case,reset_budget_top,scripts/check_reset_budget.tcl,$(LAYOUT_BAD_DIR)/reset_budget_to_only.log,$(TOP_RESET_BUDGET) SDC=$(abspath $(LAYOUT_BAD_DIR))/wmb_top.func.reset_to_only.sdc,wmb_top_reset_to_only.sed,required [0-9.]+ ps. not the)

flat-timing: $(foreach corner,$(LAYOUT_CHECK_CORNERS),flat-timing-hierarchy-$(corner))

flat-timing-hierarchy-%:
	$(call layout_check,flat_timing,scripts/check_flat_timing.tcl,$(TOP_CHECKS)/flat_timing_$*.log,$(HIERARCHY_TIMING) CORNER=$*)

# Bad cases
# Each check must refuse its case in tests/cases. The tight limits miss the
# port's figures by design, the schedule plans one tag macro 50 ps too far,
# and the foreign parasitics name none of the port's nets. Given to the shell
# in place of its own, they leave every partition pin unjoined.
LAYOUT_TIGHT_LIMITS = LIMITS=$(abspath tests/cases/layout_limits_tight.tcl)
LAYOUT_BAD_DIR := $(PORT_CHECKS)/bad_cases

layout-checks-fail-port:
	@python3 scripts/write_port_shell.py $(PORT_DIR)/8_final.v $(PORT_SHELL_DIR)
	$(call refused_case,clock_tree_port,scripts/check_clock_tree.tcl,$(LAYOUT_BAD_DIR)/clock_tree_limits.log,$(PORT_CLOCK_TREE) $(LAYOUT_TIGHT_LIMITS),layout_limits_tight.tcl on the clock tree,skew .* over)
	$(call refused_case,clock_tree_port,scripts/check_clock_tree.tcl,$(LAYOUT_BAD_DIR)/clock_tree_schedule.log,$(PORT_CLOCK_TREE) SCHEDULE=$(abspath tests/cases/wmb_port_bad_schedule.csv),wmb_port_bad_schedule.csv,off plan)
	$(call refused_case,clock_slew_port,scripts/check_clock_slew.tcl,$(LAYOUT_BAD_DIR)/clock_slew_limits.log,$(PORT_LAYOUT) CORNER=TT $(LAYOUT_TIGHT_LIMITS),layout_limits_tight.tcl on the clock slew at TT,clock pin slew .* over)
	$(call refused_case,cell_mix_port,scripts/check_cell_mix.tcl,$(LAYOUT_BAD_DIR)/cell_mix_limits.log,$(PORT_CELL_MIX) $(LAYOUT_TIGHT_LIMITS),layout_limits_tight.tcl on the cell mix,hold buffers .* not under)
	$(call refused_case,utilization_port,scripts/check_utilization.tcl,$(LAYOUT_BAD_DIR)/utilization_limits.log,$(PORT_UTILIZATION) $(LAYOUT_TIGHT_LIMITS),layout_limits_tight.tcl on the utilization,floorplan utilization .* over)
	$(call refused_case,channels_top,scripts/check_channels.tcl,$(LAYOUT_BAD_DIR)/channels_limits.log,SCOPE=top DB=$(abspath $(TOP_PLACED_DB)) $(LAYOUT_TIGHT_LIMITS),layout_limits_tight.tcl on the top channels,wide. over)
	$(call refused_case,flat_timing_port,scripts/check_flat_timing.tcl,$(LAYOUT_BAD_DIR)/flat_timing_limits.log,$(PORT_FLAT) CORNER=SS $(LAYOUT_TIGHT_LIMITS),layout_limits_tight.tcl on the flat timing,setup WNS .* under)
	$(call refused_case,flat_timing_port,scripts/check_flat_timing.tcl,$(LAYOUT_BAD_DIR)/flat_timing_spef.log,$(PORT_FLAT) CORNER=SS SPEF=$(abspath tests/cases/wmb_port_foreign.spef),wmb_port_foreign.spef,without parasitics)
	$(call refused_case,clock_tree_shell,scripts/check_clock_tree.tcl,$(LAYOUT_BAD_DIR)/shell_clock_tree_limits.log,$(PORT_SHELL) $(LAYOUT_TIGHT_LIMITS),layout_limits_tight.tcl on the shell's clock tree,skew .* over)
	$(call refused_case,flat_timing_shell,scripts/check_flat_timing.tcl,$(LAYOUT_BAD_DIR)/shell_flat_timing_spef.log,$(PORT_SHELL) CORNER=SS SPEF=$(abspath tests/cases/wmb_port_foreign.spef),wmb_port_foreign.spef as the shell's own parasitics,partial net)
	@echo "layout checks: every bad case refused"

# Top bad case
# Fed only at the bumps of one corner, the grid must miss the drop bar.
layout-checks-fail-top:
	$(call refused_case,ir_drop_top,scripts/check_ir_drop.tcl,$(LAYOUT_BAD_DIR)/ir_drop_sources.log,$(TOP_IR_DROP) SOURCES=$(abspath tests/cases/wmb_top_corner_bumps.toml),wmb_top_corner_bumps.toml,drop .* over)
	@echo "layout checks: every top bad case refused"
