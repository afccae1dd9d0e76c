# Hand-off constraints

HANDOFF_SDC_DIR := $(BUILD)/handoff_sdc
HANDOFF_SDC_MODES := func shift
HANDOFF_SDC_CORNERS := SS TT FF
HANDOFF_SDC_CHECK_CORNERS := SS FF
HANDOFF_SDC_TIMEOUT ?= 2400
HANDOFF_SDC_THREADS ?= 4

# Routed levels
# The top that is handed off may come from another folder with the same file names.
HANDOFF_PORT_DIR ?= $(PORT_DIR)
HANDOFF_PORT_NETLIST ?= 8_final.v
HANDOFF_PORT_SPEF ?= 7_route.spef
HANDOFF_TOP_DIR ?= $(TOP_FINAL_DIR)
HANDOFF_TOP_NETLIST ?= 8_final.v
HANDOFF_TOP_SPEF ?= 7_eco.spef
HANDOFF_PORT_VIEWS ?= $(PORT_VIEWS)

.PHONY: handoff-sdc handoff-sdc-port handoff-sdc-top handoff-sdc-check handoff-sdc-check-port handoff-sdc-check-top \
	handoff-sdc-fails

# Write one level's hand-off constraints: $(call handoff_sdc,LEVEL,NETLIST,SPEF,PORT_VIEWS)
# Each mode is measured at every corner in a session of its own, all at once,
# and the register that serves all corners is then written into the copy.
define handoff_sdc
	@mkdir -p $(HANDOFF_SDC_DIR)/$(1)
	@for mode in $(HANDOFF_SDC_MODES); do \
		for corner in $(HANDOFF_SDC_CORNERS); do \
			log=$(HANDOFF_SDC_DIR)/$(1)/measure_$${mode}_$$corner.log; \
			echo "handoff sdc: measuring $(1) $$mode at $$corner, log in $$log"; \
			{ STEP=measure LEVEL=$(1) MODE=$$mode CORNER=$$corner THREADS=$(HANDOFF_SDC_THREADS) \
				SDC=$(abspath constraints/$(1).$$mode.sdc) NETLIST=$(abspath $(2)) SPEF=$(abspath $(3)) PORT_VIEWS=$(4) \
				ARRIVALS_OUT=$(abspath $(HANDOFF_SDC_DIR)/$(1))/arrivals_$${mode}_$$corner.tsv \
				STAGE_SCRIPT=$(abspath scripts/write_handoff_sdc.tcl) \
				timeout $(HANDOFF_SDC_TIMEOUT) $(OPENROAD) -no_init -exit flow/common/run_stage.tcl < /dev/null > $$log 2>&1; \
				echo $$? > $$log.status; } & \
		done; \
	done; wait
	@for mode in $(HANDOFF_SDC_MODES); do \
		for corner in $(HANDOFF_SDC_CORNERS); do \
			log=$(HANDOFF_SDC_DIR)/$(1)/measure_$${mode}_$$corner.log; status=$$(cat $$log.status 2>/dev/null || echo 1); \
			grep '^handoff sdc:' $$log; \
			if [ $$status -ne 0 ]; then tail -8 $$log; echo "handoff sdc: FAIL, $(1) $$mode at $$corner (status $$status)"; exit 1; fi; \
		done; \
		STEP=write LEVEL=$(1) MODE=$$mode CORNERS="$(HANDOFF_SDC_CORNERS)" SDC=constraints/$(1).$$mode.sdc \
			ARRIVALS=$(HANDOFF_SDC_DIR)/$(1)/arrivals_$${mode}_%s.tsv SDC_OUT=$(HANDOFF_SDC_DIR)/$(1)/$(1).$$mode.sdc \
			tclsh scripts/write_handoff_sdc.tcl || exit 1; \
	done
endef

# Both levels
# make handoff writes them when the content of their inputs changes. The
# targets handoff-sdc-port and handoff-sdc-top write them again from the
# routed levels as they stand.
HANDOFF_SDC_SCRIPTS := scripts/write_handoff_sdc.tcl flow/common/run_stage.tcl
HANDOFF_PORT_SDC_INPUTS = $(HANDOFF_PORT_DIR)/$(HANDOFF_PORT_NETLIST) $(HANDOFF_PORT_DIR)/$(HANDOFF_PORT_SPEF) \
	$(foreach mode,$(HANDOFF_SDC_MODES),constraints/wmb_port.$(mode).sdc) $(HANDOFF_SDC_SCRIPTS)
HANDOFF_TOP_SDC_INPUTS = $(HANDOFF_TOP_DIR)/$(HANDOFF_TOP_NETLIST) $(HANDOFF_TOP_DIR)/$(HANDOFF_TOP_SPEF) \
	$(HANDOFF_PORT_VIEWS)/wmb_port.lef $(foreach corner,$(HANDOFF_SDC_CORNERS),$(HANDOFF_PORT_VIEWS)/wmb_port_$(corner).lib) \
	$(foreach mode,$(HANDOFF_SDC_MODES),constraints/wmb_top.$(mode).sdc) $(HANDOFF_SDC_SCRIPTS)

handoff-sdc: handoff-sdc-port handoff-sdc-top

handoff-sdc-port:
	$(call handoff_sdc,wmb_port,$(HANDOFF_PORT_DIR)/$(HANDOFF_PORT_NETLIST),$(HANDOFF_PORT_DIR)/$(HANDOFF_PORT_SPEF),)

handoff-sdc-top:
	$(call handoff_sdc,wmb_top,$(HANDOFF_TOP_DIR)/$(HANDOFF_TOP_NETLIST),$(HANDOFF_TOP_DIR)/$(HANDOFF_TOP_SPEF),$(abspath $(HANDOFF_PORT_VIEWS)))

$(HANDOFF_SDC_DIR)/wmb_port/sdc.stamp: FORCE $(HANDOFF_PORT_DIR)/8_final.odb
	$(call content_stamp,$(HANDOFF_PORT_SDC_INPUTS))

$(HANDOFF_SDC_DIR)/wmb_port/wmb_port.func.sdc: $(HANDOFF_SDC_DIR)/wmb_port/sdc.stamp
	$(call handoff_sdc,wmb_port,$(HANDOFF_PORT_DIR)/$(HANDOFF_PORT_NETLIST),$(HANDOFF_PORT_DIR)/$(HANDOFF_PORT_SPEF),)

$(HANDOFF_SDC_DIR)/wmb_top/sdc.stamp: FORCE $(HANDOFF_TOP_DIR)/8_final.odb
	$(call content_stamp,$(HANDOFF_TOP_SDC_INPUTS))

$(HANDOFF_SDC_DIR)/wmb_top/wmb_top.func.sdc: $(HANDOFF_SDC_DIR)/wmb_top/sdc.stamp
	$(call handoff_sdc,wmb_top,$(HANDOFF_TOP_DIR)/$(HANDOFF_TOP_NETLIST),$(HANDOFF_TOP_DIR)/$(HANDOFF_TOP_SPEF),$(abspath $(HANDOFF_PORT_VIEWS)))

# Check sessions
# Both sides time the same netlist and parasitics at one corner. The working
# side reads the working constraints in a session like sign-off's, with the
# abstracts and the sign-off install. The hand-off side reads the hand-off
# file in a plain timer, with that install hidden under an empty mount.
HANDOFF_SDC_SCRIPT = STAGE_SCRIPT=$(abspath scripts/check_handoff_sdc.tcl)
HANDOFF_SDC_OPENROAD = timeout $(HANDOFF_SDC_TIMEOUT) $(OPENROAD) -no_init -threads $(HANDOFF_SDC_THREADS) -exit \
	flow/common/run_stage.tcl < /dev/null
HANDOFF_SDC_STA = timeout $(HANDOFF_SDC_TIMEOUT) $(STA) -no_init -no_splash -threads $(HANDOFF_SDC_THREADS) -exit \
	flow/common/run_stage.tcl < /dev/null
HANDOFF_SDC_HIDDEN = unshare -m sh -c 'mount -t tmpfs tmpfs /opt/signoff && exec "$$@"' hidden

# Time one level's working constraints: $(call handoff_sdc_working,LEVEL,NETLIST,SPEF,PORT_VIEWS,MODE,CORNER,OUT)
# OUT is the path of the session's files without their endings.
handoff_sdc_working = LEVEL=$(1) NETLIST=$(abspath $(2)) SPEF=$(abspath $(3)) PORT_VIEWS=$(4) MODE=$(5) CORNER=$(6) \
	SIDE=working SDC=$(abspath constraints/$(1).$(5).sdc) TABLE_OUT=$(7)_working.tsv $(HANDOFF_SDC_SCRIPT) $(HANDOFF_SDC_OPENROAD) > $(7)_working.log 2>&1

# Time one hand-off file against them: $(call handoff_sdc_handoff,LEVEL,NETLIST,SPEF,PORT_VIEWS,MODE,CORNER,OUT,SDC)
handoff_sdc_handoff = LEVEL=$(1) NETLIST=$(abspath $(2)) SPEF=$(abspath $(3)) PORT_VIEWS=$(4) MODE=$(5) CORNER=$(6) \
	SIDE=handoff SDC=$(8) TABLE_OUT=$(7)_handoff.tsv WORKING_TABLE=$(7)_working.tsv COMPARE_OUT=$(7)_compare.txt \
	$(HANDOFF_SDC_SCRIPT) $(HANDOFF_SDC_HIDDEN) $(HANDOFF_SDC_STA) > $(7)_handoff.log 2>&1

# Check one level: $(call handoff_sdc_check,LEVEL,NETLIST,SPEF,PORT_VIEWS)
# The hand-off files must have been written first. Every mode and corner runs
# even when one fails, so that every table is written.
define handoff_sdc_check
	@mkdir -p $(HANDOFF_SDC_DIR)/$(1)/check
	@failed=""; \
	for mode in $(HANDOFF_SDC_MODES); do \
		for corner in $(HANDOFF_SDC_CHECK_CORNERS); do \
			out=$(abspath $(HANDOFF_SDC_DIR))/$(1)/check/$${mode}_$$corner; \
			echo "handoff sdc: $(1) $$mode $$corner, working constraints, log in $${out}_working.log"; \
			$(call handoff_sdc_working,$(1),$(2),$(3),$(4),$$mode,$$corner,$${out}); \
			grep '^handoff sdc:' $${out}_working.log; \
			if ! grep -q '^handoff sdc: PASS' $${out}_working.log; then \
				tail -5 $${out}_working.log; failed="$$failed $$mode/$$corner"; continue; \
			fi; \
			echo "handoff sdc: $(1) $$mode $$corner, hand-off constraints, log in $${out}_handoff.log"; \
			$(call handoff_sdc_handoff,$(1),$(2),$(3),$(4),$$mode,$$corner,$${out},$(abspath $(HANDOFF_SDC_DIR))/$(1)/$(1).$$mode.sdc); \
			grep '^handoff sdc:' $${out}_handoff.log; \
			if ! grep -q '^handoff sdc: PASS' $${out}_handoff.log; then \
				grep -q '^handoff sdc: FAIL' $${out}_handoff.log || tail -5 $${out}_handoff.log; failed="$$failed $$mode/$$corner"; \
			fi; \
			[ -f $${out}_compare.txt ] && cat $${out}_compare.txt; \
		done; \
	done; \
	if [ -n "$$failed" ]; then echo "handoff sdc: FAIL, $(1) at$$failed"; exit 1; fi; \
	echo "handoff sdc: PASS, $(1) hand-off constraints read alone and match the working ones at $(HANDOFF_SDC_CHECK_CORNERS)"
endef

handoff-sdc-check: handoff-sdc-check-port handoff-sdc-check-top

handoff-sdc-check-port:
	$(call handoff_sdc_check,wmb_port,$(HANDOFF_PORT_DIR)/$(HANDOFF_PORT_NETLIST),$(HANDOFF_PORT_DIR)/$(HANDOFF_PORT_SPEF),)

handoff-sdc-check-top:
	$(call handoff_sdc_check,wmb_top,$(HANDOFF_TOP_DIR)/$(HANDOFF_TOP_NETLIST),$(HANDOFF_TOP_DIR)/$(HANDOFF_TOP_SPEF),$(abspath $(HANDOFF_PORT_VIEWS)))

# Bad cases
# Each must be refused by the check, and for the reason that it was written
# for. The first still sources the sign-off budget script and can't be read
# without it. The second is the port's functional hand-off file with the
# line_ready setup budget moved by 2 ps.
HANDOFF_SDC_BAD_DIR := $(HANDOFF_SDC_DIR)/bad_cases
HANDOFF_SDC_BAD_NETLIST = $(HANDOFF_PORT_DIR)/$(HANDOFF_PORT_NETLIST)
HANDOFF_SDC_BAD_SPEF = $(HANDOFF_PORT_DIR)/$(HANDOFF_PORT_SPEF)

# Run one bad case: $(call handoff_sdc_refused,CASE,SDC,REASON)
define handoff_sdc_refused
	@out=$(abspath $(HANDOFF_SDC_BAD_DIR))/$(basename $(1)); cp $(HANDOFF_SDC_BAD_DIR)/working.tsv $${out}_working.tsv; \
	$(call handoff_sdc_handoff,wmb_port,$(HANDOFF_SDC_BAD_NETLIST),$(HANDOFF_SDC_BAD_SPEF),,func,SS,$${out},$(2)); \
	if grep -q '^handoff sdc: FAIL' $${out}_handoff.log && grep -Eq '^handoff sdc: .*$(3)' $${out}_handoff.log \
		&& ! grep -q '^handoff sdc: PASS' $${out}_handoff.log; then \
		echo "bad case $(1): refused as expected"; grep -E '^handoff sdc: (.* miss,|FAIL)' $${out}_handoff.log | head -4; \
	else \
		echo "bad case $(1): not refused for '$(3)', which is a fault"; tail -8 $${out}_handoff.log; exit 1; \
	fi
endef

handoff-sdc-fails:
	@mkdir -p $(HANDOFF_SDC_BAD_DIR)
	@echo "handoff sdc: bad cases against wmb_port func SS, logs in $(HANDOFF_SDC_BAD_DIR)"
	@$(call handoff_sdc_working,wmb_port,$(HANDOFF_SDC_BAD_NETLIST),$(HANDOFF_SDC_BAD_SPEF),,func,SS,$(abspath $(HANDOFF_SDC_BAD_DIR))/working); \
		grep -q '^handoff sdc: PASS' $(HANDOFF_SDC_BAD_DIR)/working_working.log \
		|| { tail -5 $(HANDOFF_SDC_BAD_DIR)/working_working.log; echo "handoff sdc: FAIL, no working figures"; exit 1; }
	@mv $(HANDOFF_SDC_BAD_DIR)/working_working.tsv $(HANDOFF_SDC_BAD_DIR)/working.tsv
	$(call handoff_sdc_refused,handoff_sdc_sources_signoff.sdc,$(abspath tests/cases/handoff_sdc_sources_signoff.sdc),does not read)
	@sed -f tests/cases/handoff_sdc_moved_budget.sed $(HANDOFF_SDC_DIR)/wmb_port/wmb_port.func.sdc > $(HANDOFF_SDC_BAD_DIR)/wmb_port.func.moved.sdc
	@changed=$$(diff $(HANDOFF_SDC_DIR)/wmb_port/wmb_port.func.sdc $(HANDOFF_SDC_BAD_DIR)/wmb_port.func.moved.sdc | grep -c '^>'); \
		[ "$$changed" -eq 1 ] || { echo "bad case handoff_sdc_moved_budget.sed: changes $$changed lines instead of one"; exit 1; }
	$(call handoff_sdc_refused,handoff_sdc_moved_budget.sed,$(abspath $(HANDOFF_SDC_BAD_DIR))/wmb_port.func.moved.sdc,line inputs setup differs by -[0-9.]+ ps)
	@echo "handoff sdc: both bad cases refused"
