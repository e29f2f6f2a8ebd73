# Routing flow, GDS and sign-off

include tools/route.mk

ROUTE_COMMON = flow/route_settings.tcl tools/route.mk
# The placed stage that the tree starts from: detailed placement, or a grade's
# spare cells after it
LAYOUT_PLACED_STAGE ?= 8_detail_place
export LAYOUT_PLACED_STAGE
LAYOUT_INPUTS_9_tree = flow/9_tree.tcl $(ROUTE_COMMON) $(LAYOUT_DIR)/$(LAYOUT_PLACED_STAGE).odb $(LAYOUT_CONSTRAINTS)
LAYOUT_INPUTS_9_cts = flow/9_cts.tcl $(ROUTE_COMMON) $(LAYOUT_DIR)/9_tree.odb $(LAYOUT_CONSTRAINTS)
LAYOUT_INPUTS_10_global_route = flow/10_global_route.tcl $(ROUTE_COMMON) $(LAYOUT_DIR)/9_cts.odb \
    $(LAYOUT_CONSTRAINTS)
LAYOUT_INPUTS_11_detail_route = flow/11_detail_route.tcl $(ROUTE_COMMON) $(LAYOUT_DIR)/10_global_route.odb \
    $(LAYOUT_CONSTRAINTS)
LAYOUT_INPUTS_11_repair = flow/11_repair.tcl $(ROUTE_COMMON) $(LAYOUT_DIR)/11_detail_route.odb $(LAYOUT_CONSTRAINTS)
# The routed stage that the finish starts from: the routed repair, or a
# grade's ECO on its extraction after it
LAYOUT_ROUTED_STAGE ?= 11_repair
export LAYOUT_ROUTED_STAGE
LAYOUT_INPUTS_11_eco = flow/11_eco.tcl flow/11_eco_extract.tcl $(ROUTE_COMMON) $(LAYOUT_DIR)/11_repair.odb \
    $(LAYOUT_CONSTRAINTS)
LAYOUT_INPUTS_12_finish = flow/12_finish.tcl scripts/def_path_order.py $(ROUTE_COMMON) $(LAYOUT_DIR)/$(LAYOUT_ROUTED_STAGE).odb
LAYOUT_INPUTS_report_route = flow/report_route.tcl flow/report_clocks.tcl $(ROUTE_COMMON) $(LAYOUT_DIR)/12_finish.odb \
    $(LAYOUT_CONSTRAINTS)
LAYOUT_INPUTS_gds_merge = scripts/gds_merge.py $(LAYOUT_DIR)/12_finish.odb
LAYOUT_INPUTS_seal_ring = $(LAYOUT_DIR)/merged.gds
LAYOUT_INPUTS_fill = scripts/fill_layout.py $(LAYOUT_DIR)/sealed.gds
LAYOUT_INPUTS_gds_picture = scripts/gds_picture.py $(LAYOUT_DIR)/whitebeam.gds
ROUTE_STAGES = 9_tree 9_cts 10_global_route 11_detail_route 11_repair 12_finish
ROUTE_STEPS = $(ROUTE_STAGES) 11_eco report_route gds_merge seal_ring fill gds_picture
$(foreach step,$(ROUTE_STEPS),$(eval $(LAYOUT_DIR)/$(step).sum: $(LAYOUT_INPUTS_$(step))))

# Kit files for the GDS, read where they lie
PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
KIT_KLAYOUT = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
GDS_LEFS = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
    $(PLATFORM_DIR)/lef/sg13g2_io.lef $(PLATFORM_DIR)/lef/bondpad_70x70.lef \
    $(SRAM_DIR)/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef $(SRAM_DIR)/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef
GDS_CELLS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds $(PLATFORM_DIR)/gds/bondpad_70x70.gds \
    $(SRAM_DIR)/gds/RM_IHPSG13_2P_512x32_c2_bm_bist.gds $(SRAM_DIR)/gds/RM_IHPSG13_1P_512x32_c2_bm_bist.gds

SIGNOFF_OUT ?= build/signoff/whole
IR_OUT ?= $(LAYOUT_DIR)/ir

.PHONY: route gds signoff own-checks route-report check-utilization check-clocks ir-maps
.PHONY: check-utilization-fails check-clocks-fails

# Route through the final DEF and the GDS, with the report and picture
route: $(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/report_route.done $(LAYOUT_DIR)/whitebeam.gds \
    $(LAYOUT_DIR)/route.png
	@echo "route: run times at $(THREADS) threads"
	@cat $(addprefix $(LAYOUT_DIR)/logs/,$(addsuffix .seconds,$(ROUTE_STAGES) gds_merge seal_ring fill))

gds: $(LAYOUT_DIR)/whitebeam.gds

route-report: $(LAYOUT_DIR)/report_route.done

$(LAYOUT_DIR)/final.def: $(LAYOUT_DIR)/12_finish.odb

# Extract the repaired routes in a session of their own, since extraction
# drops the router's patches, then repair on that extraction
$(LAYOUT_DIR)/11_eco.odb: $(LAYOUT_DIR)/11_eco.sum
	@echo "layout: running 11_eco"
	@start=$$(date +%s); \
	$(call layout_step,flow/11_eco_extract.tcl,$(LAYOUT_DIR)/logs/11_eco_extract.log,$@); \
	$(call layout_step,flow/11_eco.tcl,$(LAYOUT_DIR)/logs/11_eco.log,$@); \
	echo "11_eco $$(( $$(date +%s) - start )) s" > $(LAYOUT_DIR)/logs/11_eco.seconds

# Time the routed design on extracted wires, and list the clock arrivals
# of each corner in a session of its own
$(LAYOUT_DIR)/report_route.done: $(LAYOUT_DIR)/report_route.sum
	@echo "layout: reporting the routed design"
	@$(call layout_step,flow/report_route.tcl,$(LAYOUT_DIR)/logs/report_route.log,$@)
	@for corner in slow fast; do \
	    export ROUTE_CORNER=$$corner; \
	    $(call layout_step,flow/report_clocks.tcl,$(LAYOUT_DIR)/logs/report_clocks_$$corner.log,$@); \
	done
	@column -t $(LAYOUT_DIR)/reports/route_timing.txt
	@touch $@

# Merge the cells' layouts into the routed design
$(LAYOUT_DIR)/merged.gds: $(LAYOUT_DIR)/gds_merge.sum
	@echo "gds: merging"
	@start=$$(date +%s); \
	$(PYTHON_EXE) scripts/gds_merge.py --def $(LAYOUT_DIR)/final.def --map $(PLATFORM_DIR)/sg13g2.map \
	    $(addprefix --lef ,$(GDS_LEFS)) $(addprefix --gds ,$(GDS_CELLS)) --out $@ \
	    > $(LAYOUT_DIR)/logs/gds_merge.log 2>&1 || { tail -20 $(LAYOUT_DIR)/logs/gds_merge.log; rm -f $@; exit 1; }; \
	echo "gds_merge $$(( $$(date +%s) - start )) s" > $(LAYOUT_DIR)/logs/gds_merge.seconds
	@grep "^gds merge: " $(LAYOUT_DIR)/logs/gds_merge.log

# Add the kit's seal ring around the die
$(LAYOUT_DIR)/sealed.gds: $(LAYOUT_DIR)/seal_ring.sum
	@echo "gds: adding the seal ring"
	@start=$$(date +%s); \
	die=$$(awk '/^DIEAREA/ {print $$7 / 1000; exit}' $(LAYOUT_DIR)/final.def); \
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT) klayout -n sg13g2 -zz -r $(KIT_KLAYOUT)/tech/scripts/sealring.py \
	    -rd width=$$die -rd height=$$die -rd input=$(LAYOUT_DIR)/merged.gds -rd output=$@ \
	    > $(LAYOUT_DIR)/logs/seal_ring.log 2>&1 || { tail -20 $(LAYOUT_DIR)/logs/seal_ring.log; rm -f $@; exit 1; }; \
	test -s $@ || { echo "gds: no sealed layout written"; exit 1; }; \
	echo "seal_ring $$(( $$(date +%s) - start )) s" > $(LAYOUT_DIR)/logs/seal_ring.seconds; \
	echo "gds: seal ring of $$die um added"

# Fill every layer to the kit's density rules
$(LAYOUT_DIR)/whitebeam.gds: $(LAYOUT_DIR)/fill.sum
	@echo "gds: filling"
	@start=$$(date +%s); \
	$(PYTHON_EXE) scripts/fill_layout.py --threads $(THREADS) $(LAYOUT_DIR)/sealed.gds $@ \
	    2>&1 | tee $(LAYOUT_DIR)/logs/fill.log | grep --line-buffered "^fill: "; \
	test "$${PIPESTATUS[0]}" = 0 || { rm -f $@; exit 1; }; \
	echo "fill $$(( $$(date +%s) - start )) s" > $(LAYOUT_DIR)/logs/fill.seconds

# Draw the routed layout
$(LAYOUT_DIR)/route.png: $(LAYOUT_DIR)/gds_picture.sum
	$(PYTHON_EXE) scripts/gds_picture.py $(LAYOUT_DIR)/whitebeam.gds $@
	@echo "route: picture in $@"

# Mark the spare clusters on a picture of a finished layout, in any folder
# with a spare list
%/spares.png: %/whitebeam.gds %/spares.tsv scripts/spare_picture.py
	$(PYTHON_EXE) scripts/spare_picture.py $*/whitebeam.gds $*/spares.tsv $@

# Run the whole sign-off of every level: release 1.1's on its routed layout
# while the 130 MHz grade and release 1.6 are laid out beside it, then the
# hold recovery ECO on release 1.1's extracted parasitics, the output shift
# ECO and the empty marker ECO in turn, and the sign-offs of the three ECOs,
# the grade and release 1.6
SIGNOFF_FLAGS ?=
# The hold recovery ECO reads the parasitics of release 1.1's sign-off, so that
# one runs first. The finished layouts are then signed off side by side, each
# sign-off with its share of the cores. Two at a time fit in 47 GB: with
# three, the DRC step ran out of memory (runs R15 and R16).
SIGNOFF_SIDE_BY_SIDE ?= 2
SIGNOFF_SHARE = $$(( $$(nproc) / $(SIGNOFF_SIDE_BY_SIDE) ))
.PHONY: signoff-base
signoff: route
	$(MAKE) --no-print-directory -j 2 signoff-base f130-route f115-route
	$(MAKE) --no-print-directory eco
	$(MAKE) --no-print-directory eco2
	$(MAKE) --no-print-directory eco3
	$(MAKE) --no-print-directory -j $(SIGNOFF_SIDE_BY_SIDE) eco-signoff-run eco2-signoff-run eco3-signoff-run \
	    f130-signoff-run f115-signoff-run

signoff-base:
	signoff run signoff/whitebeam.toml --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS)

# Own checks of the routed layout, each also seen to fail on a bad input
own-checks: check-utilization check-clocks ir-maps check-utilization-fails check-clocks-fails

check-utilization: $(LAYOUT_DIR)/final.def
	python3 scripts/check_utilization.py $(LAYOUT_DIR)/final.def $(GDS_LEFS)

CLOCK_TABLES = $(LAYOUT_DIR)/reports/clock_arrivals_slow.tsv $(LAYOUT_DIR)/reports/clock_arrivals_fast.tsv

check-clocks: $(LAYOUT_DIR)/report_route.done
	python3 scripts/check_clocks.py $(CLOCK_TABLES)

ir-maps:
	$(PYTHON_EXE) scripts/ir_map.py $(SIGNOFF_OUT)/ir $(IR_OUT)

# See the utilization check fail on a copy whose core lost its upper rows
check-utilization-fails: $(LAYOUT_DIR)/final.def
	@awk '/^DIEAREA/ {middle = $$7 / 2} /^ROW / && $$5 > middle {next} {print}' $(LAYOUT_DIR)/final.def \
	    > $(LAYOUT_DIR)/broken_rows.def
	@if python3 scripts/check_utilization.py $(LAYOUT_DIR)/broken_rows.def $(GDS_LEFS); then \
	    echo "check-utilization-fails: the check passed a core without its upper rows"; exit 1; \
	else \
	    echo "check-utilization-fails: the check failed on the broken core, as it must"; \
	fi

# See the clock check name a register that a copy of the fast table makes
# 1 ns late, on a clock that passes
check-clocks-fails: $(LAYOUT_DIR)/report_route.done
	@mkdir -p $(LAYOUT_DIR)/broken
	@awk -F'\t' -v OFS='\t' '$$1 == "cmd_clk" && $$4 == "register" && !done {$$5 += 1; done = 1; \
	    print $$3 > "$(LAYOUT_DIR)/broken/pin.txt"} {print}' $(LAYOUT_DIR)/reports/clock_arrivals_fast.tsv \
	    > $(LAYOUT_DIR)/broken/clock_arrivals_fast.tsv
	@python3 scripts/check_clocks.py $(LAYOUT_DIR)/broken/clock_arrivals_fast.tsv > $(LAYOUT_DIR)/broken/clocks.log; \
	status=$$?; grep "FAIL" $(LAYOUT_DIR)/broken/clocks.log; \
	if [ $$status = 0 ] || ! grep -qF "fast cmd_clk: registers spread" $(LAYOUT_DIR)/broken/clocks.log \
	        || ! grep -qF "$$(cat $(LAYOUT_DIR)/broken/pin.txt)" $(LAYOUT_DIR)/broken/clocks.log; then \
	    echo "check-clocks-fails: the check missed the late register $$(cat $(LAYOUT_DIR)/broken/pin.txt)"; exit 1; \
	fi
	@echo "check-clocks-fails: the check named the late register, as it must"
