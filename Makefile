# Citadelle-WMB

THREADS ?= 8
BUILD := build
PORT_DIR := $(BUILD)/wmb_port
TOP_DIR := $(BUILD)/wmb_top

# The top that is handed off and checked: the boundary ECO on the routed top
ECO_DIR := $(BUILD)/wmb_top_eco
TOP_FINAL_DIR ?= $(ECO_DIR)

.PHONY: all ci signoff synth synth-port synth-top equiv equiv-port equiv-top early early-port early-top check check-port check-top FORCE
all: handoff

include tools/tools.mk
include scripts/checks.mk
-include flow/flow.mk
-include flow/eco.mk
-include scripts/layout_checks.mk
-include scripts/view_timing.mk
-include scripts/cell_counts.mk
-include scripts/handoff_sdc.mk
-include flow/handoff.mk
-include model/model.mk

# Sources
COMMON_RTL := $(sort $(wildcard rtl/common/*.v))
PORT_RTL := $(sort $(wildcard rtl/port/*.v))
TOP_RTL := $(sort $(wildcard rtl/top/*.v))

PORT_SYNTH_INPUTS := $(COMMON_RTL) $(PORT_RTL) constraints/wmb_port.func.sdc tools/synth.tcl tools/tools.mk
TOP_SYNTH_INPUTS := $(COMMON_RTL) $(PORT_RTL) $(TOP_RTL) constraints/wmb_top.func.sdc tools/synth.tcl tools/tools.mk

# Content stamps
# A stamp is rewritten only when the digest of its inputs changes, so a fresh checkout with new
# file dates rebuilds nothing while the build folder holds results of the same content.
define content_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo "threads $(THREADS)"; echo "$(TOOL_VERSIONS)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs changed: $@"; fi
endef

$(PORT_DIR)/synth.stamp: FORCE
	$(call content_stamp,$(PORT_SYNTH_INPUTS))

$(TOP_DIR)/synth.stamp: FORCE
	$(call content_stamp,$(TOP_SYNTH_INPUTS))

# Synthesis
synth: synth-port synth-top
synth-port: $(PORT_DIR)/synth.v
synth-top: $(TOP_DIR)/synth.v

$(PORT_DIR)/synth.v: $(PORT_DIR)/synth.stamp
	@echo "synthesis: wmb_port, log in $(PORT_DIR)/synth.log"
	@$(call synthesize,wmb_port,$(PORT_DIR))

$(TOP_DIR)/synth.v: $(TOP_DIR)/synth.stamp
	@echo "synthesis: wmb_top, log in $(TOP_DIR)/synth.log"
	@$(call synthesize,wmb_top,$(TOP_DIR))

# Equivalence of the synthesized netlists with the RTL
equiv: equiv-port equiv-top

equiv-port: $(PORT_DIR)/synth.v
	@$(call prove_equal,wmb_port,$(PORT_DIR)/synth.v,$(PORT_DIR)/equiv)

equiv-top: $(TOP_DIR)/synth.v
	@$(call prove_equal,wmb_top,$(TOP_DIR)/synth.v,$(TOP_DIR)/equiv)

# Early sign-off
# The port is judged on its placed DEF, with its taps, and the top on its netlist.
PORT_EARLY ?= $(PORT_DIR)/4_place.def
TOP_EARLY ?= $(TOP_DIR)/synth.v

early: early-port early-top

$(PORT_DIR)/4_place.def: $(PORT_DIR)/4_place.odb

early-port: $(PORT_EARLY)
	signoff run signoff/wmb_port.toml --early $(PORT_EARLY)

early-top: $(TOP_EARLY)
	signoff run signoff/wmb_top.toml --early $(TOP_EARLY)

# Sign-off of the sources
check: check-port check-top

check-port:
	signoff run signoff/wmb_port.toml --only lock,design,bench

check-top:
	signoff run signoff/wmb_top.toml --only lock,design,bench

FORCE:

# Equivalence of the placed netlist
# The netlist after global placement carries the scan flip-flops and chains, so scan_en and
# scan_mode are held low and the scan outputs are left out.
equiv-placed-port: $(PORT_DIR)/3_global_place.odb
	@$(call prove_equal,wmb_port,$(PORT_DIR)/3_global_place.v,$(PORT_DIR)/equiv_placed)

# Continuous integration
ci:
	@scripts/ci.sh

# Sign-off of both levels, from their sources to every check
signoff:
	@scripts/signoff.sh
