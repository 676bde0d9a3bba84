# POWER BREAKDOWN
# Reports on the sign-off's power run of a build folder, written to
# $(POWER_RUN)/power.
POWER_RUN ?= $(BUILD)
POWER_OUT ?= $(POWER_RUN)/power
POWER_LEVELS := dwc_slice dwc_top
LEAKAGE_CMD ?= openroad -no_splash -exit -threads $(FLOW_THREADS)

power_table = $(POWER_RUN)/signoff/$(1)/power/instances.tsv $(POWER_RUN)/$(1)/9_final.v

.PHONY: power-units power-clocks power-leakage slice-toggles power-test

power-units:
	@mkdir -p $(POWER_OUT)
	$(PYTHON) scripts/power_units.py --slice $(call power_table,dwc_slice) --top $(call power_table,dwc_top) \
	  --out $(POWER_OUT)/units.txt

power-clocks:
	@mkdir -p $(POWER_OUT)
	$(foreach level,$(POWER_LEVELS),$(PYTHON) scripts/power_clocks.py $(call power_table,$(level)) \
	  $(POWER_RUN)/signoff/$(level)/activity/activity.tcl --out $(POWER_OUT)/clocks_$(level).txt &&) true

# The top reads the slice's own slow-corner view. That view carries no
# leakage, so the engine's figure adds the slice's own table four times.
power-leakage:
	@mkdir -p $(POWER_OUT)/logs
	LEAKAGE_NETLIST=$(POWER_RUN)/dwc_slice/9_final.v LEAKAGE_TOP=dwc_slice \
	LEAKAGE_MACRO_LIBS="$(foreach macro,$(dwc_slice_MACROS),$(LIB_DIR)/$(macro).lib)" \
	LEAKAGE_MACRO_LEFS="$(foreach macro,$(dwc_slice_MACROS),$(LEF_DIR)/$(macro).lef)" \
	LEAKAGE_OUT=$(POWER_OUT)/dwc_slice_leakage_ss.tsv \
	  $(LEAKAGE_CMD) flow/stages/leakage.tcl > $(POWER_OUT)/logs/leakage_dwc_slice.log 2>&1 \
	  || (tail -5 $(POWER_OUT)/logs/leakage_dwc_slice.log; false)
	LEAKAGE_NETLIST=$(POWER_RUN)/dwc_top/9_final.v LEAKAGE_TOP=dwc_top \
	LEAKAGE_MACRO_LIBS="$(foreach macro,$(dwc_top_MACROS),$(LIB_DIR)/$(macro).lib) $(POWER_RUN)/dwc_slice/dwc_slice_ss.lib" \
	LEAKAGE_MACRO_LEFS="$(foreach macro,$(dwc_top_MACROS),$(LEF_DIR)/$(macro).lef) $(POWER_RUN)/dwc_slice/dwc_slice.lef" \
	LEAKAGE_OUT=$(POWER_OUT)/dwc_top_leakage_ss.tsv \
	  $(LEAKAGE_CMD) flow/stages/leakage.tcl > $(POWER_OUT)/logs/leakage_dwc_top.log 2>&1 \
	  || (tail -5 $(POWER_OUT)/logs/leakage_dwc_top.log; false)
	$(PYTHON) scripts/power_units.py --slice $(call power_table,dwc_slice) --top $(call power_table,dwc_top) \
	  --slice-leakage $(POWER_OUT)/dwc_slice_leakage_ss.tsv --top-leakage $(POWER_OUT)/dwc_top_leakage_ss.tsv \
	  --out $(POWER_OUT)/leakage.txt

slice-toggles:
	@mkdir -p $(POWER_OUT)
	$(PYTHON) scripts/slice_toggles.py --work $(POWER_OUT)/slice_toggles --jobs $(FLOW_THREADS) \
	  --out $(POWER_OUT)/slice_toggles.txt

power-test:
	$(PYTHON) -m pytest -q tests/test_power.py
