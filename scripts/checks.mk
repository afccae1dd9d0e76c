# Project checks in simulation

.PHONY: scan-shift-port scan-shift-top scan-shift-fails-port xcheck-port xcheck-top xcheck-fails

SIM_CHECK_DIR := $(BUILD)/sim_checks
SIM_CHECK_TIMEOUT ?= 600
KIT_CELL_MODELS = $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v)) \
	$(FLOW_HOME)/platforms/asap7/verilog/stdcell/empty.v
MACRO_MODELS := sim/fakeregfile_32x46.v sim/fakeregfile_64x64.v

# Netlists of the shift simulation
# Each level is checked against the placed netlist in which its chains were stitched. The top
# is read placed until it is routed, with the port's routed netlist for its eight ports.
PORT_SCAN_NETLIST ?= $(PORT_DIR)/8_final.v
PORT_SCAN_REFERENCE ?= $(PORT_DIR)/4_place.v
TOP_SCAN_NETLIST ?= $(TOP_FINAL_DIR)/8_final.v
TOP_SCAN_REFERENCE ?= $(TOP_DIR)/4_place.v

# Scan shift of one level: $(call scan_shift,LEVEL,NETLIST,REFERENCE,FOLDER,BLOCK_NETLIST)
scan_shift = python3 scripts/scan_shift.py --top $(1) --netlist $(2) --reference $(3) \
	$(if $(5),--block-netlist $(5)) --models $(KIT_CELL_MODELS) $(MACRO_MODELS) \
	--simulate "$(call simulate,$(4)/files.f,wmb_scan_tb)" --timeout $(SIM_CHECK_TIMEOUT) --out $(4)

scan-shift-port:
	@$(call scan_shift,wmb_port,$(PORT_SCAN_NETLIST),$(PORT_SCAN_REFERENCE),$(SIM_CHECK_DIR)/scan_shift_port)

scan-shift-top:
	@$(call scan_shift,wmb_top,$(TOP_SCAN_NETLIST),$(TOP_SCAN_REFERENCE),$(SIM_CHECK_DIR)/scan_shift_top,$(PORT_SCAN_NETLIST))

# Shift through a copy of the port netlist with two scan nets exchanged
# The case counts as refused only when the trace and the bench both fail it.
SCAN_BAD_DIR := $(SIM_CHECK_DIR)/scan_shift_bad
scan-shift-fails-port:
	@mkdir -p $(SCAN_BAD_DIR) && rm -f $(SCAN_BAD_DIR)/status
	@python3 tests/cases/wmb_port_swap_scan_nets.py $(PORT_SCAN_NETLIST) $(SCAN_BAD_DIR)/wmb_port_swapped.v
	@{ $(call scan_shift,wmb_port,$(SCAN_BAD_DIR)/wmb_port_swapped.v,$(PORT_SCAN_REFERENCE),$(SCAN_BAD_DIR)); \
		echo $$? > $(SCAN_BAD_DIR)/status; } 2>&1 | tee $(SCAN_BAD_DIR)/check.log
	@if [ "$$(cat $(SCAN_BAD_DIR)/status)" != 0 ] && grep -q '^scan trace: FAIL' $(SCAN_BAD_DIR)/check.log \
		&& grep -Eq '^SCAN SHIFT FAIL, [0-9]+ of [0-9]+ chains' $(SCAN_BAD_DIR)/check.log; then \
		echo "scan shift: bad case refused as expected"; \
	else echo "scan shift: bad case was not refused by the trace and the bench, which is a fault"; exit 1; fi

# Four-state start of one level's RTL: $(call xcheck,MODULE,HEADER,SOURCES,FOLDER)
PORT_XCHECK_SOURCES = $(COMMON_RTL) $(PORT_RTL) $(sort $(wildcard sim/*.v))
TOP_XCHECK_SOURCES = $(COMMON_RTL) $(PORT_RTL) $(TOP_RTL) $(sort $(wildcard sim/*.v))
xcheck = python3 scripts/xcheck.py --top $(1) --header $(2) --sources $(3) \
	--simulate "$(call simulate,$(4)/files.f,wmb_xcheck_tb)" --timeout $(SIM_CHECK_TIMEOUT) --out $(4)

xcheck-port:
	@$(call xcheck,wmb_port,rtl/port/wmb_port.v,$(PORT_XCHECK_SOURCES),$(SIM_CHECK_DIR)/xcheck_port)

xcheck-top:
	@$(call xcheck,wmb_top,rtl/top/wmb_top.v,$(TOP_XCHECK_SOURCES),$(SIM_CHECK_DIR)/xcheck_top)

# Four-state start of a port wrapper that leaves line_kind undriven
# The case counts as refused only when the bench names line_kind.
XCHECK_BAD_DIR := $(SIM_CHECK_DIR)/xcheck_bad
XCHECK_BAD_CASE := tests/cases/wmb_port_undriven_kind.v
xcheck-fails:
	@mkdir -p $(XCHECK_BAD_DIR) && rm -f $(XCHECK_BAD_DIR)/status
	@{ $(call xcheck,wmb_port_undriven_kind,$(XCHECK_BAD_CASE),$(PORT_XCHECK_SOURCES) $(XCHECK_BAD_CASE),$(XCHECK_BAD_DIR)); \
		echo $$? > $(XCHECK_BAD_DIR)/status; } 2>&1 | tee $(XCHECK_BAD_DIR)/check.log
	@if [ "$$(cat $(XCHECK_BAD_DIR)/status)" != 0 ] && grep -q '^x check: line_kind, .*FAIL$$' $(XCHECK_BAD_DIR)/check.log \
		&& grep -q '^X CHECK FAIL' $(XCHECK_BAD_DIR)/check.log; then \
		echo "x check: bad case refused as expected"; \
	else echo "x check: bad case was not refused for line_kind, which is a fault"; exit 1; fi
