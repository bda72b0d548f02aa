# Lacewing-MCTX build

SHELL      := /bin/bash
PYTHON     ?= python3
NUM_CORES  ?= 8
CONFIG     := signoff/lacewing_mctx.toml
RTL        := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
SRAM_MODEL := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELL_MODEL := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v

.PHONY: all lint model cases unit bench early floorcheck ci signoff clean

all: lint bench

# Lint the RTL
lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-PINCONNECTEMPTY \
	  +define+FUNCTIONAL --top-module lacewing_mctx scripts/lint.vlt \
	  $(CELL_MODEL) \
	  $(SRAM_MODEL)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	  $(SRAM_MODEL)/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
	  $(SRAM_MODEL)/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
	  $(RTL) 2>&1 | tee build/lint.log; test $${PIPESTATUS[0]} -eq 0

# Reference model proofs and generated cases
model:
	$(PYTHON) model/run.py check

cases:
	$(PYTHON) model/run.py cases

# Unit testbenches
unit:
	$(PYTHON) tests/unit/run_units.py

# Sign-off function checks on the RTL
bench:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(NUM_CORES) --out build/signoff/function

-include flow/flow.mk
-include flow/backend.mk
-include scripts/checks.mk
-include flow/views.mk
-include eco/eco.mk

# Constraints and taps on the placed database
early: place
	signoff run $(CONFIG) --early build/flow/a/3_place.odb --out build/signoff/early

# Floorplan and scan targets on the placed database
floorcheck: place
	$(PYTHON) scripts/check_floorplan.py build/flow/a
	$(PYTHON) scripts/check_floorplan.py --expect-fail tests/cases/floorplan_bad

ci: lint model bench floorcheck early checks checks-selftest

# Full sign-off from a clean checkout to GDS, then the project's own checks
signoff: gds
	status=0; \
	signoff run $(CONFIG) -j $(NUM_CORES) --record --out build/signoff/full || status=1; \
	$(MAKE) -k checks clock-report clock-slew clock-slew-selftest antenna-strict DB=$(FLOW_OUT)/final.odb || status=1; \
	$(MAKE) views-check || status=1; \
	exit $$status

clean:
	rm -rf build/flow build/signoff
