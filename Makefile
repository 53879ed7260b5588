# kirksville-reg build

SHELL := /bin/bash
.DELETE_ON_ERROR:
.SUFFIXES:

export TOP := kirksville_reg
# The design's RTL is release 1.2's locked sources with the patches in eco/,
# which flow/functional_eco.mk applies to a copy under build/eco/src
export RTL_FILES := $(patsubst rtl/%,build/eco/src/rtl/%,$(sort $(wildcard rtl/*.sv)))
export FLOW_HOME ?= /opt/orfs/flow
export FLOW_DIR := flow
# Thread count of every OpenROAD stage. Results repeat only at a fixed count,
# and detailed routing peaks near 40 GB at ten threads.
export FLOW_THREADS := 10
export TMPDIR := /tmp
export CLOCK_PERIOD_PS := 888

# Flavours and macros that every OpenROAD stage reads
export FLOW_VT := LVT SLVT
export FLOW_MACROS := fakeram_256x128 fakeram_256x64
export FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_R SDF* ICG* DFFHQx4* DFFL* DFFASRHQN* DHL* DLL*
# Delay cells that only hold repair may place
export FLOW_HOLD_CELLS := HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L

include flow/synth.mk flow/floorplan.mk flow/place.mk flow/cts.mk flow/route.mk flow/eco.mk

B ?= build/flow
PYTHON_EXE ?= python3
OPENROAD := openroad -no_init -no_splash -exit -threads $(FLOW_THREADS)
PYTHON_ODB := openroad -python -no_splash -threads $(FLOW_THREADS)
SIGNOFF_CONFIG := signoff/kirksville_reg_eco.toml
SIGNOFF_DIR := build/signoff/kirksville_reg_eco
# Release 1.2's own level, whose function checks still run on the locked sources
RELEASE_CONFIG := signoff/kirksville_reg.toml

include flow/handoff.mk
include flow/functional_eco.mk

# Refresh a stamp only when the hash of its inputs or settings changes, so that
# a stage is redone only when its inputs' content changes
define stamp
	@mkdir -p $(@D)
	@{ echo "$(2)"; sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "flow: $(@F:.stamp=) is out of date"; fi
endef

# Run one OpenROAD stage: script, input, output, log
define openroad_stage
	@echo "flow: $(notdir $(3))"
	STAGE_IN=$(2) STAGE_OUT=$(3) STAGE_REPORTS=$(B)/reports stdbuf -oL -eL $(OPENROAD) $(1) > $(4) 2>&1 || { tail -20 $(4); exit 1; }
endef

# Run one OpenDB script: script, input, output, log
define odb_stage
	@echo "flow: $(notdir $(3))"
	$(PYTHON_ODB) $(1) $(2) $(3) > $(4) 2>&1 || { tail -20 $(4); exit 1; }
endef

.PHONY: FORCE synth floorplan place cts grt route eco ports final gds handoff signoff own-checks ci-flow clean-flow ci test-model check-function check-formal picture picture-placed congestion detours

synth: $(B)/1_synth.v
floorplan: $(B)/2_floorplan.odb
place: $(B)/3_place.odb $(B)/3_place.slices.log
cts: $(B)/4_cts.odb
grt: $(B)/5_1_grt.odb
route: $(B)/5_2_route.odb
eco: $(B)/5_3_eco.odb
ports: $(B)/5_4_ports.odb
final: $(B)/6_final.odb
gds: $(B)/6_final.gds

# Synthesis
SYNTH_SETTINGS := SCORING_LANES=$(SCORING_LANES) TOP=$(TOP) PERIOD=$(CLOCK_PERIOD_PS) RTL=$(RTL_FILES)
$(B)/1_synth.stamp: $(RTL_FILES) flow/synth.tcl flow/synth.mk FORCE
	$(call stamp,$(filter-out FORCE,$^),$(SYNTH_SETTINGS))

$(B)/1_synth.v: $(B)/1_synth.stamp
	@echo "flow: synthesis, SCORING_LANES=$(SCORING_LANES)"
	@mkdir -p $(B)/reports
	SYNTH_OUT=$@ SYNTH_REPORTS=$(B)/reports yosys -c flow/synth.tcl > $(B)/1_synth.log 2>&1 || { tail -20 $(B)/1_synth.log; exit 1; }
	@awk '/ cells$$/ {print "flow: " $$1 " cells, " $$2 " um2 with the macros"}' $(B)/reports/synth_stat.txt

# Floorplan: outline, macros, keep-out, pins, taps, scan flops and grid
FLOORPLAN_COMMON := flow/load.tcl flow/floorplan.mk
FLOW_SETTINGS := $(FLOW_VT) $(FLOW_MACROS) $(FLOW_DONT_USE)

$(B)/2_1_outline.stamp: $(B)/1_synth.v flow/floorplan.tcl $(FLOORPLAN_COMMON) FORCE
	$(call stamp,$(filter-out FORCE,$^),$(FLOW_SETTINGS))
$(B)/2_1_outline.odb: $(B)/2_1_outline.stamp
	$(call openroad_stage,flow/floorplan.tcl,$(B)/1_synth.v,$@,$(B)/2_1_outline.log)

$(B)/2_2_macros.stamp: $(B)/2_1_outline.odb flow/place_macros.py $(FLOORPLAN_COMMON) FORCE
	$(call stamp,$(filter-out FORCE,$^),$(FLOW_SETTINGS))
$(B)/2_2_macros.odb: $(B)/2_2_macros.stamp
	$(call odb_stage,flow/place_macros.py,$(B)/2_1_outline.odb,$@,$(B)/2_2_macros.log)

$(B)/2_3_keepout.stamp: $(B)/2_2_macros.odb flow/keepout.py $(FLOORPLAN_COMMON) FORCE
	$(call stamp,$(filter-out FORCE,$^),$(FLOW_SETTINGS))
$(B)/2_3_keepout.odb: $(B)/2_3_keepout.stamp
	$(call odb_stage,flow/keepout.py,$(B)/2_2_macros.odb,$@,$(B)/2_3_keepout.log)

$(B)/2_4_pins.stamp: $(B)/2_3_keepout.odb flow/place_pins.py $(FLOORPLAN_COMMON) FORCE
	$(call stamp,$(filter-out FORCE,$^),$(FLOW_SETTINGS))
$(B)/2_4_pins.odb: $(B)/2_4_pins.stamp
	$(call odb_stage,flow/place_pins.py,$(B)/2_3_keepout.odb,$@,$(B)/2_4_pins.log)

$(B)/2_5_taps.stamp: $(B)/2_4_pins.odb flow/taps.tcl $(FLOORPLAN_COMMON) FORCE
	$(call stamp,$(filter-out FORCE,$^),$(FLOW_SETTINGS))
$(B)/2_5_taps.odb: $(B)/2_5_taps.stamp
	$(call openroad_stage,flow/taps.tcl,$(B)/2_4_pins.odb,$@,$(B)/2_5_taps.log)

$(B)/2_6_scan.stamp: $(B)/2_5_taps.odb flow/scan_replace.py $(FLOORPLAN_COMMON) FORCE
	$(call stamp,$(filter-out FORCE,$^),$(FLOW_SETTINGS))
$(B)/2_6_scan.odb: $(B)/2_6_scan.stamp
	$(call odb_stage,flow/scan_replace.py,$(B)/2_5_taps.odb,$@,$(B)/2_6_scan.log)

$(B)/2_floorplan.stamp: $(B)/2_6_scan.odb flow/pdn.tcl $(FLOORPLAN_COMMON) FORCE
	$(call stamp,$(filter-out FORCE,$^),$(FLOW_SETTINGS))
$(B)/2_floorplan.odb: $(B)/2_floorplan.stamp
	$(call openroad_stage,flow/pdn.tcl,$(B)/2_6_scan.odb,$@,$(B)/2_7_pdn.log)

# Placement: global placement, scan chains, bit slices, repair and legalization
PLACE_COMMON := flow/load.tcl flow/mirror.tcl flow/floorplan.mk flow/place.mk $(PL_SDC) constraints/func.sdc

# Seat the bit slices as fixed cells before global placement, so that the
# placer draws their logic into the channels
$(B)/3_0_seat.stamp: $(B)/2_floorplan.odb flow/place_slices.py $(PLACE_COMMON) FORCE
	$(call stamp,$(filter-out FORCE,$^),$(FLOW_SETTINGS))
$(B)/3_0_seat.odb: $(B)/3_0_seat.stamp
	$(call odb_stage,flow/place_slices.py place,$(B)/2_floorplan.odb,$@,$(B)/3_0_seat.log)

$(B)/3_1_gpl.stamp: $(B)/3_0_seat.odb flow/global_place.tcl $(PLACE_COMMON) FORCE
	$(call stamp,$(filter-out FORCE,$^),$(FLOW_SETTINGS))
$(B)/3_1_gpl.odb: $(B)/3_1_gpl.stamp
	$(call openroad_stage,flow/global_place.tcl,$(B)/3_0_seat.odb,$@,$(B)/3_1_gpl.log)

$(B)/3_2_scan.stamp: $(B)/3_1_gpl.odb flow/scan_stitch.py $(PLACE_COMMON) FORCE
	$(call stamp,$(filter-out FORCE,$^),$(FLOW_SETTINGS))
$(B)/3_2_scan.odb: $(B)/3_2_scan.stamp
	$(call odb_stage,flow/scan_stitch.py,$(B)/3_1_gpl.odb,$@,$(B)/3_2_scan.log)

$(B)/3_3_slices.stamp: $(B)/3_2_scan.odb flow/place_slices.py $(PLACE_COMMON) FORCE
	$(call stamp,$(filter-out FORCE,$^),$(FLOW_SETTINGS))
$(B)/3_3_slices.odb: $(B)/3_3_slices.stamp
	$(call odb_stage,flow/place_slices.py place,$(B)/3_2_scan.odb,$@,$(B)/3_3_slices.log)

$(B)/3_4_repair.stamp: $(B)/3_3_slices.odb flow/repair.tcl $(PLACE_COMMON) FORCE
	$(call stamp,$(filter-out FORCE,$^),$(FLOW_SETTINGS))
$(B)/3_4_repair.odb: $(B)/3_4_repair.stamp
	$(call openroad_stage,flow/repair.tcl,$(B)/3_3_slices.odb,$@,$(B)/3_4_repair.log)

$(B)/3_5_slices.stamp: $(B)/3_4_repair.odb flow/place_slices.py $(PLACE_COMMON) FORCE
	$(call stamp,$(filter-out FORCE,$^),$(FLOW_SETTINGS))
$(B)/3_5_slices.odb: $(B)/3_5_slices.stamp
	$(call odb_stage,flow/place_slices.py place,$(B)/3_4_repair.odb,$@,$(B)/3_5_slices.log)
	@grep "worst distance" $(B)/3_5_slices.log

$(B)/3_place.stamp: $(B)/3_5_slices.odb flow/detail_place.tcl $(PLACE_COMMON) FORCE
	$(call stamp,$(filter-out FORCE,$^),$(FLOW_SETTINGS))
$(B)/3_place.odb: $(B)/3_place.stamp
	@mkdir -p $(B)/reports
	$(call openroad_stage,flow/detail_place.tcl,$(B)/3_5_slices.odb,$@,$(B)/3_place.log)
	@grep "^worst slack\|^tns\|SLVT\|utilization" $(B)/3_place.log

# Hold the legalized bit slices to their sites
$(B)/3_place.slices.log: $(B)/3_place.odb flow/place_slices.py
	$(PYTHON_ODB) flow/place_slices.py check $< > $@.new 2>&1 || { cat $@.new; exit 1; }
	@mv $@.new $@
	@grep "worst distance" $@

# Clock tree, global and detailed routing
CTS_COMMON := $(PLACE_COMMON) flow/cts.mk
ROUTE_COMMON := $(CTS_COMMON) flow/route.mk

$(B)/4_1_tree.stamp: $(B)/3_place.odb flow/cts_tree.tcl flow/clock_tree.tcl $(CTS_COMMON) FORCE
	$(call stamp,$(filter-out FORCE,$^),$(FLOW_SETTINGS))
$(B)/4_1_tree.odb: $(B)/4_1_tree.stamp
	$(call openroad_stage,flow/cts_tree.tcl,$(B)/3_place.odb,$@,$(B)/4_1_tree.log)
	@grep "^cts: round\|^cts: registers\|buffers$$" $(B)/4_1_tree.log

$(B)/4_2_scan.stamp: $(B)/4_1_tree.odb flow/scan_order.py $(CTS_COMMON) FORCE
	$(call stamp,$(filter-out FORCE,$^),$(FLOW_SETTINGS))
$(B)/4_2_scan.odb: $(B)/4_2_scan.stamp
	$(call odb_stage,flow/scan_order.py,$(B)/4_1_tree.odb,$@,$(B)/4_2_scan.log)
	@grep "^scan_order: chain lengths\|^scan_order: before\|^scan_order: after" $(B)/4_2_scan.log

$(B)/4_cts.stamp: $(B)/4_2_scan.odb flow/cts_repair.tcl flow/ties.tcl flow/clock_tree.tcl $(CTS_COMMON) FORCE
	$(call stamp,$(filter-out FORCE,$^),$(FLOW_SETTINGS) $(FLOW_HOLD_CELLS))
$(B)/4_cts.odb: $(B)/4_cts.stamp
	$(call openroad_stage,flow/cts_repair.tcl,$(B)/4_2_scan.odb,$@,$(B)/4_cts.log)
	@grep "^cts:\|^worst slack\|^tns" $(B)/4_cts.log

$(B)/5_1_grt.stamp: $(B)/4_cts.odb flow/global_route.tcl $(ROUTE_COMMON) FORCE
	$(call stamp,$(filter-out FORCE,$^),$(FLOW_SETTINGS) $(FLOW_HOLD_CELLS))
$(B)/5_1_grt.odb: $(B)/5_1_grt.stamp
	$(call openroad_stage,flow/global_route.tcl,$(B)/4_cts.odb,$@,$(B)/5_1_grt.log)
	@grep "^global_route:\|^worst slack\|^tns" $(B)/5_1_grt.log

$(B)/5_2_route.stamp: $(B)/5_1_grt.odb flow/detail_route.tcl $(ROUTE_COMMON) FORCE
	$(call stamp,$(filter-out FORCE,$^),$(FLOW_SETTINGS))
$(B)/5_2_route.odb: $(B)/5_2_route.stamp
	$(call openroad_stage,flow/detail_route.tcl,$(B)/5_1_grt.odb,$@,$(B)/5_2_route.log)

# Timing ECO on the routed database
$(B)/5_3_eco.stamp: $(B)/5_2_route.odb flow/eco.tcl flow/eco_timing.tcl flow/eco_clock.tcl flow/eco_flavour.tcl flow/eco.mk $(ROUTE_COMMON) FORCE
	$(call stamp,$(filter-out FORCE,$^),$(FLOW_SETTINGS))
$(B)/5_3_eco.odb: $(B)/5_3_eco.stamp
	$(call openroad_stage,flow/eco.tcl,$(B)/5_2_route.odb,$@,$(B)/5_3_eco.log)
	@grep "^eco:\|^worst slack\|^tns" $(B)/5_3_eco.log

# Hold from the input ports in each mode's own constraints, one corner a
# session: each mode at SS, which writes the setup slack of the cells, then at
# FF, which slows a cell only where it keeps the setup guard at SS too; a last
# session at SS in func mode times the result
PORT_SESSIONS := func_SS func_FF shift_SS shift_FF func_SS
$(B)/5_4_ports.stamp: $(B)/5_3_eco.odb flow/eco_ports.tcl flow/eco_flavour.tcl flow/eco.mk constraints/func.sdc constraints/shift.sdc $(ROUTE_COMMON) FORCE
	$(call stamp,$(filter-out FORCE,$^),$(FLOW_SETTINGS) $(PORT_SESSIONS))
$(B)/5_4_ports.odb: $(B)/5_4_ports.stamp
	@echo "flow: 5_4_ports.odb"
	@in=$(B)/5_3_eco.odb; n=0; \
	for session in $(PORT_SESSIONS); do \
	    n=$$((n + 1)); mode=$${session%_*}; corner=$${session#*_}; \
	    out=$(B)/5_4_ports_$$n.odb; log=$(B)/5_4_ports_$$n\_$$session.log; \
	    table=$(B)/reports/5_4_ports_setup_$$mode.txt; \
	    if [ $$corner = SS ]; then setup_in=; setup_out=$$table; else setup_in=$$table; setup_out=; fi; \
	    PORT_MODE=$$mode PORT_CORNER=$$corner PORT_SPEF=$(B)/5_3_eco_final.spef \
	    PORT_SETUP_IN=$$setup_in PORT_SETUP_OUT=$$setup_out \
	    STAGE_IN=$$in STAGE_OUT=$$out STAGE_REPORTS=$(B)/reports \
	        stdbuf -oL -eL $(OPENROAD) flow/eco_ports.tcl > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	    grep "^eco_ports:" $$log | grep -v " to [A-Za-z0-9]*_ASAP7_75t_[A-Z]*$$"; \
	    if [ $$in != $(B)/5_3_eco.odb ]; then rm -f $$in; fi; \
	    in=$$out; \
	done; \
	mv $$in $@

# Final database, DEF and netlist, and the GDS
$(B)/6_final.stamp: $(B)/5_4_ports.odb flow/final.tcl flow/eco_flavour.tcl flow/eco.mk $(ROUTE_COMMON) FORCE
	$(call stamp,$(filter-out FORCE,$^),$(FLOW_SETTINGS))
$(B)/6_final.odb: $(B)/6_final.stamp
	$(call openroad_stage,flow/final.tcl,$(B)/5_4_ports.odb,$@,$(B)/6_final.log)

$(B)/6_final.gds: $(B)/6_final.odb flow/stream_gds.py
	$(PYTHON_EXE) flow/stream_gds.py $(B)/6_final.def $@ > $(B)/6_final_gds.log 2>&1 || { tail -20 $(B)/6_final_gds.log; exit 1; }
	@tail -1 $(B)/6_final_gds.log

# Congestion map at global routing: route guide demand against the router's
# tracks per grid cell, by layer group
congestion: $(B)/5_1_congestion.png
$(B)/5_1_congestion.png: $(B)/5_1_grt.odb flow/congestion_map.py flow/picture_canvas.py
	$(PYTHON_ODB) flow/congestion_map.py $< $@ > $(B)/5_1_congestion.log 2>&1 || { tail -20 $(B)/5_1_congestion.log; exit 1; }
	@grep "^congestion_map: M\|^congestion_map: .* with overflow$$" $(B)/5_1_congestion.log

# Detour map at global routing: nets whose guides run far beyond their pins' box
detours: $(B)/5_1_detours.png
$(B)/5_1_detours.png: $(B)/5_1_grt.odb flow/detour_map.py
	$(PYTHON_ODB) flow/detour_map.py $< $@ > $(B)/5_1_detours.log 2>&1 || { tail -20 $(B)/5_1_detours.log; exit 1; }
	@grep "^detour_map" $(B)/5_1_detours.log | head -3

# The project's own checks of the final layout, the clock tree, the frame time
# on RTL and on the final netlist, scan shift, reset and the hand-off views. Every check runs, and the target fails when any of
# them failed. The bench data plusarg puts ",cases=..." into every run name, so
# the frame check is given the logs by name.
FRAME_LOGS := test=workload,cases=cases test=list,cases=cases

own-checks: $(B)/6_final.odb
	@failed=""; \
	$(PYTHON_ODB) scripts/check_layout.py $(B)/2_floorplan.odb $(B)/6_final.odb || failed="$$failed layout"; \
	$(PYTHON_ODB) flow/place_slices.py check $(B)/6_final.odb || failed="$$failed slices"; \
	STAGE_IN=$(B)/6_final.odb SPEF=$(SIGNOFF_DIR)/parasitics/TT.spef $(OPENROAD) scripts/check_clock_tree.tcl || failed="$$failed clock_tree"; \
	python3 scripts/check_frame.py $(FRAME_LOGS:%=$(SIGNOFF_DIR)/bench/run.%.log) || failed="$$failed frame"; \
	python3 scripts/check_frame.py $(FRAME_LOGS:%=$(SIGNOFF_DIR)/gatesim/final/run.%.ones.log) || failed="$$failed frame_netlist"; \
	python3 scripts/scan_shift/scan_shift.py $(B)/6_final.v --work $(B)/scan_shift || failed="$$failed scan_shift"; \
	python3 scripts/reset_x/reset_x.py --rtl $(ECO_SRC)/rtl --work $(B)/reset_x || failed="$$failed reset_x"; \
	$(MAKE) --no-print-directory check-views || failed="$$failed views"; \
	if [ -n "$$failed" ]; then echo "own checks: FAIL:$$failed"; exit 1; fi; \
	echo "own checks: PASS"

# Every stage from a clean checkout to GDS with the layout picture, the
# congestion map and the hand-off views, then the sign-off command and the own
# checks. Both always run; the target fails when either failed. Pass
# SIGNOFF_ARGS=--record to write the run's figures to runs/signoff.csv.
signoff: $(B)/6_final.gds $(B)/6_final.png $(B)/5_1_congestion.png handoff
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status

# CI: through global placement with chains stitched, then the constraint checks,
# the early sign-off run and the floorplan check
ci-flow: $(B)/3_2_scan.odb
	@echo "flow: constraint and netlist checks"
	for mode in func shift; do \
	    CHECK_SDC=constraints/$$mode.sdc CHECK_LEGAL_OUT=$(B)/3_2_legal.odb STAGE_IN=$< $(OPENROAD) -log $(B)/ci_$$mode.log flow/ci_checks.tcl > /dev/null \
	        || { grep -v "^\[INFO" $(B)/ci_$$mode.log | tail -30; exit 1; }; \
	    grep "^ci_checks" $(B)/ci_$$mode.log; \
	done
	@echo "flow: early sign-off"
	signoff run $(SIGNOFF_CONFIG) --early $<
	@echo "flow: floorplan check"
	$(PYTHON_ODB) scripts/check_floorplan.py $(B)/2_floorplan.odb $(B)/3_2_legal.odb

# Layout pictures by unit, of the final and of the placed design
picture: $(B)/6_final.png
$(B)/6_final.png: $(B)/6_final.odb flow/layout_picture.py flow/picture_canvas.py
	$(PYTHON_ODB) flow/layout_picture.py $< $@ > $(B)/6_final_picture.log 2>&1 || { tail -20 $(B)/6_final_picture.log; exit 1; }
	@grep "^layout_picture: wrote" $(B)/6_final_picture.log

picture-placed: $(B)/3_place.png
$(B)/3_place.png: $(B)/3_place.odb flow/layout_picture.py flow/picture_canvas.py
	$(PYTHON_ODB) flow/layout_picture.py $< $@ > $(B)/3_place_picture.log 2>&1 || { tail -20 $(B)/3_place_picture.log; exit 1; }
	@grep "^layout_picture: wrote" $(B)/3_place_picture.log

# Model unit tests and the case files against the model
test-model:
	python3 -m pytest -q model/tests

# Testbench, coverage and mutants of release 1.2's locked sources
check-function:
	signoff run $(RELEASE_CONFIG) --only lock,design,bench,coverage,mutants

# Proofs that the mutants which the bench cannot catch change no port, on
# release 1.2's locked sources
check-formal:
	python3 formal/run.py --out $(B)/../formal

# Everything CI runs
ci: test-model check-function check-formal test-model-eco check-function-eco check-formal-eco ci-flow

clean-flow:
	rm -rf $(B)

