# Lacewing-MCTX B stepping by ECO on the routed A block

A_OUT ?= build/flow/a
B_OUT ?= build/flow/b
ECO_THREADS ?= 8
ECO_OPENROAD = env PROJECT_ROOT=$(CURDIR) A_OUT=$(abspath $(A_OUT)) FLOW_OUT=$(abspath $(B_OUT)) \
	FLOW_THREADS=$(ECO_THREADS) openroad -no_init -threads $(ECO_THREADS) -exit

ECO_COMMON := eco/settings.mk eco/eco_common.tcl eco/func_b.sdc eco/shift_b.sdc constraints/func.sdc \
	constraints/shift.sdc flow/settings.mk flow/backend_settings.mk flow/common.tcl flow/backend_common.tcl
ECO_B_INPUTS := $(A_OUT)/final.odb $(A_OUT)/final.spef $(ECO_COMMON) eco/eco_b.tcl eco/spares.tcl \
	flow/slew_repair.tcl
ECO_FINAL_INPUTS := $(B_OUT)/5_eco.odb $(ECO_COMMON) eco/final_b.tcl
ECO_GDS_INPUTS := $(B_OUT)/final.odb $(B_OUT)/final.def flow/gds_check.py

.PHONY: b eco-b eco-b-placed final-b gds-b
b: eco-b final-b gds-b
eco-b: $(B_OUT)/5_eco.odb
final-b: $(B_OUT)/final.odb
gds-b: $(B_OUT)/final.gds

# Content hashes of each B stage's inputs
# A's final.spef comes with its final.odb, so the database stands for both
# as the prerequisite and the hash reads the two.
$(B_OUT)/eco.hash: $(A_OUT)/final.odb flow-force
	$(call flow_hash,$(ECO_B_INPUTS))

$(B_OUT)/final.hash: $(B_OUT)/5_eco.odb flow-force
	$(call flow_hash,$(ECO_FINAL_INPUTS))

$(B_OUT)/gds.hash: $(B_OUT)/final.odb flow-force
	$(call flow_hash,$(ECO_GDS_INPUTS))

# Repair on A's extraction and route the changed nets
$(B_OUT)/5_eco.odb: $(B_OUT)/eco.hash
	@echo "eco-b: from $(A_OUT)/final.odb"
	rm -f $@
	$(ECO_OPENROAD) -log $(B_OUT)/logs/5_eco.log eco/eco_b.tcl || { rm -f $@; exit 1; }
	test -f $@

# Stop the repair before routing, to judge where the new cells land
eco-b-placed: $(A_OUT)/final.odb
	mkdir -p $(B_OUT)/logs
	rm -f $(B_OUT)/5_eco_placed.odb
	ECO_PLACE_ONLY=1 $(ECO_OPENROAD) -log $(B_OUT)/logs/5_eco_placed.log eco/eco_b.tcl
	test -f $(B_OUT)/5_eco_placed.odb

# Final database, netlist, DEF and extraction
$(B_OUT)/final.odb $(B_OUT)/final.v $(B_OUT)/final.def $(B_OUT)/final.spef &: $(B_OUT)/final.hash
	@echo "final-b: from $(B_OUT)/5_eco.odb"
	rm -f $(B_OUT)/final.odb $(B_OUT)/final.v $(B_OUT)/final.def $(B_OUT)/final.spef
	$(ECO_OPENROAD) -log $(B_OUT)/logs/6_final.log eco/final_b.tcl || { rm -f $(B_OUT)/final.odb; exit 1; }
	test -f $(B_OUT)/final.odb -a -f $(B_OUT)/final.v -a -f $(B_OUT)/final.def -a -f $(B_OUT)/final.spef

# Stream the GDS with A's recipe and check
$(B_OUT)/final.gds: $(B_OUT)/gds.hash
	$(call backend_gds,$(B_OUT))
