# Lacewing-MCTX back end from the placed database

BACKEND_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
BACKEND_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
BACKEND_SRAMS := RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
BACKEND_COMMON := constraints/func.sdc flow/settings.mk flow/backend_settings.mk flow/common.tcl \
	flow/backend_common.tcl $(FLOW_SETTINGS_EXTRA) $(FLOW_STEPPING_INPUTS)

BACKEND_CTS_INPUTS := $(FLOW_OUT)/3_place.odb $(BACKEND_COMMON) flow/cts.tcl $(FLOW_CTS_INPUTS)
BACKEND_GRT_INPUTS := $(FLOW_OUT)/4_cts.odb $(BACKEND_COMMON) flow/grt.tcl flow/macro_diodes.tcl
BACKEND_ROUTE_INPUTS := $(FLOW_OUT)/5_1_grt.odb $(BACKEND_COMMON) flow/route.tcl
BACKEND_ECO_INPUTS := $(FLOW_OUT)/5_route.odb $(BACKEND_COMMON) flow/eco_plan.tcl flow/eco.tcl flow/sram_clocks.tcl \
	flow/slew_repair.tcl flow/clock_sizes.tcl flow/macro_diodes.tcl $(FLOW_ECO_SETTINGS)
BACKEND_FINAL_INPUTS := $(FLOW_OUT)/5_2_eco.odb $(BACKEND_COMMON) flow/final.tcl
BACKEND_GDS_INPUTS := $(FLOW_OUT)/final.odb $(FLOW_OUT)/final.def flow/gds_check.py

.PHONY: cts grt route eco final gds
cts: $(FLOW_OUT)/4_cts.odb
grt: $(FLOW_OUT)/5_1_grt.odb
route: $(FLOW_OUT)/5_route.odb
eco: $(FLOW_OUT)/5_2_eco.odb
final: $(FLOW_OUT)/final.odb
gds: $(FLOW_OUT)/final.gds

# Content hashes of each back-end stage's inputs
$(FLOW_OUT)/cts.hash: $(FLOW_OUT)/3_place.odb flow-force
	$(call flow_hash,$(BACKEND_CTS_INPUTS))

$(FLOW_OUT)/grt.hash: $(FLOW_OUT)/4_cts.odb flow-force
	$(call flow_hash,$(BACKEND_GRT_INPUTS))

$(FLOW_OUT)/route.hash: $(FLOW_OUT)/5_1_grt.odb flow-force
	$(call flow_hash,$(BACKEND_ROUTE_INPUTS))

$(FLOW_OUT)/eco.hash: $(FLOW_OUT)/5_route.odb flow-force
	$(call flow_hash,$(BACKEND_ECO_INPUTS))

$(FLOW_OUT)/final.hash: $(FLOW_OUT)/5_2_eco.odb flow-force
	$(call flow_hash,$(BACKEND_FINAL_INPUTS))

$(FLOW_OUT)/gds.hash: $(FLOW_OUT)/final.odb flow-force
	$(call flow_hash,$(BACKEND_GDS_INPUTS))

# Clock trees, early macro clocks, repair at both corners
$(FLOW_OUT)/4_cts.odb: $(FLOW_OUT)/cts.hash
	@echo "cts: from $(FLOW_OUT)/3_place.odb"
	rm -f $@
	$(FLOW_OPENROAD) -log $(FLOW_OUT)/logs/4_cts.log flow/cts.tcl || { rm -f $@; exit 1; }
	test -f $@

# Global route, repair, antennas and fill
$(FLOW_OUT)/5_1_grt.odb: $(FLOW_OUT)/grt.hash
	@echo "grt: from $(FLOW_OUT)/4_cts.odb"
	rm -f $@
	$(FLOW_OPENROAD) -log $(FLOW_OUT)/logs/5_1_grt.log flow/grt.tcl || { rm -f $@; exit 1; }
	test -f $@

# Detailed route
$(FLOW_OUT)/5_route.odb: $(FLOW_OUT)/route.hash
	@echo "route: from $(FLOW_OUT)/5_1_grt.odb"
	rm -f $@
	$(FLOW_OPENROAD) -log $(FLOW_OUT)/logs/5_route.log flow/route.tcl || { rm -f $@; exit 1; }
	test -f $@

# Repair on extracted wires and route the changed nets
$(FLOW_OUT)/5_2_eco.odb: $(FLOW_OUT)/eco.hash
	@echo "eco: from $(FLOW_OUT)/5_route.odb"
	rm -f $@
	$(FLOW_OPENROAD) -log $(FLOW_OUT)/logs/5_2_eco_plan.log flow/eco_plan.tcl
	$(FLOW_OPENROAD) -log $(FLOW_OUT)/logs/5_2_eco.log flow/eco.tcl || { rm -f $@; exit 1; }
	test -f $@

# Final database, netlist and DEF
$(FLOW_OUT)/final.odb $(FLOW_OUT)/final.v $(FLOW_OUT)/final.def &: $(FLOW_OUT)/final.hash
	@echo "final: from $(FLOW_OUT)/5_2_eco.odb"
	rm -f $(FLOW_OUT)/final.odb $(FLOW_OUT)/final.v $(FLOW_OUT)/final.def
	$(FLOW_OPENROAD) -log $(FLOW_OUT)/logs/6_final.log flow/final.tcl || { rm -f $(FLOW_OUT)/final.odb; exit 1; }
	test -f $(FLOW_OUT)/final.odb -a -f $(FLOW_OUT)/final.v -a -f $(FLOW_OUT)/final.def

# Stream the GDS from the final DEF of a folder, then check it
# The LEF paths in the technology file count from the DEF's folder, so the
# file is written for that folder. Streamed with paths from elsewhere, the
# GDS loses its vias with only a warning, which the check then catches.
define backend_gds
	@echo "gds: from $(1)/final.def"
	rm -f $@
	mkdir -p $(1)/objects
	cp $(BACKEND_PLATFORM)/lef/sg13g2_tech.lef $(1)/objects/klayout_tech.lef
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(BACKEND_PLATFORM)/sg13g2.lyt \
		--output $(1)/objects/klayout.lyt --reference-dir $(1) \
		--lef-files $(1)/objects/klayout_tech.lef $(BACKEND_PLATFORM)/lef/sg13g2_stdcell.lef \
		$(foreach name,$(BACKEND_SRAMS),$(BACKEND_SRAM)/lef/$(name).lef) \
		--map-files $(BACKEND_PLATFORM)/sg13g2.map
	GDS_ALLOW_EMPTY='RM_IHPSG13_.*' klayout -zz -rd design_name=lacewing_mctx -rd in_def=$(1)/final.def \
		-rd in_files="$(BACKEND_PLATFORM)/gds/sg13g2_stdcell.gds $(foreach name,$(BACKEND_SRAMS),$(BACKEND_SRAM)/gds/$(name).gds)" \
		-rd seal_file="" -rd out_file=$(1)/final.new.gds -rd tech_file=$(1)/objects/klayout.lyt -rd layer_map="" \
		-r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(1)/logs/6_gds.log
	python3 flow/gds_check.py $(1)/final.new.gds $(1)/final.def | tee $(1)/reports/6_gds_check.txt; \
		test $${PIPESTATUS[0]} -eq 0 || { rm -f $(1)/final.new.gds; exit 1; }
	mv $(1)/final.new.gds $@
endef

$(FLOW_OUT)/final.gds: $(FLOW_OUT)/gds.hash
	$(call backend_gds,$(FLOW_OUT))
