# Pins of stepping C

PINS_OUT ?= build/pins
PYTHON ?= python3
PINS_THREADS ?= 2
PINS_OPENROAD := timeout 1800 env PROJECT_ROOT=$(CURDIR) openroad -no_init -threads $(PINS_THREADS) -exit
PINS_EXPECT_FAIL := scripts/expect_fail.sh

.PHONY: pin-file pin-file-check pin-compare pin-compare-selftest insertion-compare insertion-compare-selftest \
	insertion-retime

# Pin file from B1's final database
# Run it by hand when B1 changes, and commit the file.
B1_PIN_DB ?= build/flow/b1/final.odb
PIN_FILE ?= flow/pins_b1.tcl
pin-file:
	DB=$(B1_PIN_DB) PIN_FILE=$(PIN_FILE) $(PINS_OPENROAD) scripts/write_pin_file.tcl

# Pin file on A's floorplan, sourced twice, against its database
# A's floorplan has the die of B1 and pins of its own, so the file must move
# them. Then clk one track off after the file must fail, and so must writing
# a pin file from a database with a pin of two shapes and one without a pin.
PIN_CHECK_DB ?= build/flow/a/2_floorplan.odb
pin-file-check:
	mkdir -p $(PINS_OUT)
	@echo "pin-file-check: $(PIN_FILE) on $(PIN_CHECK_DB) against $(B1_PIN_DB)"
	DB=$(PIN_CHECK_DB) REF_DB=$(B1_PIN_DB) PIN_FILE=$(PIN_FILE) $(PINS_OPENROAD) scripts/check_pin_file.tcl 2>&1 \
	  | tee $(PINS_OUT)/pin_file_check.log; test $${PIPESTATUS[0]} -eq 0
	@echo "selftest: check_pin_file with clk one track off after the pin file"
	$(PINS_EXPECT_FAIL) "pass 2, clk is" $(PINS_OUT)/pin_file_check_bad.log \
	  env DB=$(PIN_CHECK_DB) REF_DB=$(B1_PIN_DB) PIN_FILE=$(PIN_FILE) PIN_FILE_EXTRA=tests/cases/pins_bad/move_clk.tcl \
	  $(PINS_OPENROAD) scripts/check_pin_file.tcl
	@echo "selftest: write_pin_file on clk with two shapes and pclk without a pin"
	DB=$(B1_PIN_DB) OUT=$(PINS_OUT)/broken_pins.odb $(PINS_OPENROAD) tests/cases/pins_bad/broken_pins.tcl
	rm -f $(PINS_OUT)/broken_pins.tcl
	$(PINS_EXPECT_FAIL) "FAIL, 2 terminals without exactly one placed shape" $(PINS_OUT)/write_pin_file_bad.log \
	  env DB=$(PINS_OUT)/broken_pins.odb PIN_FILE=$(PINS_OUT)/broken_pins.tcl $(PINS_OPENROAD) scripts/write_pin_file.tcl
	test ! -e $(PINS_OUT)/broken_pins.tcl

# Pins of C's abstract against B1's
PIN_LEF ?= build/views/c/lacewing_mctx.lef
PIN_REF_LEF ?= build/views/b1/lacewing_mctx.lef
pin-compare:
	$(PYTHON) scripts/compare_pins.py $(PIN_LEF) $(PIN_REF_LEF)

# Pin comparison on planted faults, on B1 itself and on A
# A's and B1's pins were both placed by the flow, so whether they agree is
# reported and not judged.
PIN_A_LEF ?= build/views/a/lacewing_mctx.lef
PIN_CASES := tests/cases/pins_bad
pin-compare-selftest:
	mkdir -p $(PINS_OUT)
	@echo "selftest: compare_pins with clk one track off and scan_en missing"
	$(PINS_EXPECT_FAIL) "FAIL, 3 differences" $(PINS_OUT)/compare_pins_moved.log \
	  $(PYTHON) scripts/compare_pins.py $(PIN_CASES)/moved.lef $(PIN_CASES)/reference.lef
	@echo "selftest: compare_pins on a truncated abstract"
	$(PINS_EXPECT_FAIL) "FAIL, cannot parse" $(PINS_OUT)/compare_pins_truncated.log \
	  $(PYTHON) scripts/compare_pins.py $(PIN_CASES)/truncated.lef $(PIN_CASES)/reference.lef
	@echo "selftest: compare_pins on a missing abstract"
	$(PINS_EXPECT_FAIL) "FAIL, cannot read" $(PINS_OUT)/compare_pins_missing.log \
	  $(PYTHON) scripts/compare_pins.py $(PINS_OUT)/missing.lef $(PIN_CASES)/reference.lef
	@echo "selftest: compare_pins on B1 against itself"
	$(PYTHON) scripts/compare_pins.py $(PIN_REF_LEF) $(PIN_REF_LEF)
	@echo "selftest: compare_pins on A against B1"
	$(PYTHON) scripts/compare_pins.py $(PIN_A_LEF) $(PIN_REF_LEF) > $(PINS_OUT)/compare_pins_a.log; \
	if grep -q "^compare_pins: PASS" $(PINS_OUT)/compare_pins_a.log; then \
	  echo "pin-compare-selftest: A's pins equal B1's"; \
	elif grep -q "^compare_pins: FAIL, [0-9]* differences" $(PINS_OUT)/compare_pins_a.log; then \
	  grep "^compare_pins: FAIL" $(PINS_OUT)/compare_pins_a.log; \
	  echo "pin-compare-selftest: A's pins differ from B1's, see $(PINS_OUT)/compare_pins_a.log"; \
	else \
	  cat $(PINS_OUT)/compare_pins_a.log; exit 1; \
	fi
	@echo "selftest: PASS, compare_pins rejected its three bad inputs and passed B1 against itself"

# Clock insertion delays of C's timing views against B1's
INSERTION_VIEWS ?= build/views/c
INSERTION_REF ?= build/views/b1
TOLERANCE ?= 0.1
INSERTION_RETIME ?=
insertion-compare:
	$(PYTHON) scripts/compare_insertion.py $(INSERTION_VIEWS) $(INSERTION_REF) --tolerance $(TOLERANCE) \
	  $(if $(INSERTION_RETIME),--retime $(INSERTION_RETIME))

# Figures of C's views that the chip re-times with
# Run it by hand once C's views change, and commit the file.
INSERTION_RETIME_FILE ?= flow/insertion_c.tsv
insertion-retime:
	$(PYTHON) scripts/compare_insertion.py $(INSERTION_VIEWS) $(INSERTION_REF) --tolerance $(TOLERANCE) \
	  --write-retime $(INSERTION_RETIME_FILE) || true
	test -s $(INSERTION_RETIME_FILE)

# Insertion comparison on planted faults and on B1 against A
INSERTION_CASES := tests/cases/insertion_bad
insertion-compare-selftest:
	mkdir -p $(PINS_OUT)
	@echo "selftest: compare_insertion with the latest core_clk 0.15 ns late at the slow corner"
	$(PINS_EXPECT_FAIL) "FAIL, 1 of 8 insertion delays" $(PINS_OUT)/insertion_late.log \
	  $(PYTHON) scripts/compare_insertion.py $(INSERTION_CASES)/late $(INSERTION_CASES)/reference --tolerance $(TOLERANCE)
	@echo "selftest: compare_insertion on pclk without its max_clock_tree_path"
	$(PINS_EXPECT_FAIL) "pin pclk max_clock_tree_path: 0 timing groups" $(PINS_OUT)/insertion_no_arc.log \
	  $(PYTHON) scripts/compare_insertion.py $(INSERTION_CASES)/no_arc $(INSERTION_CASES)/reference --tolerance $(TOLERANCE)
	@echo "selftest: compare_insertion on a value that is not a number"
	$(PINS_EXPECT_FAIL) "is not a number" $(PINS_OUT)/insertion_bad_value.log \
	  $(PYTHON) scripts/compare_insertion.py $(INSERTION_CASES)/bad_value $(INSERTION_CASES)/reference --tolerance $(TOLERANCE)
	@echo "selftest: compare_insertion on a missing folder"
	$(PINS_EXPECT_FAIL) "FAIL, cannot read" $(PINS_OUT)/insertion_missing.log \
	  $(PYTHON) scripts/compare_insertion.py $(PINS_OUT)/missing $(INSERTION_CASES)/reference --tolerance $(TOLERANCE)
	@echo "selftest: compare_insertion on late views with a stated figure 0.05 ns off"
	$(PINS_EXPECT_FAIL) "1 differ from" $(PINS_OUT)/insertion_retime.log \
	  $(PYTHON) scripts/compare_insertion.py $(INSERTION_CASES)/late $(INSERTION_CASES)/reference \
	  --tolerance $(TOLERANCE) --retime $(INSERTION_CASES)/retime_wrong.tsv
	@echo "selftest: compare_insertion on B1 against A"
	$(PYTHON) scripts/compare_insertion.py build/views/b1 build/views/a --tolerance $(TOLERANCE)
	@echo "selftest: PASS, compare_insertion rejected its five bad inputs and passed B1 against A"
