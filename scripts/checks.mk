# CELL SHARES AND FINAL FLOORPLAN
check-shares-dwc_slice: $(BUILD)/dwc_slice/9_final.odb
	$(PYTHON) scripts/cell_shares.py dwc_slice $(BUILD)/dwc_slice/9_final.def

check-shares-dwc_top: $(BUILD)/dwc_top/9_final.odb $(BUILD)/dwc_slice/9_final.odb
	$(PYTHON) scripts/cell_shares.py dwc_top $(BUILD)/dwc_top/9_final.def --lef $(BUILD)/dwc_slice/dwc_slice.lef \
	  --slice-def $(BUILD)/dwc_slice/9_final.def

# FLAT CLOCKS AND TIMING
# Both read each level's netlist and SPEF from a whole sign-off run where one
# exists, and else from the flow's final stage. They start no layout run and
# fail on whatever is missing. FLAT_STAGES (such as dwc_top=6_cts) reads an
# earlier stage with estimated parasitics while the layout is in progress.
SLICE_SIGNOFF ?= $(BUILD)/signoff/dwc_slice
TOP_SIGNOFF ?= $(BUILD)/signoff/dwc_top
FLAT_STAGES ?=
FLAT_SOURCES = $(if $(wildcard $(SLICE_SIGNOFF)/layout/final.v),--signoff-out dwc_slice=$(SLICE_SIGNOFF)) \
  $(if $(wildcard $(TOP_SIGNOFF)/layout/final.v),--signoff-out dwc_top=$(TOP_SIGNOFF)) \
  $(addprefix --stage ,$(FLAT_STAGES))

clock-report:
	$(PYTHON) scripts/clock_report.py --build $(BUILD) --work $(BUILD)/checks/clock_report $(FLAT_SOURCES)

flat-timing:
	$(PYTHON) scripts/flat_timing.py --build $(BUILD) --work $(BUILD)/checks/flat_timing $(FLAT_SOURCES)

# TESTS
checks-test:
	$(PYTHON) -m pytest -q tests/test_checks.py

.PHONY: check-shares-dwc_slice check-shares-dwc_top clock-report flat-timing checks-test
