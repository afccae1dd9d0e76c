# Cell counts

.PHONY: cell-counts cell-counts-port cell-counts-top cell-counts-fail

CELL_COUNT_LEFS = $(foreach vt,L SL R,$(KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(KIT_DIR)/lef/fakeregfile_64x64.lef $(KIT_DIR)/lef/fakeregfile_32x46.lef
PORT_COUNT_STAGES := 1_floorplan 2_scan 3_global_place 4_place 5_cts 6_global_route 7_route 8_final
TOP_COUNT_STAGES := 1_floorplan 2_scan 3_global_place 4_place 5_cts 6_global_route 7_route 7_eco 8_final

# Count one level's cells: $(call count_cells,LEVEL,FOLDER,STAGES,LEFS)
# The level is synthesized again with its modules kept, which gives the same
# cells sorted by unit, and each stage's DEF is read as the layout left it.
define count_cells
	@mkdir -p $(2)/cell_counts
	@echo "cell counts: $(1), synthesis with the modules kept, log in $(2)/cell_counts/synth.log"
	@$(SYNTH) tools/synth_units.tcl $(1) $(2)/cell_counts/units $(THREADS) > $(2)/cell_counts/synth.log 2>&1 \
		|| { tail -20 $(2)/cell_counts/synth.log; echo "cell counts: FAIL, synthesis stopped"; exit 1; }
	@python3 scripts/cell_counts.py --level $(1) --netlist $(2)/synth.v --units $(2)/cell_counts/units/synth.v \
		--lef $(4) --stages $(foreach stage,$(3),$(2)/$(stage).def) --out $(2)/cell_counts
endef

# Counts of both levels
# They read the layouts as they stand and never rebuild them.
cell-counts: cell-counts-port cell-counts-top

cell-counts-port:
	$(call count_cells,wmb_port,$(PORT_DIR),$(PORT_COUNT_STAGES),$(CELL_COUNT_LEFS))

# The boundary ECO's routed and filled layouts follow the top's own stages
# under names of their own, which the counts take from the file names.
cell-counts-top:
	@ln -sfn $(abspath $(ECO_DIR))/7_eco.def $(TOP_DIR)/9_boundary_eco.def
	@ln -sfn $(abspath $(ECO_DIR))/8_final.def $(TOP_DIR)/9_boundary_final.def
	$(call count_cells,wmb_top,$(TOP_DIR),$(TOP_COUNT_STAGES) 9_boundary_eco 9_boundary_final,$(CELL_COUNT_LEFS) $(PORT_DIR)/wmb_port.lef)

# Bad cases
# The port's stages from placement on hold cells that its netlist lacks, and
# its flat netlist read as the kept-module one sorts nothing into units.
CELL_COUNT_BAD_DIR := $(PORT_DIR)/cell_counts/bad_cases

# Run one bad case: $(call refused_count,CASE,REASON,STAGES,UNITS)
define refused_count
	@mkdir -p $(CELL_COUNT_BAD_DIR)
	@python3 scripts/cell_counts.py --level wmb_port --netlist $(PORT_DIR)/synth.v --units $(4) --lef $(CELL_COUNT_LEFS) \
		--stages $(foreach stage,$(3),$(PORT_DIR)/$(stage).def) --out $(CELL_COUNT_BAD_DIR) \
		> $(CELL_COUNT_BAD_DIR)/$(1).log 2>&1; status=$$?; \
	if [ $$status -ne 0 ] && grep -Eq '^cell counts: FAIL, .*$(2)' $(CELL_COUNT_BAD_DIR)/$(1).log; then \
		echo "bad case $(1): refused as expected"; grep '^cell counts: FAIL' $(CELL_COUNT_BAD_DIR)/$(1).log; \
	else \
		echo "bad case $(1): not refused for $(2) (status $$status), which is a fault"; tail -5 $(CELL_COUNT_BAD_DIR)/$(1).log; exit 1; \
	fi
endef

cell-counts-fail: cell-counts-port
	$(call refused_count,stages_from_placement,cells that .* lacks,$(filter-out 1_floorplan 2_scan 3_global_place,$(PORT_COUNT_STAGES)),$(PORT_DIR)/cell_counts/units/synth.v)
	$(call refused_count,flat_units,keeps no module,$(PORT_COUNT_STAGES),$(PORT_DIR)/synth.v)
	@echo "cell counts: every bad case refused"
