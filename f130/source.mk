# Sources of the 130 MHz grade: release 1.4's (release 1.1's files with the
# output shift and empty marker patches) with release 1.6's fixes, plus the
# grade's own RTL change

F130_DIR ?= build/f130
F130_SRC = $(F130_DIR)/src
# The grade's change, one diff against release 1.4's sources with the fixes.
# F130_GRADE_PATCH= (empty) builds the copy without it, as the trial at 130 MHz
# does.
F130_GRADE_PATCH ?= f130/grade.patch
F130_PATCHES = eco/shift/output_shift.patch eco/marker/empty_marker.patch fixes/base_ahead_table_reset.patch \
    fixes/table_write_hold.patch \
    $(F130_GRADE_PATCH)
F130_COPIED = rtl tb model tests design.json
# Paths that the grade's change must leave alone: the locked testbench and
# cases, and the reference model
F130_LOCKED_PATHS = tb/ tests/cases/ model/

.PHONY: f130-source f130-patch-paths f130-patch-paths-fails

f130-source: $(F130_DIR)/design.json

# Files of the copy, without the caches that test runs leave behind
f130_files = find $(F130_COPIED) -type f ! -path '*/__pycache__/*' ! -path '*/.pytest_cache/*' | LC_ALL=C sort

# Stop if a diff touches a locked or model path
# $(call f130_patch_paths,PATCH)
f130_patch_paths = python3 f130/patch_paths.py $(1) $(F130_LOCKED_PATHS)

f130-patch-paths:
	@test -z "$(F130_GRADE_PATCH)" || $(call f130_patch_paths,$(F130_GRADE_PATCH))

# See the path check stop on a copy of the grade's change that also edits the
# locked testbench
f130-patch-paths-fails:
	@mkdir -p $(F130_DIR)/broken
	@{ cat $(F130_GRADE_PATCH); printf '%s\n' '--- a/tb/whitebeam_tb.sv' '+++ b/tb/whitebeam_tb.sv' \
	    '@@ -1,1 +1,1 @@' '-// broken' '+// broken'; } > $(F130_DIR)/broken/grade.patch
	@if $(call f130_patch_paths,$(F130_DIR)/broken/grade.patch) > $(F130_DIR)/broken/paths.log 2>&1; then \
	    cat $(F130_DIR)/broken/paths.log; echo "f130-patch-paths-fails: the check passed a change to tb/"; exit 1; \
	fi
	@cat $(F130_DIR)/broken/paths.log
	@grep -qF "tb/whitebeam_tb.sv" $(F130_DIR)/broken/paths.log \
	    || { echo "f130-patch-paths-fails: the check stopped without naming tb/whitebeam_tb.sv"; exit 1; }
	@echo "f130-patch-paths-fails: the check stopped on the change to tb/, as it must"

# Sum the patches and every copied file, and touch the sum only when it changes
$(F130_DIR)/source.sum: FORCE
	@mkdir -p $(@D)
	@for patch in $(F130_PATCHES); do \
	    test -f $$patch || { echo "f130: the patch $$patch is missing"; exit 1; }; \
	done
	@{ sha256sum $(F130_PATCHES) f130/source.mk f130/grade_design.py && $(f130_files) | xargs -d '\n' sha256sum; } \
	    > $@.new || { rm -f $@.new; exit 1; }
	@if cmp -s $@ $@.new; then rm $@.new; else mv $@.new $@; echo "f130: a patch or the sources changed"; fi

# Copy the sources afresh and apply the patches in order
# A hunk that needs fuzz fails as a reject does. An offset is accepted, and
# patch prints it.
$(F130_DIR)/source.done: $(F130_DIR)/source.sum
	@test -z "$(F130_GRADE_PATCH)" || $(call f130_patch_paths,$(F130_GRADE_PATCH))
	@rm -rf $@ $(F130_SRC) $(F130_DIR)/patch.log
	@mkdir -p $(F130_SRC)
	@$(f130_files) | xargs -d '\n' cp --parents -t $(F130_SRC)
	@for patch in $(F130_PATCHES); do \
	    echo "f130: applying $$patch to $(F130_SRC)"; \
	    if ! patch -d $(F130_SRC) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -i $$(realpath $$patch) \
	            > $(F130_DIR)/patch.one.log 2>&1; then \
	        sed 's/^/f130:   /' $(F130_DIR)/patch.one.log; \
	        echo "f130: $$patch does not apply to the sources; the failed hunks are named above"; \
	        exit 1; \
	    fi; \
	    grep -q '^patching file' $(F130_DIR)/patch.one.log \
	        || { echo "f130: $$patch changes no file"; exit 1; }; \
	    cat $(F130_DIR)/patch.one.log >> $(F130_DIR)/patch.log; \
	done
	@rm -f $(F130_DIR)/patch.one.log
	@touch $@

# Design description with the copy's paths and the grade's clocks and
# constraints, for the sign-off command
$(F130_DIR)/design.json: $(F130_DIR)/source.done eco/shift/design_copy.py f130/grade_design.py
	python3 eco/shift/design_copy.py $(F130_SRC) $@.copy
	python3 f130/grade_design.py $@.copy $@

include tools/f130.mk
