# Layout of the functional ECO on release 1.2's final database
# The Makefile does not include this file, since the design is now laid out
# by a full run of the patched sources. It and its scripts run at commit
# 504597a, where release 1.2 is rebuilt first.

EB := build/eco/flow
EB_REPORTS := $(EB)/reports
CHANGE_COMMON := $(ROUTE_COMMON) flow/functional_eco_layout.mk flow/eco.mk

# Margins of the repair before detailed routing (ps), on the global routing
# estimate. In run r17 that estimate read hold 9.2 ps better than the
# extracted wires after detailed routing (+4.53 against -4.63 ps, worst
# endpoint) and setup 0.2 ps worse (-1.17 against -0.94 ps). The flavour
# swaps after routing keep release 1.2's ECO margins of 5 ps of hold and
# 4 ps of setup, which in r17 came 0.24 ps inside sign-off's hold and equal
# to its setup. So hold takes 5 + 9.2 ps here, and setup 4 ps with 2 ps for
# the estimate's spread on the new nets.
export CHANGE_HOLD_MARGIN = 14
export CHANGE_SETUP_MARGIN = 6

# Hold repair of the change: delay cells with their delay at FF into a few
# fF (ps), smallest first, the setup slack (ps) that an endpoint must keep
# beyond the cell's delay, and the rounds
export CHANGE_DELAY_CELLS = HB1xp67_ASAP7_75t_L 12 HB2xp67_ASAP7_75t_L 20 HB3xp67_ASAP7_75t_L 28 HB4xp67_ASAP7_75t_L 35
export CHANGE_HOLD_SETUP_GUARD = 60
export CHANGE_HOLD_ROUNDS = 4

# Buffer that takes a start driver's new loads where its net comes near the
# slew limit
export CHANGE_BUFFER = BUFx4_ASAP7_75t_L

# Fill: the reach (um) along the row, and one row up and down, within which
# the start's fill gives way to a new repair cell, and the fill for the gaps
# that the change leaves. The gap fill has no metal, because the decap cells'
# M1 obstructions would lie under wires routed without them, and it comes in
# every flavour of the layout, because the filler placer wants fill for each
# implant.
export CHANGE_FILL_REACH = 2
export CHANGE_GAP_FILL = FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R

# Netlists that the cone copy compares: release 1.2's synthesis and the ECO's,
# by the same script and settings
export ECO_BASE_NETLIST = $(B)/1_synth.v
export ECO_NETLIST = $(ECO_B)/1_synth.v

# Random patterns per net, in 64-bit words, and the time that ABC may take on
# one group of cones (s). On r17's start, 1,024 patterns left 2 of 8,643
# restructured cones that simulation called equal and ABC proved different
# (apb_prdata[8] and [9], whose change shows only at one address).
export ECO_SIMULATION_WORDS = 16
export ECO_PROOF_SECONDS = 300

# Placement of the new cells: how far a new cell may travel from its target
# for each fill cell that it leaves in place (um), and how far a spot is
# looked for (um). At 2 um the patch removed 83 fill cells for 100 new cells,
# with a mean distance of 0.9 um from target.
export ECO_FILL_WEIGHT = 2
export ECO_PLACE_REACH = 20

# Clock leaf of a new register: the leaf that most of this many nearest
# registers on the same clock root share
export ECO_CLOCK_NEIGHBOURS = 12

# Scan: wire (um) that a new flop's link may add to avoid one more crossing
# between clock leaves. At 20 um the patch's 18 new links cross 3 times (16
# at 0) for at most 6.4 um more wire.
export ECO_SCAN_LEAF_WEIGHT = 20

ECO_CONE_COMMON := flow/functional_eco_layout.mk flow/floorplan.mk flow/synth.mk flow/place.mk flow/cts.mk
ECO_CONE_SETTINGS = $(ECO_SIMULATION_WORDS) $(ECO_PROOF_SECONDS) $(ECO_FILL_WEIGHT) $(ECO_PLACE_REACH) $(ECO_CLOCK_NEIGHBOURS) $(ECO_SCAN_LEAF_WEIGHT)

# Run one OpenROAD stage of the change: script, input, output, log
define change_stage
	@echo "flow: $(notdir $(3))"
	@mkdir -p $(EB_REPORTS)
	STAGE_IN=$(2) STAGE_OUT=$(3) STAGE_REPORTS=$(EB_REPORTS) CHANGE_LIST=$(EB)/e1_cones.change.tcl stdbuf -oL -eL $(OPENROAD) $(1) > $(4) 2>&1 || { tail -20 $(4); exit 1; }
endef

.PHONY: eco-layout eco-gds eco-signoff-inputs

eco-layout: $(EB)/7_final.odb
eco-gds: $(EB)/7_final.gds

# Copy the changed cones into release 1.2's final database, place the new
# cells and stitch the new flops into the core clock's chains. Each step reads
# the report beside its input and writes one beside its output.
$(EB)/e1_1_copy.stamp: $(B)/6_final.odb $(B)/1_synth.v $(ECO_B)/1_synth.v flow/eco_cones.py $(ECO_CONE_COMMON) FORCE
	$(call stamp,$(filter-out FORCE,$^),$(FLOW_SETTINGS) $(ECO_CONE_SETTINGS))
$(EB)/e1_1_copy.odb: $(EB)/e1_1_copy.stamp
	$(call odb_stage,flow/eco_cones.py,$(B)/6_final.odb,$@,$(EB)/e1_1_copy.log)
	@grep "^eco_cones: [0-9]\|^eco_cones: restructured" $(EB)/e1_1_copy.log

$(EB)/e1_2_place.stamp: $(EB)/e1_1_copy.odb flow/eco_place.py $(ECO_CONE_COMMON) FORCE
	$(call stamp,$(filter-out FORCE,$^) $(EB)/e1_1_copy.json,$(FLOW_SETTINGS) $(ECO_CONE_SETTINGS))
$(EB)/e1_2_place.odb: $(EB)/e1_2_place.stamp
	$(call odb_stage,flow/eco_place.py,$(EB)/e1_1_copy.odb,$@,$(EB)/e1_2_place.log)
	@grep "^eco_place: [0-9]\|^eco_place: legalized\|^eco_place: check\|^eco_place: no new" $(EB)/e1_2_place.log

$(EB)/e1_cones.stamp: $(EB)/e1_2_place.odb flow/eco_scan.py $(ECO_CONE_COMMON) FORCE
	$(call stamp,$(filter-out FORCE,$^) $(EB)/e1_2_place.json,$(FLOW_SETTINGS) $(ECO_CONE_SETTINGS))
$(EB)/e1_cones.odb: $(EB)/e1_cones.stamp
	$(call odb_stage,flow/eco_scan.py,$(EB)/e1_2_place.odb,$@,$(EB)/e1_cones.log)
	@grep "^eco_scan: chain lengths\|^eco_scan: [0-9]" $(EB)/e1_cones.log

# Cells and nets that the cone copy added or rewired, against the start
$(EB)/e1_cones.change.tcl: $(EB)/e1_cones.odb $(B)/6_final.odb flow/change_nets.py
	$(PYTHON_ODB) flow/change_nets.py $(B)/6_final.odb $< $@ > $(EB)/e1_cones.change.log 2>&1 || { tail -20 $(EB)/e1_cones.change.log; exit 1; }
	@grep "^change_nets: [0-9]" $(EB)/e1_cones.change.log

# Repair on the global routing estimate, before the one detailed route
$(EB)/e2_repair.stamp: $(EB)/e1_cones.odb $(EB)/e1_cones.change.tcl flow/change_repair.tcl $(CHANGE_COMMON) FORCE
	$(call stamp,$(filter-out FORCE,$^),$(FLOW_SETTINGS) $(FLOW_HOLD_CELLS) $(CHANGE_HOLD_MARGIN) $(CHANGE_SETUP_MARGIN) $(CHANGE_BUFFER) $(CHANGE_DELAY_CELLS) $(CHANGE_HOLD_SETUP_GUARD) $(CHANGE_HOLD_ROUNDS) $(CHANGE_FILL_REACH) $(CHANGE_GAP_FILL))
$(EB)/e2_repair.odb: $(EB)/e2_repair.stamp
	$(call change_stage,flow/change_repair.tcl,$(EB)/e1_cones.odb,$@,$(EB)/e2_repair.log)
	@grep "^change_repair:" $(EB)/e2_repair.log

# Detailed routing of the changed nets
$(EB)/e3_route.stamp: $(EB)/e2_repair.odb flow/change_route.tcl $(CHANGE_COMMON) FORCE
	$(call stamp,$(filter-out FORCE,$^),$(FLOW_SETTINGS))
$(EB)/e3_route.odb: $(EB)/e3_route.stamp
	$(call change_stage,flow/change_route.tcl,$(EB)/e2_repair.odb,$@,$(EB)/e3_route.log)
	@grep "^change_route:" $(EB)/e3_route.log

# Flavour swaps on the extracted wires, by release 1.2's ECO stage
$(EB)/e4_eco.stamp: $(EB)/e3_route.odb flow/eco.tcl flow/eco_timing.tcl flow/eco_clock.tcl flow/eco_flavour.tcl $(CHANGE_COMMON) FORCE
	$(call stamp,$(filter-out FORCE,$^),$(FLOW_SETTINGS))
$(EB)/e4_eco.odb: $(EB)/e4_eco.stamp
	$(call change_stage,flow/eco.tcl,$(EB)/e3_route.odb,$@,$(EB)/e4_eco.log)
	@grep "^eco:\|^worst slack\|^tns" $(EB)/e4_eco.log

# Final database, DEF and netlist, and the GDS
$(EB)/7_final.stamp: $(EB)/e4_eco.odb flow/final.tcl flow/eco_flavour.tcl $(CHANGE_COMMON) FORCE
	$(call stamp,$(filter-out FORCE,$^),$(FLOW_SETTINGS))
$(EB)/7_final.odb: $(EB)/7_final.stamp
	$(call change_stage,flow/final.tcl,$(EB)/e4_eco.odb,$@,$(EB)/7_final.log)

$(EB)/7_final.gds: $(EB)/7_final.odb flow/stream_gds.py
	$(PYTHON_EXE) flow/stream_gds.py $(EB)/7_final.def $@ > $(EB)/7_final_gds.log 2>&1 || { tail -20 $(EB)/7_final_gds.log; exit 1; }
	@tail -1 $(EB)/7_final_gds.log

# Everything the change touched against the start, for the record and the
# frozen check's exceptions
$(EB)/7_final.change.tcl: $(EB)/7_final.odb $(B)/6_final.odb flow/change_nets.py
	$(PYTHON_ODB) flow/change_nets.py $(B)/6_final.odb $< $@ > $(EB)/7_final.change.log 2>&1 || { tail -20 $(EB)/7_final.change.log; exit 1; }
	@grep "^change_nets: [0-9]" $(EB)/7_final.change.log

# Layout picture by unit of the ECO's final layout
$(EB)/7_final.png: $(EB)/7_final.odb flow/layout_picture.py flow/picture_canvas.py
	$(PYTHON_ODB) flow/layout_picture.py $< $@ > $(EB)/7_final_picture.log 2>&1 || { tail -20 $(EB)/7_final_picture.log; exit 1; }
	@grep "^layout_picture: wrote" $(EB)/7_final_picture.log

# Picture of the change alone: new, delay and removed cells, and the start
# flops whose scan input a new flop drives
$(EB)/7_final_change.png: $(EB)/7_final.odb $(B)/6_final.odb flow/change_picture.py flow/picture_canvas.py
	$(PYTHON_ODB) flow/change_picture.py $(B)/6_final.odb $< $@ > $(EB)/7_final_change_picture.log 2>&1 || { tail -20 $(EB)/7_final_change_picture.log; exit 1; }
	@grep "^change_picture: [0-9]\|^change_picture: wrote" $(EB)/7_final_change_picture.log

# What sign-off of the ECO reads, beyond its sources
eco-signoff-inputs: $(EB)/7_final.gds $(EB)/7_final.png $(EB)/7_final_change.png $(EB)/7_final.change.tcl handoff-eco
