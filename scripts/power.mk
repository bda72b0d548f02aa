# Power split by clock tree role

POWER_NETLIST ?= build/flow/b1/final.v
POWER_TSV ?= build/signoff/full_b1/power/instances.tsv
POWER_OUT ?= build/power/b1.txt
POWER_TITLE ?= Power split of $(POWER_NETLIST) with $(POWER_TSV)

POWER_LIBS := $(PDK_ROOT)/ihp-sg13g2/libs.ref
POWER_LIBERTY := $(POWER_LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
POWER_SRAM_LIBERTY := $(foreach sram,RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist,\
	$(POWER_LIBS)/sg13g2_sram/lib/$(sram)_typ_1p20V_25C.lib)
power_split = python3 scripts/power_split.py $(1) $(2) --liberty $(POWER_LIBERTY) --macro-liberty $(POWER_SRAM_LIBERTY)
POWER_EXPECT_FAIL := scripts/expect_fail.sh

.PHONY: power-split power-split-selftest

# Split of one stepping, B1 unless told otherwise
power-split:
	$(call power_split,$(POWER_NETLIST),$(POWER_TSV)) --title "$(POWER_TITLE)" \
	  --workdir build/power/work/$(notdir $(basename $(POWER_OUT))) \
	  --out $(POWER_OUT) --tsv $(basename $(POWER_OUT)).tsv

# Known split of a small tree, then every bad input, each of which must fail
POWER_GOOD := tests/cases/power_split_good
POWER_BAD := tests/cases/power_split_bad
POWER_SELFTEST := build/power/selftest
power_bad_case = $(POWER_EXPECT_FAIL) "$(1)" $(POWER_SELFTEST)/$(2).log \
	$(call power_split,$(3),$(4)) --workdir $(POWER_SELFTEST)/work --out $(POWER_SELFTEST)/$(2).txt
power-split-selftest:
	@echo "selftest: power_split on a small clock tree with a known split"
	$(call power_split,$(POWER_GOOD)/netlist.v,$(POWER_GOOD)/instances.tsv) --workdir $(POWER_SELFTEST)/work \
	  --out $(POWER_SELFTEST)/good.txt --tsv $(POWER_SELFTEST)/good.tsv
	diff -u $(POWER_GOOD)/expected.tsv $(POWER_SELFTEST)/good.tsv
	@echo "selftest: power_split without its power file"
	$(call power_bad_case,missing.tsv is missing,missing_file,$(POWER_GOOD)/netlist.v,$(POWER_BAD)/missing.tsv)
	@echo "selftest: power_split on a power file with its columns swapped"
	$(call power_bad_case,line 1: header,header,$(POWER_GOOD)/netlist.v,$(POWER_BAD)/swapped_header.tsv)
	@echo "selftest: power_split on a row with five columns"
	$(call power_bad_case,line 9: 5 columns,short_row,$(POWER_GOOD)/netlist.v,$(POWER_BAD)/short_row.tsv)
	@echo "selftest: power_split on a row with n/a for a power"
	$(call power_bad_case,line 12: power is not a finite number,text_power,$(POWER_GOOD)/netlist.v,$(POWER_BAD)/text_power.tsv)
	@echo "selftest: power_split on a row with nan for a power"
	$(call power_bad_case,line 4: power is not a finite number,nan_power,$(POWER_GOOD)/netlist.v,$(POWER_BAD)/nan_power.tsv)
	@echo "selftest: power_split on an instance listed twice"
	$(call power_bad_case,instance r2 is listed twice,duplicate,$(POWER_GOOD)/netlist.v,$(POWER_BAD)/duplicate.tsv)
	@echo "selftest: power_split on a power file without rows"
	$(call power_bad_case,holds no instance rows,header_only,$(POWER_GOOD)/netlist.v,$(POWER_BAD)/header_only.tsv)
	@echo "selftest: power_split on a cell master that differs from the netlist"
	$(call power_bad_case,fanout1 is sg13g2_buf_2 in the power file,wrong_cell,$(POWER_GOOD)/netlist.v,$(POWER_BAD)/wrong_cell.tsv)
	@echo "selftest: power_split on a logic instance that the netlist lacks"
	$(call power_bad_case,power rows without a netlist instance: 1 (first _99_),extra_instance,$(POWER_GOOD)/netlist.v,$(POWER_BAD)/extra_instance.tsv)
	@echo "selftest: power_split on a netlist instance without a power row"
	$(call power_bad_case,netlist instances without a power row: 1 (first _10_),missing_instance,$(POWER_GOOD)/netlist.v,$(POWER_BAD)/missing_instance.tsv)
	@echo "selftest: power_split on a netlist whose clk port drives nothing"
	$(call power_bad_case,no register clock pin can be traced from clk,no_clock,$(POWER_BAD)/no_clock.v,$(POWER_GOOD)/instances.tsv)
	@echo "selftest: power_split on a netlist without a pclk port"
	$(call power_bad_case,traced from pclk because the netlist has no such input port,no_pclk,$(POWER_BAD)/no_pclk.v,$(POWER_GOOD)/instances.tsv)
	@echo "selftest: power_split on an SRAM clocked from a data input"
	$(call power_bad_case,the clock pin of SRAM u_mem cannot be traced,sram_unclocked,$(POWER_BAD)/sram_unclocked.v,$(POWER_GOOD)/instances.tsv)
	@echo "selftest: power_split on a total column 0.05 mW above its parts"
	$(call power_bad_case,the groups add to 3.549 mW and the power file to 3.499 mW,bad_total,$(POWER_GOOD)/netlist.v,$(POWER_BAD)/bad_total.tsv)
	@echo "selftest: power_split on a netlist with a cell the Liberty lacks"
	$(call power_bad_case,unknown_cell.v has a cell of a master that no Liberty file defines,unknown_cell,$(POWER_BAD)/unknown_cell.v,$(POWER_GOOD)/instances.tsv)
	@echo "selftest: power_split on a netlist with a local module"
	$(call power_bad_case,no Liberty file defines: _10_ (local_nand),local_module,$(POWER_BAD)/local_module.v,$(POWER_GOOD)/instances.tsv)
	@echo "selftest: PASS, power_split gave the known split and rejected its 16 bad inputs"

# Flow estimate of one database on the workload's activity
# The activity is that of an earlier stepping's sign-off run, taken at the
# ports and register outputs only.
POWER_DB ?= build/flow/c/4_cts.odb
POWER_SPEF ?=
POWER_ACTIVITY ?= build/signoff/full_b1/activity/activity.tcl
.PHONY: power-estimate
power-estimate:
	DB=$(POWER_DB) SPEF=$(POWER_SPEF) ACTIVITY=$(POWER_ACTIVITY) \
	  timeout 1800 env PROJECT_ROOT=$(CURDIR) openroad -no_init -threads 4 -exit scripts/power_estimate.tcl
