# Project checks of derivative D

D_CHECKS_OUT ?= build/checks_d
PYTHON ?= python3
D_EXPECT_FAIL := scripts/expect_fail.sh

.PHONY: floorcheck-d floorcheck-d-selftest pin-compare-d pin-compare-d-selftest pin-file-check-d \
	pin-file-check-d-selftest insertion-compare-d insertion-figures-d insertion-compare-d-selftest checks-d-selftest

# Floorplan of D on its placed database, after its planted faults
# The target does not depend on place-d, so that a check never starts a flow
# stage; a missing database fails the check.
D_FLOORCHECK_DB ?= build/flow/d/3_place.odb
D_FLOORCHECK_SETTINGS ?= flow/settings.mk flow/settings_c.mk flow/settings_d.mk
floorcheck-d: floorcheck-d-selftest
	@echo "floorcheck-d: $(D_FLOORCHECK_DB) against $(D_FLOORCHECK_SETTINGS)"
	$(PYTHON) scripts/check_floorplan.py $(D_FLOORCHECK_DB) --settings $(D_FLOORCHECK_SETTINGS)

# Floorplan check on D's facts with planted faults
# Each case must fail with exactly the misses its README lists.
D_FLOOR_CASES := tests/cases
floorcheck-d-selftest:
	@echo "selftest: check_floorplan on D with u_ifft_buf1 in R0"
	$(D_EXPECT_FAIL) "floorplan check: 2 misses" $(D_CHECKS_OUT)/floorplan_d_bad.log \
	  $(PYTHON) scripts/check_floorplan.py $(D_FLOOR_CASES)/floorplan_d_bad
	@echo "selftest: check_floorplan on D's facts against A's 54%"
	$(D_EXPECT_FAIL) "floorplan check: 2 misses" $(D_CHECKS_OUT)/floorplan_d_bad_utilization.log \
	  $(PYTHON) scripts/check_floorplan.py $(D_FLOOR_CASES)/floorplan_d_bad_utilization
	@echo "selftest: check_floorplan on D with pclk east of u_ifft_buf0"
	$(D_EXPECT_FAIL) "floorplan check: 2 misses" $(D_CHECKS_OUT)/floorplan_d_bad_pins.log \
	  $(PYTHON) scripts/check_floorplan.py $(D_FLOOR_CASES)/floorplan_d_bad_pins
	@echo "selftest: check_floorplan on D's routed facts with u_pfb_coef's pin edge strip 60% full"
	$(D_EXPECT_FAIL) "floorplan check: 1 miss" $(D_CHECKS_OUT)/floorplan_d_bad_strips.log \
	  $(PYTHON) scripts/check_floorplan.py $(D_FLOOR_CASES)/floorplan_d_bad_strips
	@echo "selftest: PASS, check_floorplan rejected D's four bad floorplans"

# West and east pins of D's abstract against B1's
# The east pins are measured from each abstract's own east edge, since D's
# die is 267.36 um narrower. B1 is first compared with itself the same way.
D_PIN_LEF ?= build/views/d/lacewing_mctx.lef
D_PIN_REF_LEF ?= build/views/b1/lacewing_mctx.lef
D_PIN_GROUPS := --pins 'bst_*' 'iq_*' --east 'iq_*'
pin-compare-d:
	@echo "pin-compare-d: $(D_PIN_REF_LEF) against itself"
	$(PYTHON) scripts/compare_pins.py $(D_PIN_REF_LEF) $(D_PIN_REF_LEF) $(D_PIN_GROUPS)
	@echo "pin-compare-d: $(D_PIN_LEF) against $(D_PIN_REF_LEF)"
	$(PYTHON) scripts/compare_pins.py $(D_PIN_LEF) $(D_PIN_REF_LEF) $(D_PIN_GROUPS)

# Pin comparison of D on hand-written abstracts
D_PIN_CASES := tests/cases/pins_d_bad
pin-compare-d-selftest:
	@echo "selftest: compare_pins on B1's pins against themselves"
	$(PYTHON) scripts/compare_pins.py $(D_PIN_CASES)/b1.lef $(D_PIN_CASES)/b1.lef $(D_PIN_GROUPS)
	@echo "selftest: compare_pins on D's die against B1's, east pins from each east edge"
	$(PYTHON) scripts/compare_pins.py $(D_PIN_CASES)/d.lef $(D_PIN_CASES)/b1.lef $(D_PIN_GROUPS)
	@echo "selftest: compare_pins with iq_valid 0.42 um higher and bst_data[0] on Metal2"
	$(D_EXPECT_FAIL) "FAIL, 4 differences" $(D_CHECKS_OUT)/compare_pins_d_moved.log \
	  $(PYTHON) scripts/compare_pins.py $(D_PIN_CASES)/d_moved.lef $(D_PIN_CASES)/b1.lef $(D_PIN_GROUPS)
	@echo "selftest: compare_pins on D's die without the east edge taken apart"
	$(D_EXPECT_FAIL) "FAIL, 5 differences" $(D_CHECKS_OUT)/compare_pins_d_edge.log \
	  $(PYTHON) scripts/compare_pins.py $(D_PIN_CASES)/d.lef $(D_PIN_CASES)/b1.lef --pins 'bst_*' 'iq_*'
	@echo "selftest: PASS, compare_pins rejected D's two bad inputs and passed D against B1"

# Pins of D's abstract against D's pin file
D_PIN_FILE ?= flow/pins_d.tcl
pin-file-check-d:
	@echo "pin-file-check-d: $(D_PIN_LEF) against $(D_PIN_FILE)"
	$(PYTHON) scripts/compare_pins.py $(D_PIN_LEF) --pin-file $(D_PIN_FILE)

# Pin file check on hand-written pin files
pin-file-check-d-selftest:
	@echo "selftest: compare_pins on a pin file of the abstract"
	$(PYTHON) scripts/compare_pins.py $(D_PIN_CASES)/d.lef --pin-file $(D_PIN_CASES)/pins_d.tcl
	@echo "selftest: compare_pins on a pin file with clk one track east"
	$(D_EXPECT_FAIL) "FAIL, 1 difference between" $(D_CHECKS_OUT)/pin_file_d_moved.log \
	  $(PYTHON) scripts/compare_pins.py $(D_PIN_CASES)/d.lef --pin-file $(D_PIN_CASES)/pins_d_moved.tcl
	@echo "selftest: compare_pins on a pin file cut off after three pins"
	$(D_EXPECT_FAIL) "ends before its closing count" $(D_CHECKS_OUT)/pin_file_d_truncated.log \
	  $(PYTHON) scripts/compare_pins.py $(D_PIN_CASES)/d.lef --pin-file $(D_PIN_CASES)/pins_d_truncated.tcl
	@echo "selftest: compare_pins on a missing pin file"
	$(D_EXPECT_FAIL) "FAIL, cannot read" $(D_CHECKS_OUT)/pin_file_d_missing.log \
	  $(PYTHON) scripts/compare_pins.py $(D_PIN_CASES)/d.lef --pin-file $(D_CHECKS_OUT)/missing.tcl
	@echo "selftest: PASS, compare_pins rejected three bad pin files and passed a good one"

# Insertion delays of D's views against D's figures
# Each view value rounded to the file's three decimals must equal its
# figure, so the file holds to half a picosecond.
D_INSERTION_VIEWS ?= build/views/d
D_INSERTION_FIGURES ?= flow/insertion_d.tsv
insertion-compare-d:
	$(PYTHON) scripts/compare_insertion.py $(D_INSERTION_VIEWS) --figures $(D_INSERTION_FIGURES)

# Figures of D's views
# Run it by hand once D's views change, and commit the file.
insertion-figures-d:
	$(PYTHON) scripts/compare_insertion.py $(D_INSERTION_VIEWS) --write-retime $(D_INSERTION_FIGURES)
	test -s $(D_INSERTION_FIGURES)

# Figures check on the late views of the insertion cases
D_INSERTION_CASES := tests/cases/insertion_d_bad
D_INSERTION_LATE := tests/cases/insertion_bad/late
insertion-compare-d-selftest:
	mkdir -p $(D_CHECKS_OUT)
	@echo "selftest: compare_insertion on figures written from the same views"
	$(PYTHON) scripts/compare_insertion.py $(D_INSERTION_LATE) --write-retime $(D_CHECKS_OUT)/figures_late.tsv
	$(PYTHON) scripts/compare_insertion.py $(D_INSERTION_LATE) --figures $(D_CHECKS_OUT)/figures_late.tsv
	@echo "selftest: compare_insertion with a figure 0.05 ns off"
	$(D_EXPECT_FAIL) "FAIL, 1 of 8 insertion delays" $(D_CHECKS_OUT)/insertion_d_off.log \
	  $(PYTHON) scripts/compare_insertion.py $(D_INSERTION_LATE) --figures $(D_INSERTION_CASES)/figures_off.tsv
	@echo "selftest: compare_insertion with a figure left out"
	$(D_EXPECT_FAIL) "FAIL, 1 of 8 insertion delays" $(D_CHECKS_OUT)/insertion_d_short.log \
	  $(PYTHON) scripts/compare_insertion.py $(D_INSERTION_LATE) --figures $(D_INSERTION_CASES)/figures_short.tsv
	@echo "selftest: compare_insertion on a missing figures file"
	$(D_EXPECT_FAIL) "FAIL, cannot read" $(D_CHECKS_OUT)/insertion_d_missing.log \
	  $(PYTHON) scripts/compare_insertion.py $(D_INSERTION_LATE) --figures $(D_CHECKS_OUT)/missing.tsv
	@echo "selftest: PASS, compare_insertion rejected three bad figures files and passed a good one"

# Every self-test of D's checks, on committed inputs only
checks-d-selftest: floorcheck-d-selftest pin-compare-d-selftest pin-file-check-d-selftest insertion-compare-d-selftest
	@echo "checks-d-selftest: PASS, the floorplan, pin, pin file and insertion checks of D rejected their bad inputs"
