# Functional ECO of release 1.3

ECO_BUILD := build/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_B := $(ECO_BUILD)/flow
ECO_CONFIG := signoff/kirksville_reg_eco.toml

.PHONY: eco-source eco-synth test-model-eco check-function-eco check-formal-eco eco-early own-checks-eco handoff-eco check-views-eco

eco-source: $(ECO_BUILD)/src.log
eco-synth: $(ECO_B)/1_synth.v

# Locked sources and the patches, in the order they are applied
ECO_SOURCE_DIRS := rtl model tb tests/cases
ECO_SOURCES := $(sort $(shell find $(ECO_SOURCE_DIRS) -type f ! -path '*/__pycache__/*' ! -name '*.pyc'))
ECO_PATCHES := eco/rtl.patch eco/rtl_repairs.patch eco/model.patch eco/tb.patch eco/cases.patch

# Stop on a missing patch, which would otherwise leave its part unpatched
$(ECO_PATCHES):
	@echo "eco: $@ does not exist, so the ECO sources cannot be made" >&2
	@exit 1

$(ECO_BUILD)/src.stamp: $(ECO_SOURCES) $(ECO_PATCHES) FORCE
	$(call stamp,$(filter-out FORCE,$^),$(ECO_SOURCE_DIRS))

# Copy the sources and patch them. Fuzz is off because every patch is written
# against release 1.2's locked files, so a hunk that only fits with fuzz means
# that the patch and its base disagree. Git's binary patches need git apply.
$(ECO_BUILD)/src.log: $(ECO_BUILD)/src.stamp
	@echo "eco: copying $(words $(ECO_SOURCES)) files of $(ECO_SOURCE_DIRS) to $(ECO_SRC)"
	@rm -rf $@ $(ECO_SRC)
	@mkdir -p $(ECO_SRC)
	@cp -p --parents $(ECO_SOURCES) $(ECO_SRC)
	@: > $@.new
	@set -o pipefail; \
	for patch in $(ECO_PATCHES); do \
	    echo "eco: applying $$patch"; \
	    if grep -q '^GIT binary patch' $$patch; then \
	        (cd $(ECO_SRC) && GIT_CEILING_DIRECTORIES=$$(cd .. && pwd -P) git apply --verbose $(CURDIR)/$$patch); \
	    else \
	        patch -d $(ECO_SRC) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- -i $(CURDIR)/$$patch; \
	    fi 2>&1 | tee -a $@.new || { echo "eco: $$patch does not apply to release 1.2's sources" >&2; exit 1; }; \
	done
	@mv $@.new $@

# Synthesis of the patched RTL with release 1.2's script and settings. The
# file list is read when the recipe runs, after the patches have made it.
ECO_RTL_FILES = $(sort $(shell find $(ECO_SRC)/rtl -maxdepth 1 -name '*.sv'))
ECO_SYNTH_SETTINGS = SCORING_LANES=$(SCORING_LANES) TOP=$(TOP) PERIOD=$(CLOCK_PERIOD_PS) RTL=$(ECO_RTL_FILES)

$(ECO_B)/1_synth.stamp: $(ECO_BUILD)/src.log flow/synth.tcl flow/synth.mk FORCE
	$(call stamp,$(ECO_RTL_FILES) flow/synth.tcl flow/synth.mk,$(ECO_SYNTH_SETTINGS))

$(ECO_B)/1_synth.v: private RTL_FILES = $(ECO_RTL_FILES)
$(ECO_B)/1_synth.v: $(ECO_B)/1_synth.stamp
	@echo "eco: synthesis, SCORING_LANES=$(SCORING_LANES)"
	@mkdir -p $(ECO_B)/reports
	SYNTH_OUT=$@ SYNTH_REPORTS=$(ECO_B)/reports yosys -c flow/synth.tcl > $(ECO_B)/1_synth.log 2>&1 || { tail -20 $(ECO_B)/1_synth.log; exit 1; }
	@awk '/ cells$$/ {print "eco: " $$1 " cells, " $$2 " um2 with the macros"}' $(ECO_B)/reports/synth_stat.txt

# Model unit tests and case files of the patched copy
test-model-eco: $(ECO_BUILD)/src.log
	cd $(ECO_SRC) && python3 -m pytest -q -p no:cacheprovider model/tests

# Testbench, coverage and mutants of the patched RTL
check-function-eco: $(ECO_BUILD)/src.log
	signoff run $(ECO_CONFIG) --only lock,design,bench,coverage,mutants

# Proofs that the mutants which the bench cannot catch change no port, on the patched RTL
check-formal-eco: $(ECO_BUILD)/src.log
	python3 formal/run.py --rtl $(ECO_SRC)/rtl --out $(ECO_BUILD)/formal

# Constraints of both modes on the patched netlist, which CI does not place
eco-early: $(ECO_B)/1_synth.v
	signoff run $(ECO_CONFIG) --early $<

# Own checks of the ECO's layout, by the scripts of release 1.2's own-checks.
# The layout check compares the outline with release 1.2's floorplan, because
# the ECO starts from that database and has no floorplan of its own.
ECO_FINAL := $(ECO_B)/7_final
ECO_SIGNOFF := build/signoff/kirksville_reg_eco

# Name the frame check's logs, because the bench data plusarg puts
# ",cases=cases" into every run name and the check looks for release 1.2's names
ECO_FRAME_LOGS := test=workload,cases=cases test=list,cases=cases

# Run the views check here without a sub-make, so that make -n runs none of them
ECO_CHECK_VIEWS = python3 scripts/check_views.py $(ECO_HANDOFF_DIR) $(ECO_FINAL).odb --gds $(ECO_FINAL).gds --work $(ECO_B)/check_views \
	--corners "$(HANDOFF_CORNERS)" --modes "$(HANDOFF_MODES)" --openroad "$(OPENROAD)"

own-checks-eco: $(ECO_FINAL).odb $(ECO_BUILD)/src.log
	@failed=""; \
	$(PYTHON_ODB) scripts/check_layout.py $(B)/2_floorplan.odb $(ECO_FINAL).odb || failed="$$failed layout"; \
	$(PYTHON_ODB) flow/place_slices.py check $(ECO_FINAL).odb || failed="$$failed slices"; \
	STAGE_IN=$(ECO_FINAL).odb SPEF=$(ECO_SIGNOFF)/parasitics/TT.spef $(OPENROAD) scripts/check_clock_tree.tcl || failed="$$failed clock_tree"; \
	python3 scripts/check_frame.py $(ECO_FRAME_LOGS:%=$(ECO_SIGNOFF)/bench/run.%.log) || failed="$$failed frame"; \
	python3 scripts/check_frame.py $(ECO_FRAME_LOGS:%=$(ECO_SIGNOFF)/gatesim/final/run.%.ones.log) || failed="$$failed frame_netlist"; \
	python3 scripts/scan_shift/scan_shift.py $(ECO_FINAL).v --work $(ECO_B)/scan_shift || failed="$$failed scan_shift"; \
	python3 scripts/reset_x/reset_x.py --rtl $(ECO_SRC)/rtl --work $(ECO_B)/reset_x || failed="$$failed reset_x"; \
	$(ECO_CHECK_VIEWS) || failed="$$failed views"; \
	if [ -n "$$failed" ]; then echo "own checks of the ECO: FAIL:$$failed"; exit 1; fi; \
	echo "own checks of the ECO: PASS"

# Hand-off views of the ECO's layout, by the scripts of flow/handoff.mk
ECO_HANDOFF_DIR = $(ECO_B)/handoff
ECO_HANDOFF_VIEWS = $(ECO_HANDOFF_DIR)/$(TOP).gds $(ECO_HANDOFF_DIR)/$(TOP).lef \
	$(ECO_HANDOFF_DIR)/$(TOP).v $(ECO_HANDOFF_DIR)/$(TOP)_lvs.v \
	$(HANDOFF_CORNERS:%=$(ECO_HANDOFF_DIR)/$(TOP)_%.spef) \
	$(HANDOFF_CORNERS:%=$(ECO_HANDOFF_DIR)/$(TOP)_%.lib) \
	$(HANDOFF_MODES:%=$(ECO_HANDOFF_DIR)/$(TOP)_%.sdc)

# Write one view at a time, as release 1.2 does, because each session is heavy
.NOTPARALLEL: handoff-eco

handoff-eco: $(ECO_HANDOFF_VIEWS)
	@ls -l $(ECO_HANDOFF_VIEWS)

$(ECO_HANDOFF_DIR)/$(TOP).gds: $(ECO_FINAL).gds
	@mkdir -p $(@D)
	cp $< $@

$(ECO_HANDOFF_DIR)/$(TOP).lef: $(ECO_FINAL).odb flow/handoff_abstract.py
	@echo "handoff: abstract of the ECO"
	@mkdir -p $(@D)
	$(PYTHON_ODB) flow/handoff_abstract.py $< $@ > $(ECO_B)/handoff_abstract.log 2>&1 || { tail -20 $(ECO_B)/handoff_abstract.log; exit 1; }
	@grep "^handoff_abstract: wrote" $(ECO_B)/handoff_abstract.log

$(ECO_HANDOFF_DIR)/$(TOP).v $(ECO_HANDOFF_DIR)/$(TOP)_lvs.v &: $(ECO_FINAL).odb flow/handoff_netlist.tcl
	@echo "handoff: netlists of the ECO"
	@mkdir -p $(@D)
	STAGE_IN=$< HANDOFF_NETLIST=$(ECO_HANDOFF_DIR)/$(TOP).v HANDOFF_LVS_NETLIST=$(ECO_HANDOFF_DIR)/$(TOP)_lvs.v \
	    $(OPENROAD) flow/handoff_netlist.tcl > $(ECO_B)/handoff_netlist.log 2>&1 || { tail -20 $(ECO_B)/handoff_netlist.log; exit 1; }

$(ECO_HANDOFF_DIR)/$(TOP)_SS.spef: $(ECO_FINAL).odb flow/handoff_spef.tcl
	@echo "handoff: parasitics of the ECO"
	@mkdir -p $(@D)
	STAGE_IN=$< STAGE_OUT=$@ $(OPENROAD) flow/handoff_spef.tcl > $(ECO_B)/handoff_spef.log 2>&1 || { tail -20 $(ECO_B)/handoff_spef.log; exit 1; }

$(ECO_HANDOFF_DIR)/$(TOP)_TT.spef $(ECO_HANDOFF_DIR)/$(TOP)_FF.spef: $(ECO_HANDOFF_DIR)/$(TOP)_SS.spef
	cp $< $@

$(ECO_HANDOFF_DIR)/$(TOP)_%.lib: $(ECO_HANDOFF_DIR)/$(TOP)_%.spef $(ECO_FINAL).odb constraints/func.sdc flow/handoff.tcl $(HANDOFF_COMMON)
	@echo "handoff: timing model of the ECO at $*"
	STAGE_IN=$(ECO_FINAL).odb STAGE_OUT=$@ HANDOFF_CORNER=$* HANDOFF_SPEF=$< HANDOFF_SDC=constraints/func.sdc HANDOFF_WORK=$(ECO_B) \
	    $(OPENROAD) flow/handoff.tcl > $(ECO_B)/handoff_model_$*.log 2>&1 || { tail -20 $(ECO_B)/handoff_model_$*.log; exit 1; }

$(ECO_HANDOFF_DIR)/$(TOP)_%.sdc: constraints/%.sdc $(ECO_HANDOFF_DIR)/$(TOP)_SS.spef $(ECO_FINAL).odb flow/handoff_sdc.tcl $(HANDOFF_COMMON)
	@echo "handoff: constraints of $* for the ECO"
	STAGE_IN=$(ECO_FINAL).odb STAGE_OUT=$@ HANDOFF_CORNER=SS HANDOFF_SPEF=$(ECO_HANDOFF_DIR)/$(TOP)_SS.spef HANDOFF_SDC=$< \
	    $(OPENROAD) flow/handoff_sdc.tcl > $(ECO_B)/handoff_sdc_$*.log 2>&1 || { tail -20 $(ECO_B)/handoff_sdc_$*.log; exit 1; }

# Check the ECO's views, reading only what its hand-off folder holds
check-views-eco:
	$(ECO_CHECK_VIEWS)
