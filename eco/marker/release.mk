# Release 1.4 checks

ECO3_DIR ?= build/eco3
ECO3_SIGNOFF_OUT ?= build/signoff/eco3

# Layout of the ECO. Its spare list's last column is unused or the function
# that a wired spare now serves.
ECO3_LAYOUT_DIR = $(ECO3_DIR)
ECO3_SPARE_USE = used

.PHONY: eco3-mask-list eco3-mask-list-fails check-utilization-low-fails

# Layers on which the ECO's GDS differs from release 1.3's. A metal-only ECO
# may change the wiring, pins and fill of Metal1 to Metal4 and the vias
# between them, and no other mask.
ECO3_RELEASED_GDS ?= $(ECO2_DIR)/whitebeam.gds
ECO3_GDS ?= $(ECO3_DIR)/whitebeam.gds
ECO3_MASK_LIST ?= $(ECO3_DIR)/mask_list.txt
ECO3_MASK_LAYERS = Metal1 Metal2 Metal3 Metal4 Via1 Via2 Via3
ECO3_MASK_BROKEN = $(ECO3_DIR)/broken/mask
eco3_mask_list = $(PYTHON_EXE) scripts/mask_list.py --names $(KIT_KLAYOUT)/tech/sg13g2.lyp \
    $(addprefix --allow ,$(ECO3_MASK_LAYERS)) --threads $(THREADS)

eco3-mask-list: $(ECO3_RELEASED_GDS) $(ECO3_GDS) scripts/mask_list.py
	$(eco3_mask_list) $(ECO3_RELEASED_GDS) $(ECO3_GDS) --out $(ECO3_MASK_LIST)

# See the list name Metal5 and fail on a copy of release 1.3's GDS in which
# the first Metal5 shape of the top cell lies 1 um higher. Metal5 drawing is
# 67/0 in the kit's layer map.
eco3-mask-list-fails: $(ECO3_RELEASED_GDS) scripts/mask_list.py
	@mkdir -p $(ECO3_MASK_BROKEN)
	@$(PYTHON_EXE) -c 'import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); \
	    shape = next(iter(layout.top_cell().shapes(layout.find_layer(67, 0)).each())); \
	    print(f"eco3-mask-list-fails: moving the Metal5 shape at {shape.dbbox()} up by 1 um"); \
	    shape.transform(db.Trans(db.Vector(0, round(1 / layout.dbu)))); layout.write(sys.argv[2])' \
	    $(ECO3_RELEASED_GDS) $(ECO3_MASK_BROKEN)/moved.gds
	@if $(eco3_mask_list) $(ECO3_RELEASED_GDS) $(ECO3_MASK_BROKEN)/moved.gds --out $(ECO3_MASK_BROKEN)/mask_list.txt \
	        > $(ECO3_MASK_BROKEN)/mask_list.log 2>&1; then \
	    echo "eco3-mask-list-fails: the mask list passed the moved Metal5 shape"; exit 1; \
	fi
	@grep "FAIL\|Differing" $(ECO3_MASK_BROKEN)/mask_list.log
	@grep -qx "Differing layers: Metal5.drawing" $(ECO3_MASK_BROKEN)/mask_list.txt \
	    || { echo "eco3-mask-list-fails: the mask list did not name Metal5 alone"; exit 1; }
	@echo "eco3-mask-list-fails: the mask list named Metal5 and failed, as it must"

# See the utilization check fail on a copy whose rows are 5% longer, which
# takes the share more than a point below the specification
check-utilization-low-fails: $(LAYOUT_DIR)/final.def
	@mkdir -p $(LAYOUT_DIR)/broken
	@awk '/^ROW / {$$8 = int($$8 * 1.05)} {print}' $< > $(LAYOUT_DIR)/broken/long_rows.def
	@python3 scripts/check_utilization.py $(LAYOUT_DIR)/broken/long_rows.def $(GDS_LEFS) \
	    > $(LAYOUT_DIR)/broken/utilization.log 2>&1; \
	status=$$?; grep "FAIL\|% of the core" $(LAYOUT_DIR)/broken/utilization.log; \
	if [ $$status = 0 ] || ! grep -q "FAIL utilization of .* is outside" $(LAYOUT_DIR)/broken/utilization.log; then \
	    echo "check-utilization-low-fails: the check missed the longer rows"; exit 1; \
	fi
	@echo "check-utilization-low-fails: the check failed on the larger core, as it must"

# Every own check of release 1.4, the empty marker ECO's layout, counted by
# make release-checks-eco3 after make eco3-signoff
ECO3_CHECKS = eco3-equivalence-scan eco3-scan-test eco3-scan-test-fails eco3-xcheck own-checks \
    check-utilization-low-fails eco3-bist-stuck eco3-latency-check eco3-latency-check-fails \
    activity activity-items activity-items-fails antenna-strict antenna-strict-fails \
    handoff handoff-checks handoff-checks-fails eco3-handoff-spares eco3-handoff-spares-fails \
    eco3-mask-list eco3-mask-list-fails
RELEASES += eco3:ECO3
