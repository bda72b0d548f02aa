# Lacewing-MCTX flow through placement

FLOW_STEPPING ?= a
FLOW_OUT := build/flow/$(FLOW_STEPPING)
FLOW_THREADS ?= 8
FLOW_RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
FLOW_ORFS_RESULTS := $(FLOW_OUT)/orfs/results/ihp-sg13g2/lacewing_mctx/base
FLOW_OPENROAD = env PROJECT_ROOT=$(CURDIR) FLOW_OUT=$(CURDIR)/$(FLOW_OUT) FLOW_THREADS=$(FLOW_THREADS) \
	FLOW_SETTINGS_EXTRA="$(FLOW_SETTINGS_EXTRA)" FLOW_ECO_SETTINGS="$(FLOW_ECO_SETTINGS)" openroad -no_init -threads $(FLOW_THREADS) -exit

# A stepping's own settings, the files they name, and its netlist
# FLOW_SYNTH_FROM names a netlist synthesized elsewhere, which is copied in
# place of a synthesis run. FLOW_ECO_SETTINGS names settings files that only
# the routed repair reads, so that a change to them redoes the stepping from
# that stage.
FLOW_SETTINGS_EXTRA ?=
FLOW_ECO_SETTINGS ?=
FLOW_STEPPING_INPUTS ?=
FLOW_CTS_INPUTS ?=
FLOW_SYNTH_FROM ?=

FLOW_SYNTH_INPUTS := design.json $(FLOW_RTL) constraints/func.sdc flow/config.mk
FLOW_FLOORPLAN_INPUTS := $(FLOW_OUT)/synth.v constraints/func.sdc flow/settings.mk flow/common.tcl \
	flow/floorplan.tcl flow/macros_a.tcl flow/scan_replace.tcl flow/pins.tcl flow/pdn.tcl $(FLOW_SETTINGS_EXTRA) $(FLOW_STEPPING_INPUTS)
FLOW_PLACE_INPUTS := $(FLOW_OUT)/2_floorplan.odb constraints/func.sdc flow/settings.mk flow/common.tcl \
	flow/place.tcl flow/pins.tcl flow/scan_stitch.tcl flow/report.tcl flow/checks.tcl $(FLOW_SETTINGS_EXTRA) \
	$(FLOW_STEPPING_INPUTS)

.PHONY: synth floorplan place flow-force
synth: $(FLOW_OUT)/synth.v
floorplan: $(FLOW_OUT)/2_floorplan.odb
place: $(FLOW_OUT)/3_place.odb

# Content hashes of each stage's inputs
# A hash file is rewritten only when its content changes, so make rebuilds a
# stage when what it reads has changed, not when a file was merely touched.
# The new hash goes to a file named by the shell's process id, so that two
# makes on one build folder can't mix their halves and garble the hash.
define flow_hash
	@mkdir -p $(@D)/logs
	@set -o pipefail; new=$@.new.$$$$; sha256sum $(1) | sha256sum > $$new || { rm -f $$new; exit 1; }; \
	  if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
endef

$(FLOW_OUT)/synth.hash: flow-force
	$(call flow_hash,$(FLOW_SYNTH_INPUTS))

$(FLOW_OUT)/floorplan.hash: $(FLOW_OUT)/synth.v flow-force
	$(call flow_hash,$(FLOW_FLOORPLAN_INPUTS))

$(FLOW_OUT)/place.hash: $(FLOW_OUT)/2_floorplan.odb flow-force
	$(call flow_hash,$(FLOW_PLACE_INPUTS))

# Synthesis in ORFS
ifneq ($(FLOW_SYNTH_FROM),)
$(FLOW_OUT)/synth.v: $(FLOW_SYNTH_FROM)
	mkdir -p $(@D)/logs
	cp $< $@.new
	mv $@.new $@
else
$(FLOW_OUT)/synth.v: $(FLOW_OUT)/synth.hash
	@echo "synth: ORFS synthesis of lacewing_mctx"
	env -u MAKEFLAGS -u MAKELEVEL make -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
		WORK_HOME=$(CURDIR)/$(FLOW_OUT)/orfs NUM_CORES=$(FLOW_THREADS) clean_synth synth
	cp $(FLOW_ORFS_RESULTS)/1_2_yosys.v $@.new
	mv $@.new $@
	cp $(FLOW_OUT)/orfs/reports/ihp-sg13g2/lacewing_mctx/base/synth_stat.txt $(FLOW_OUT)/logs/synth_stat.txt
endif

# Floorplan, macros, pins, scan flops and power grid
$(FLOW_OUT)/2_floorplan.odb: $(FLOW_OUT)/floorplan.hash
	@echo "floorplan: from $(FLOW_OUT)/synth.v"
	rm -f $@
	$(FLOW_OPENROAD) -log $(FLOW_OUT)/logs/2_floorplan.log flow/floorplan.tcl || { rm -f $@; exit 1; }
	test -f $@

# Placement, scan chains, repair and checks
$(FLOW_OUT)/3_place.odb: $(FLOW_OUT)/place.hash
	@echo "place: from $(FLOW_OUT)/2_floorplan.odb"
	rm -f $@ $(FLOW_OUT)/3_place_failed.odb
	$(FLOW_OPENROAD) -log $(FLOW_OUT)/logs/3_place.log flow/place.tcl || { rm -f $@; exit 1; }
	test -f $@
