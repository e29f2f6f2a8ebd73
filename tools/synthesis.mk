# Synthesis and equivalence rules

SYNTH_DIR := build/synth
SYNTH_NETLIST := $(SYNTH_DIR)/whitebeam.v
SYNTH_SOURCES := $(SYNTH_DIR)/sources.txt
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)

# Source list from the design description
$(SYNTH_SOURCES): design.json
	@mkdir -p $(@D)
	python3 -c 'import json, sys; d = json.load(open("design.json")); \
	    [print("+incdir+" + folder) for folder in d.get("inc") or []]; \
	    [print("+define+" + name) for name in d.get("defines") or []]; \
	    [print(name) for name in d["files"]]' > $@

# Parameters of the last run, rewritten only when they change
$(SYNTH_DIR)/parameters.txt: FORCE
	@mkdir -p $(@D)
	@echo "MULTIPLIERS=$(MULTIPLIERS)" | cmp -s - $@ || echo "MULTIPLIERS=$(MULTIPLIERS)" > $@

FORCE:

# Netlist, reports and the reference for the equivalence check
$(SYNTH_NETLIST): $(SYNTH_SOURCES) $(SYNTH_DIR)/parameters.txt $(RTL_FILES) constraints/whitebeam_func.sdc \
    tools/synth.tcl tools/synthesis.mk
	@mkdir -p $(@D)
	@echo "synthesis: MULTIPLIERS=$(MULTIPLIERS), log in $(SYNTH_DIR)/synth.log"
	rm -rf $(SYNTH_DIR)/stages
	gatesyn --run-record $(SYNTH_DIR)/run.json tools/synth.tcl $(SYNTH_SOURCES) $(SYNTH_DIR) $(MULTIPLIERS) \
	    > $(SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(SYNTH_DIR)/synth.log; exit 1)
	@grep -E '^(Note: \[FLOW-04[0-6]\]|Note: \[PROOF-001\])' $(SYNTH_DIR)/synth.log
	@cat $(SYNTH_DIR)/cell_count.txt

# Netlist of a layout database, without the pad ring's bond pads, corners and fill
EQ_LAYOUT_DB ?= build/layout/8_detail_place.odb
EQ_LAYOUT_NETLIST := build/eq/layout.v
PAD_RING_CELLS := bondpad_70x70 sg13g2_Corner sg13g2_Filler200 sg13g2_Filler400 sg13g2_Filler1000 \
    sg13g2_Filler2000 sg13g2_Filler4000 sg13g2_Filler10000

$(EQ_LAYOUT_NETLIST): $(EQ_LAYOUT_DB) FORCE
	@mkdir -p $(@D)
	@echo "equivalence: writing the netlist of $<"
	echo "read_db $<" > $(@D)/export.tcl
	echo "write_verilog -remove_cells {$(PAD_RING_CELLS)} $@" >> $(@D)/export.tcl
	laypnr -no_splash -threads 4 -exit $(@D)/export.tcl > $(@D)/export.log 2>&1 || (tail -5 $(@D)/export.log; exit 1)

# Equivalence of a netlist with the RTL
# EQ_KIND=synth proves the synthesized netlist; EQ_KIND=scan proves the layout
# netlist, with scan flops swapped and stitched, in functional mode.
EQ_KIND ?= synth
EQ_NETLIST ?= $(if $(filter scan,$(EQ_KIND)),$(EQ_LAYOUT_NETLIST),$(SYNTH_NETLIST))
EQ_DIR := build/eq/$(EQ_KIND)

.PHONY: equivalence-run
equivalence-run: $(EQ_NETLIST) $(SYNTH_NETLIST)
	tools/equivalence/run.sh $(EQ_KIND) $(EQ_NETLIST) $(SYNTH_DIR) $(EQ_DIR)
