# Synthesis and equivalence of the output shift ECO's sources

ECO2_SYNTH_DIR = $(ECO2_DIR)/synth
ECO2_SYNTH_NETLIST = $(ECO2_SYNTH_DIR)/whitebeam.v
ECO2_SYNTH_SOURCES = $(ECO2_SYNTH_DIR)/sources.txt
ECO2_SYNTH_INPUTS = constraints/whitebeam_func.sdc tools/synth.tcl tools/eco_shift.mk

.PHONY: eco2-synth eco2-equivalence eco2-equivalence-scan

eco2-synth: $(ECO2_SYNTH_NETLIST)

# Sum the source list, the sources it names and the synthesis settings, so
# that a change in the copy's tests alone does not start a synthesis
$(ECO2_SYNTH_DIR)/synth.sum: $(ECO2_DIR)/design.json FORCE
	@mkdir -p $(@D)
	@python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); \
	    [print("+incdir+" + folder) for folder in d.get("inc") or []]; \
	    [print("+define+" + name) for name in d.get("defines") or []]; \
	    [print(name) for name in d["files"]]' $(ECO2_DIR)/design.json > $(ECO2_SYNTH_SOURCES)
	@{ sed -e '/^+define+/d' -e 's/^+incdir+//' $(ECO2_SYNTH_SOURCES) | xargs -d '\n' -I{} find {} -type f \
	        | LC_ALL=C sort | xargs -d '\n' sha256sum \
	    && sha256sum $(ECO2_SYNTH_SOURCES) $(ECO2_SYNTH_INPUTS) \
	    && echo "MULTIPLIERS=$(MULTIPLIERS)" && gatesyn --version; } > $@.new || { rm -f $@.new; exit 1; }
	@if cmp -s $@ $@.new; then rm $@.new; else mv $@.new $@; echo "eco2: inputs of the synthesis changed"; fi

# Netlist, reports and the reference for the equivalence check, with the
# release's script, constraints and multipliers
$(ECO2_SYNTH_NETLIST): $(ECO2_SYNTH_DIR)/synth.sum
	@echo "eco2: synthesis of $(ECO2_SRC), MULTIPLIERS=$(MULTIPLIERS), log in $(ECO2_SYNTH_DIR)/synth.log"
	rm -rf $(ECO2_SYNTH_DIR)/stages
	gatesyn --run-record $(ECO2_SYNTH_DIR)/run.json tools/synth.tcl $(ECO2_SYNTH_SOURCES) $(ECO2_SYNTH_DIR) \
	    $(MULTIPLIERS) > $(ECO2_SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(ECO2_SYNTH_DIR)/synth.log; exit 1)
	@grep -E '^(Note: \[FLOW-04[0-6]\]|Note: \[PROOF-001\])' $(ECO2_SYNTH_DIR)/synth.log
	@cat $(ECO2_SYNTH_DIR)/cell_count.txt

# Netlist of the ECO's layout database, without the pad ring's cells
ECO2_EQ_LAYOUT_DB ?= $(ECO2_DIR)/12_finish.odb
ECO2_EQ_LAYOUT_NETLIST = $(ECO2_DIR)/eq/layout.v

$(ECO2_EQ_LAYOUT_NETLIST): $(ECO2_EQ_LAYOUT_DB) FORCE
	@mkdir -p $(@D)
	@echo "eco2: writing the netlist of $<"
	echo "read_db $<" > $(@D)/export.tcl
	echo "write_verilog -remove_cells {$(PAD_RING_CELLS)} $@" >> $(@D)/export.tcl
	laypnr -no_splash -threads 4 -exit $(@D)/export.tcl > $(@D)/export.log 2>&1 || (tail -5 $(@D)/export.log; exit 1)

# Equivalence with the patched RTL
# ECO2_EQ_KIND=scan proves the layout netlist of ECO2_EQ_LAYOUT_DB, or
# ECO2_EQ_NETLIST, against the same reference.
ECO2_EQ_KIND ?= synth
ECO2_EQ_NETLIST ?= $(if $(filter scan,$(ECO2_EQ_KIND)),$(ECO2_EQ_LAYOUT_NETLIST),$(ECO2_SYNTH_NETLIST))

eco2-equivalence: $(ECO2_EQ_NETLIST) $(ECO2_SYNTH_NETLIST)
	tools/equivalence/run.sh $(ECO2_EQ_KIND) $(ECO2_EQ_NETLIST) $(ECO2_SYNTH_DIR) $(ECO2_DIR)/eq/$(ECO2_EQ_KIND)

eco2-equivalence-scan:
	$(MAKE) --no-print-directory eco2-equivalence ECO2_EQ_KIND=scan
