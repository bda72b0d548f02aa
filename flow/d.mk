# Lacewing-MCTX derivative D, stepping C's design in the 2,400 um outline

D_OUT := build/flow/d
D_THREADS ?= 8
D_SETTINGS := flow/settings_c.mk flow/settings_d.mk
D_MAKE = $(MAKE) --no-print-directory FLOW_STEPPING=d FLOW_THREADS=$(D_THREADS) \
	FLOW_SETTINGS_EXTRA="$(D_SETTINGS)" FLOW_SYNTH_FROM=$(B1_OUT)/synth.v \
	FLOW_STEPPING_INPUTS="flow/macros_d.tcl flow/pins_d.tcl eco/spares.tcl eco/func_b.sdc" \
	FLOW_CTS_INPUTS="flow/clock_power.tcl flow/clock_sizes.tcl" FLOW_ECO_SETTINGS=flow/eco_d.mk

.PHONY: synth-d floorplan-d place-d cts-d grt-d route-d eco-d final-d gds-d
synth-d floorplan-d place-d cts-d grt-d route-d eco-d final-d gds-d:
	$(D_MAKE) $(patsubst %-d,%,$@)

# Pin file from D's accepted placement
# Run it by hand when D's placement is accepted again, and commit the file.
D_PIN_DB ?= $(D_OUT)/3_place.odb
pin-file-d:
	DB=$(D_PIN_DB) PIN_FILE=flow/pins_d.tcl PIN_FILE_TARGET="make pin-file-d" $(PINS_OPENROAD) scripts/write_pin_file.tcl

# Hand-off views of D
.PHONY: views-d views-d-check
views-d:
	$(MAKE) views-one VIEWS_DB=$(D_OUT)/final.odb VIEWS_OUT=build/views/d VIEWS_SDC_EXTRA=eco/%_b.sdc

views-d-check:
	$(MAKE) views-one-check VIEWS_DB=$(D_OUT)/final.odb VIEWS_OUT=build/views/d VIEWS_SDC_EXTRA=eco/%_b.sdc

# Every project check of D
# D runs C's checks on its own database, chain list, spare grid and
# utilization, and holds its floorplan, pins and insertion delays to its
# own plan, pin file and figures.
D_DB ?= $(D_OUT)/final.odb
D_CHECK_OUT ?= build/scripts_d
D_CHECKS := scan-shift fourstate sram-inputs util hold-share clock-report clock-slew spare-distance antenna-strict \
	floorcheck-d pin-compare-d pin-file-check-d insertion-compare-d pin-compare-d-selftest pin-file-check-d-selftest \
	insertion-compare-d-selftest power-split-selftest
.PHONY: checks-d
checks-d: b1-src
	@status=0; failed=; \
	for check in $(D_CHECKS); do \
	  echo "checks-d: running $$check on $(D_DB)"; \
	  $(MAKE) --no-print-directory $$check DB=$(D_DB) SPEF=$(dir $(D_DB))final.spef \
	    CHAINS=$(dir $(D_DB))reports/scan_chains.txt CHECK_OUT=$(D_CHECK_OUT) NETLIST= \
	    SYNTH_NETLIST=$(D_OUT)/synth.v FOURSTATE_DESIGN=$(B1_SRC)/design.json \
	    B_DEF=$(dir $(D_DB))final.def SPARE_SETTINGS=flow/settings_c.mk UTIL_TARGET=60 \
	    GDS=$(dir $(D_DB))final.gds CLOCK_SLEW_SDC_EXTRA=eco/%_b.sdc D_FLOORCHECK_DB=$(D_DB) \
	    || { status=1; failed="$$failed $$check"; }; \
	done; \
	if [ $$status -eq 0 ]; then echo "checks-d: PASS, $(D_CHECKS)"; else echo "checks-d: FAIL in$$failed"; fi; \
	exit $$status

# Constraints and taps of D on its placed database
.PHONY: early-d
early-d: place-d
	signoff run signoff/lacewing_mctx_d.toml --early $(D_OUT)/3_place.odb --out build/signoff/early_d

# Pictures of D's placement, routed layout and clock tree for the run record
.PHONY: plot-d
plot-d: $(D_OUT)/final.gds $(D_OUT)/final.def
	openroad -python -exit -no_init flow/plot_place.py $(D_OUT)/3_place.odb runs/placed_d.png
	$(PYTHON_EXE) flow/plot_route.py $(D_OUT)/final.gds runs/routed_d.png 1400
	python3 scripts/plot_clock.py $(D_OUT)/final.def runs/clock_d.png --width 1400
