# Synthesis and equivalence of the 130 MHz grade's sources

F130_SYNTH_DIR = $(F130_DIR)/synth
F130_SYNTH_NETLIST = $(F130_SYNTH_DIR)/whitebeam.v
F130_SYNTH_SOURCES = $(F130_SYNTH_DIR)/sources.txt
F130_SDC_FUNC = constraints/f130/whitebeam_func.sdc
F130_SYNTH_INPUTS = $(F130_SDC_FUNC) tools/synth.tcl tools/f130.mk

.PHONY: f130-synth f130-equivalence f130-equivalence-scan

f130-synth: $(F130_SYNTH_NETLIST)

# Sum the source list, the sources it names and the synthesis settings, so
# that a change in the copy's tests alone does not start a synthesis
$(F130_SYNTH_DIR)/synth.sum: $(F130_DIR)/design.json FORCE
	@mkdir -p $(@D)
	@python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); \
	    [print("+incdir+" + folder) for folder in d.get("inc") or []]; \
	    [print("+define+" + name) for name in d.get("defines") or []]; \
	    [print(name) for name in d["files"]]' $(F130_DIR)/design.json > $(F130_SYNTH_SOURCES)
	@{ sed -e '/^+define+/d' -e 's/^+incdir+//' $(F130_SYNTH_SOURCES) | xargs -d '\n' -I{} find {} -type f \
	        | LC_ALL=C sort | xargs -d '\n' sha256sum \
	    && sha256sum $(F130_SYNTH_SOURCES) $(F130_SYNTH_INPUTS) \
	    && echo "MULTIPLIERS=$(MULTIPLIERS)" && gatesyn --version; } > $@.new || { rm -f $@.new; exit 1; }
	@if cmp -s $@ $@.new; then rm $@.new; else mv $@.new $@; echo "f130: inputs of the synthesis changed"; fi

# Netlist, reports and the reference for the equivalence check, with the
# release's script and multipliers and the grade's functional constraints
$(F130_SYNTH_NETLIST): $(F130_SYNTH_DIR)/synth.sum
	@echo "f130: synthesis of $(F130_SRC), MULTIPLIERS=$(MULTIPLIERS), log in $(F130_SYNTH_DIR)/synth.log"
	rm -rf $(F130_SYNTH_DIR)/stages
	gatesyn --run-record $(F130_SYNTH_DIR)/run.json tools/synth.tcl $(F130_SYNTH_SOURCES) $(F130_SYNTH_DIR) \
	    $(MULTIPLIERS) $(F130_SDC_FUNC) > $(F130_SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(F130_SYNTH_DIR)/synth.log; exit 1)
	@grep -E '^(Note: \[FLOW-04[0-6]\]|Note: \[PROOF-001\])' $(F130_SYNTH_DIR)/synth.log
	@cat $(F130_SYNTH_DIR)/cell_count.txt

# Netlist of the grade's layout database, without the pad ring's cells
F130_LAYOUT_DIR ?= $(F130_DIR)/layout
F130_EQ_LAYOUT_DB ?= $(F130_LAYOUT_DIR)/12_finish.odb
F130_EQ_LAYOUT_NETLIST = $(F130_DIR)/eq/layout.v

$(F130_EQ_LAYOUT_NETLIST): $(F130_EQ_LAYOUT_DB) FORCE
	@mkdir -p $(@D)
	@echo "f130: writing the netlist of $<"
	echo "read_db $<" > $(@D)/export.tcl
	echo "write_verilog -remove_cells {$(PAD_RING_CELLS)} $@" >> $(@D)/export.tcl
	laypnr -no_splash -threads 4 -exit $(@D)/export.tcl > $(@D)/export.log 2>&1 || (tail -5 $(@D)/export.log; exit 1)

# Equivalence with the grade's RTL
# F130_EQ_KIND=scan proves the layout netlist of F130_EQ_LAYOUT_DB against the
# same reference.
F130_EQ_KIND ?= synth
F130_EQ_NETLIST ?= $(if $(filter scan,$(F130_EQ_KIND)),$(F130_EQ_LAYOUT_NETLIST),$(F130_SYNTH_NETLIST))

f130-equivalence: $(F130_EQ_NETLIST) $(F130_SYNTH_NETLIST)
	tools/equivalence/run.sh $(F130_EQ_KIND) $(F130_EQ_NETLIST) $(F130_SYNTH_DIR) $(F130_DIR)/eq/$(F130_EQ_KIND)

f130-equivalence-scan:
	$(MAKE) --no-print-directory f130-equivalence F130_EQ_KIND=scan
