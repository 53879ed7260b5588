# Hand-off views

# The rules below name the build folder in their targets, so B must be set first
$(if $(B),,$(error flow/handoff.mk is included ahead of the build folder B))

HANDOFF_DIR = $(B)/handoff
HANDOFF_CORNERS = SS TT FF
HANDOFF_MODES = func shift
HANDOFF_COMMON = flow/handoff.mk flow/handoff_corner.tcl
HANDOFF_VIEWS = $(HANDOFF_DIR)/$(TOP).gds $(HANDOFF_DIR)/$(TOP).lef \
	$(HANDOFF_DIR)/$(TOP).v $(HANDOFF_DIR)/$(TOP)_lvs.v \
	$(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/$(TOP)_%.spef) \
	$(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/$(TOP)_%.lib) \
	$(HANDOFF_MODES:%=$(HANDOFF_DIR)/$(TOP)_%.sdc)

.PHONY: handoff check-views pin-table integration-tables

# Each view is written by one heavy session, so the views are made one at a time
.NOTPARALLEL: handoff

# In a folder that holds only a run's final files, pass
# -o $(B)/6_final.odb -o $(B)/6_final.gds, or make rebuilds the flow ahead of them
handoff: $(HANDOFF_VIEWS)
	@ls -l $(HANDOFF_VIEWS)

# Layout, as streamed by the flow
$(HANDOFF_DIR)/$(TOP).gds: $(B)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

# Abstract: every pin, the routing layers obstructed, the keep-out left open
$(HANDOFF_DIR)/$(TOP).lef: $(B)/6_final.odb flow/handoff_abstract.py
	@echo "handoff: abstract"
	@mkdir -p $(@D)
	$(PYTHON_ODB) flow/handoff_abstract.py $< $@ > $(B)/handoff_abstract.log 2>&1 || { tail -20 $(B)/handoff_abstract.log; exit 1; }
	@grep "^handoff_abstract: wrote" $(B)/handoff_abstract.log

# Netlists: the logic, and every cell with its supply pins for LVS
$(HANDOFF_DIR)/$(TOP).v $(HANDOFF_DIR)/$(TOP)_lvs.v &: $(B)/6_final.odb flow/handoff_netlist.tcl
	@echo "handoff: netlists"
	@mkdir -p $(@D)
	STAGE_IN=$< HANDOFF_NETLIST=$(HANDOFF_DIR)/$(TOP).v HANDOFF_LVS_NETLIST=$(HANDOFF_DIR)/$(TOP)_lvs.v \
	    $(OPENROAD) flow/handoff_netlist.tcl > $(B)/handoff_netlist.log 2>&1 || { tail -20 $(B)/handoff_netlist.log; exit 1; }

# Parasitics. The kit has one set of extraction rules, so the SPEF of every
# corner is the same extraction under the corner's name.
$(HANDOFF_DIR)/$(TOP)_SS.spef: $(B)/6_final.odb flow/handoff_spef.tcl
	@echo "handoff: parasitics"
	@mkdir -p $(@D)
	STAGE_IN=$< STAGE_OUT=$@ $(OPENROAD) flow/handoff_spef.tcl > $(B)/handoff_spef.log 2>&1 || { tail -20 $(B)/handoff_spef.log; exit 1; }

$(HANDOFF_DIR)/$(TOP)_TT.spef $(HANDOFF_DIR)/$(TOP)_FF.spef: $(HANDOFF_DIR)/$(TOP)_SS.spef
	cp $< $@

# Timing model of each corner, each in a session of its own
$(HANDOFF_DIR)/$(TOP)_%.lib: $(HANDOFF_DIR)/$(TOP)_%.spef $(B)/6_final.odb constraints/func.sdc flow/handoff.tcl $(HANDOFF_COMMON)
	@echo "handoff: timing model at $*"
	STAGE_IN=$(B)/6_final.odb STAGE_OUT=$@ HANDOFF_CORNER=$* HANDOFF_SPEF=$< HANDOFF_SDC=constraints/func.sdc HANDOFF_WORK=$(B) \
	    $(OPENROAD) flow/handoff.tcl > $(B)/handoff_model_$*.log 2>&1 || { tail -20 $(B)/handoff_model_$*.log; exit 1; }

# Constraints of each mode, as written by the timer at SS with the reference
# pins of the port budgets resolved
$(HANDOFF_DIR)/$(TOP)_%.sdc: constraints/%.sdc $(HANDOFF_DIR)/$(TOP)_SS.spef $(B)/6_final.odb flow/handoff_sdc.tcl $(HANDOFF_COMMON)
	@echo "handoff: constraints of $*"
	STAGE_IN=$(B)/6_final.odb STAGE_OUT=$@ HANDOFF_CORNER=SS HANDOFF_SPEF=$(HANDOFF_DIR)/$(TOP)_SS.spef HANDOFF_SDC=$< \
	    $(OPENROAD) flow/handoff_sdc.tcl > $(B)/handoff_sdc_$*.log 2>&1 || { tail -20 $(B)/handoff_sdc_$*.log; exit 1; }

# Check the views against each other and against the final database. It
# reads what the hand-off folder holds and builds nothing.
check-views:
	python3 scripts/check_views.py $(HANDOFF_DIR) $(B)/6_final.odb --gds $(B)/6_final.gds --work $(B)/check_views \
	    --corners "$(HANDOFF_CORNERS)" --modes "$(HANDOFF_MODES)" --openroad "$(OPENROAD)"

# Pin table of the integration notes, from the final database of run RUN
pin-table: $(B)/6_final.odb scripts/pin_table.py
	$(if $(RUN),,$(error name the run of $(B), for example RUN=r10))
	$(PYTHON_ODB) scripts/pin_table.py $< doc/integration.rst --run $(RUN)

# Clock, port timing, scan and view check figures of the integration notes,
# from the files of run RUN. Like check-views, it reads what the run's folders
# hold and builds nothing.
integration-tables:
	$(if $(RUN),,$(error name the run of $(B), for example RUN=r11))
	python3 scripts/integration_tables.py $(B) $(B)/../signoff/$(notdir $(SIGNOFF_DIR)) doc/integration.rst --run $(RUN)
