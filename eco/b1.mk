# Lacewing-MCTX B1 stepping: patched RTL and a metal-only change on B

B1_OUT ?= build/flow/b1
B1_DIR ?= build/b1
B1_SRC := $(B1_DIR)/src
B1_THREADS ?= 8
B1_CONFIG := signoff/lacewing_mctx_b1.toml
B1_PATCHES := eco/b1/rtl.patch eco/b1/bench.patch
B1_SOURCES := design.json $(RTL) $(shell find tb tests/cases -type f | sort) $(B1_PATCHES)
B1_OPENROAD = env PROJECT_ROOT=$(CURDIR) A_OUT=$(abspath $(A_OUT)) B_OUT=$(abspath $(B_OUT)) \
	FLOW_OUT=$(abspath $(B1_OUT)) FLOW_THREADS=$(B1_THREADS) openroad -no_init -threads $(B1_THREADS) -exit

B1_SYNTH_INPUTS := $(B1_SRC)/design.json $(B1_SRC)/rtl/*.sv constraints/func.sdc flow/config.mk
B1_ECO_INPUTS := $(B_OUT)/final.odb $(A_OUT)/reports/scan_chains.txt eco/eco_b1.tcl eco/b1/patch.tcl $(ECO_COMMON)
B1_FINAL_INPUTS := $(B1_OUT)/5_eco.odb $(ECO_COMMON) eco/final_b.tcl
B1_GDS_INPUTS := $(B1_OUT)/final.odb $(B1_OUT)/final.def flow/gds_check.py

.PHONY: b1 b1-src synth-b1 eco-b1 final-b1 gds-b1 bench-b1
b1: gds-b1 synth-b1
b1-src: $(B1_SRC)/design.json
synth-b1: $(B1_OUT)/synth.v
eco-b1: $(B1_OUT)/5_eco.odb
final-b1: $(B1_OUT)/final.odb
gds-b1: $(B1_OUT)/final.gds

# Content hashes of each B1 stage's inputs
$(B1_DIR)/src.hash: flow-force
	$(call flow_hash,$(B1_SOURCES))

$(B1_OUT)/synth.hash: $(B1_SRC)/design.json flow-force
	$(call flow_hash,$(B1_SYNTH_INPUTS))

$(B1_OUT)/eco.hash: $(B_OUT)/final.odb flow-force
	$(call flow_hash,$(B1_ECO_INPUTS))

$(B1_OUT)/final.hash: $(B1_OUT)/5_eco.odb flow-force
	$(call flow_hash,$(B1_FINAL_INPUTS))

$(B1_OUT)/gds.hash: $(B1_OUT)/final.odb flow-force
	$(call flow_hash,$(B1_GDS_INPUTS))

# Patched copy of the RTL, testbench and cases
# Its design.json names every file from the project's root, as sign-off
# reads it there.
$(B1_SRC)/design.json: $(B1_DIR)/src.hash
	rm -rf $(B1_SRC)
	mkdir -p $(B1_SRC)/tests
	cp -r rtl tb design.json $(B1_SRC)/
	cp -r tests/cases $(B1_SRC)/tests/
	for patch in $(B1_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(B1_SRC) -i $(CURDIR)/$$patch || exit 1; done
	python3 -c "import json, sys; \
	  root = sys.argv[1] + '/'; d = json.load(open(root + 'design.json')); \
	  d['files'] = [root + f for f in d['files']]; \
	  d['bench']['files'] = [root + f for f in d['bench']['files']]; \
	  d['bench']['data'] = [root + f for f in d['bench']['data']]; \
	  json.dump(d, open(root + 'design.json', 'w'), indent=2)" $(B1_SRC)

# Synthesis of the patched RTL in ORFS, with A's settings
$(B1_OUT)/synth.v: $(B1_OUT)/synth.hash
	@echo "synth-b1: ORFS synthesis of the patched RTL"
	env -u MAKEFLAGS -u MAKELEVEL make -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
		WORK_HOME=$(CURDIR)/$(B1_OUT)/orfs NUM_CORES=$(B1_THREADS) \
		VERILOG_FILES="$(addprefix $(CURDIR)/$(B1_SRC)/,$(RTL))" \
		clean_synth synth
	cp $(B1_OUT)/orfs/results/ihp-sg13g2/lacewing_mctx/base/1_2_yosys.v $@.new
	mv $@.new $@

# Metal-only change on B's final database
$(B1_OUT)/5_eco.odb: $(B1_OUT)/eco.hash
	@echo "eco-b1: from $(B_OUT)/final.odb"
	rm -f $@
	$(B1_OPENROAD) -log $(B1_OUT)/logs/5_eco.log eco/eco_b1.tcl || { rm -f $@; exit 1; }
	test -f $@

# Final database, netlist, DEF and extraction, and the wires that B1 changed
$(B1_OUT)/final.odb $(B1_OUT)/final.v $(B1_OUT)/final.def $(B1_OUT)/final.spef &: $(B1_OUT)/final.hash
	@echo "final-b1: from $(B1_OUT)/5_eco.odb"
	rm -f $(B1_OUT)/final.odb $(B1_OUT)/final.v $(B1_OUT)/final.def $(B1_OUT)/final.spef
	$(B1_OPENROAD) -log $(B1_OUT)/logs/6_final.log eco/final_b.tcl || { rm -f $(B1_OUT)/final.odb; exit 1; }
	test -f $(B1_OUT)/final.odb -a -f $(B1_OUT)/final.v -a -f $(B1_OUT)/final.def -a -f $(B1_OUT)/final.spef
	python3 eco/b1_wires.py $(B_OUT)/final.def $(B1_OUT)/final.def | tee $(B1_OUT)/reports/b1_wires.txt; \
	  test $${PIPESTATUS[0]} -eq 0

# Stream the GDS with A's recipe and check
$(B1_OUT)/final.gds: $(B1_OUT)/gds.hash
	$(call backend_gds,$(B1_OUT))

# Sign-off function checks of the patched copy
bench-b1: b1-src
	signoff run $(B1_CONFIG) --only design,bench -j $(NUM_CORES) --out build/signoff/b1_function

# Every project check of the B1 stepping
# Scan shift reads B1's own chain list, which holds the two spare flops,
# and the SRAM input check reads the patched synthesis. The ECO change
# check compares B1 with B, where nothing may be added, resized or moved.
B1_DB ?= $(B1_OUT)/final.odb
B1_CHECK_OUT ?= build/scripts_b1
B1_CHECKS := scan-shift fourstate sram-inputs util hold-share clock-report clock-slew eco-changes antenna-strict
.PHONY: checks-b1
checks-b1: b1-src
	@status=0; failed=; \
	for check in $(B1_CHECKS); do \
	  echo "checks-b1: running $$check on $(B1_DB)"; \
	  $(MAKE) --no-print-directory $$check DB=$(B1_DB) SPEF=$(dir $(B1_DB))final.spef \
	    CHAINS=$(dir $(B1_DB))reports/scan_chains.txt CHECK_OUT=$(B1_CHECK_OUT) NETLIST= \
	    SYNTH_NETLIST=$(B1_OUT)/synth.v FOURSTATE_DESIGN=$(B1_SRC)/design.json \
	    A_DEF=$(B_OUT)/final.def B_DEF=$(dir $(B1_DB))final.def \
	    GDS=$(dir $(B1_DB))final.gds CLOCK_SLEW_SDC_EXTRA=eco/%_b.sdc \
	    || { status=1; failed="$$failed $$check"; }; \
	done; \
	if [ $$status -eq 0 ]; then echo "checks-b1: PASS, $(B1_CHECKS)"; else echo "checks-b1: FAIL in$$failed"; fi; \
	exit $$status

# Burst drop flag testbench on the patched register block
B1_UNIT_DIR ?= build/unit/mctx_regs_b1
.PHONY: unit-b1
unit-b1: b1-src
	BUILD_DIR=$(CURDIR)/$(B1_UNIT_DIR) sh tests/unit/mctx_regs_b1_tb.sh $(B1_SRC)/rtl

# Picture of the change for the run record
.PHONY: plot-b1
plot-b1: $(B1_OUT)/final.def
	python3 eco/plot_b1.py $(B1_OUT)/final.def $(B1_OUT)/reports/5_eco_changes.txt \
	  $(B1_OUT)/reports/b1_wires.txt runs/b1_change.png
