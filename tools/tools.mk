# Tool commands

SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck
OPENROAD := openroad
STA := sta

# Options of the tree builder that OpenROAD lacks
# The skew bound keeps the builder from spending skew on timing, and without gate clones the
# clock muxes and gates stay single, as the scheduled-skew list assumes.
TREE_OPTIONS := -max_skew 40 -no_gate_clones

# Versions, kept in every content stamp
TOOL_VERSIONS := $(shell $(SYNTH) --version 2>&1 | head -1; $(PNR) -version 2>&1 | head -1)

# Synthesis of one level: $(call synthesize,LEVEL,FOLDER)
# Print the log's tail on failure, and its cell and slack summary on success.
synthesize = $(SYNTH) tools/synth.tcl $(1) $(2) $(THREADS) > $(2)/synth.log 2>&1 \
	&& grep -A6 '^cells ' $(2)/synth.log \
	|| { tail -20 $(2)/synth.log; exit 1; }

# Equivalence of a netlist with the RTL: $(call prove_equal,LEVEL,NETLIST,FOLDER)
prove_equal = tools/equiv.sh $(1) $(2) $(3)

# Four-state simulation of a file list: $(call simulate,FILE_LIST,TOP)
# Netlists run without their cells' delays and timing checks, which need an annotated layout.
simulate = $(SIM) sim -f $(1) --top $(2) --timescale 1ns/1ps -nospecify --threads $(THREADS)
