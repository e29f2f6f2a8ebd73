# Synthesis and equivalence of the empty marker ECO's sources

ECO3_SYNTH_DIR = $(ECO3_DIR)/synth
ECO3_SYNTH_NETLIST = $(ECO3_SYNTH_DIR)/whitebeam.v
ECO3_SYNTH_SOURCES = $(ECO3_SYNTH_DIR)/sources.txt
ECO3_SYNTH_INPUTS = constraints/whitebeam_func.sdc tools/synth.tcl tools/eco_marker.mk

.PHONY: eco3-synth eco3-equivalence eco3-equivalence-scan

eco3-synth: $(ECO3_SYNTH_NETLIST)

# Sum the source list, the sources it names and the synthesis settings, so
# that a change in the copy's tests alone does not start a synthesis
$(ECO3_SYNTH_DIR)/synth.sum: $(ECO3_DIR)/design.json FORCE
	@mkdir -p $(@D)
	@python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); \
	    [print("+incdir+" + folder) for folder in d.get("inc") or []]; \
	    [print("+define+" + name) for name in d.get("defines") or []]; \
	    [print(name) for name in d["files"]]' $(ECO3_DIR)/design.json > $(ECO3_SYNTH_SOURCES)
	@{ sed -e '/^+define+/d' -e 's/^+incdir+//' $(ECO3_SYNTH_SOURCES) | xargs -d '\n' -I{} find {} -type f \
	        | LC_ALL=C sort | xargs -d '\n' sha256sum \
	    && sha256sum $(ECO3_SYNTH_SOURCES) $(ECO3_SYNTH_INPUTS) \
	    && echo "MULTIPLIERS=$(MULTIPLIERS)" && gatesyn --version; } > $@.new || { rm -f $@.new; exit 1; }
	@if cmp -s $@ $@.new; then rm $@.new; else mv $@.new $@; echo "eco3: inputs of the synthesis changed"; fi

# Netlist, reports and the reference for the equivalence check, with the
# release's script, constraints and multipliers
$(ECO3_SYNTH_NETLIST): $(ECO3_SYNTH_DIR)/synth.sum
	@echo "eco3: synthesis of $(ECO3_SRC), MULTIPLIERS=$(MULTIPLIERS), log in $(ECO3_SYNTH_DIR)/synth.log"
	rm -rf $(ECO3_SYNTH_DIR)/stages
	gatesyn --run-record $(ECO3_SYNTH_DIR)/run.json tools/synth.tcl $(ECO3_SYNTH_SOURCES) $(ECO3_SYNTH_DIR) \
	    $(MULTIPLIERS) > $(ECO3_SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(ECO3_SYNTH_DIR)/synth.log; exit 1)
	@grep -E '^(Note: \[FLOW-04[0-6]\]|Note: \[PROOF-001\])' $(ECO3_SYNTH_DIR)/synth.log
	@cat $(ECO3_SYNTH_DIR)/cell_count.txt

# Netlist of the ECO's layout database, without the pad ring's cells
ECO3_EQ_LAYOUT_DB ?= $(ECO3_DIR)/12_finish.odb
ECO3_EQ_LAYOUT_NETLIST = $(ECO3_DIR)/eq/layout.v

$(ECO3_EQ_LAYOUT_NETLIST): $(ECO3_EQ_LAYOUT_DB) FORCE
	@mkdir -p $(@D)
	@echo "eco3: writing the netlist of $<"
	echo "read_db $<" > $(@D)/export.tcl
	echo "write_verilog -remove_cells {$(PAD_RING_CELLS)} $@" >> $(@D)/export.tcl
	laypnr -no_splash -threads 4 -exit $(@D)/export.tcl > $(@D)/export.log 2>&1 || (tail -5 $(@D)/export.log; exit 1)

# Equivalence with the patched RTL
# ECO3_EQ_KIND=scan proves the layout netlist of ECO3_EQ_LAYOUT_DB, or
# ECO3_EQ_NETLIST, against the same reference.
ECO3_EQ_KIND ?= synth
ECO3_EQ_NETLIST ?= $(if $(filter scan,$(ECO3_EQ_KIND)),$(ECO3_EQ_LAYOUT_NETLIST),$(ECO3_SYNTH_NETLIST))

eco3-equivalence: $(ECO3_EQ_NETLIST) $(ECO3_SYNTH_NETLIST)
	tools/equivalence/run.sh $(ECO3_EQ_KIND) $(ECO3_EQ_NETLIST) $(ECO3_SYNTH_DIR) $(ECO3_DIR)/eq/$(ECO3_EQ_KIND)

eco3-equivalence-scan:
	$(MAKE) --no-print-directory eco3-equivalence ECO3_EQ_KIND=scan
