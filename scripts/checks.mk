# CELL SHARES AND FINAL FLOORPLAN
check-shares-dwc_slice: $(BUILD)/dwc_slice/9_final.odb
	$(PYTHON) scripts/cell_shares.py dwc_slice $(BUILD)/dwc_slice/9_final.def

check-shares-dwc_top: $(BUILD)/dwc_top/9_final.odb $(BUILD)/dwc_slice/9_final.odb
	$(PYTHON) scripts/cell_shares.py dwc_top $(BUILD)/dwc_top/9_final.def --lef $(BUILD)/dwc_slice/dwc_slice.lef \
	  --slice-def $(BUILD)/dwc_slice/9_final.def

# SPARE CELLS
# The final stage at sign-off, and the legalized placement in CI, where the
# spares are first seen after global placement.
SPARES_STAGE ?= 9_final
spares_lefs = --lef $(SYNTH_LEFS) $(foreach macro,$($(1)_MACROS),$(LEF_DIR)/$(macro).lef) $(2)

spares-check-dwc_slice: $(BUILD)/dwc_slice/$(SPARES_STAGE).odb
	$(PYTHON) scripts/spares_check.py dwc_slice $(BUILD)/dwc_slice/$(SPARES_STAGE).def $(call spares_lefs,dwc_slice)

spares-check-dwc_top: $(BUILD)/dwc_top/$(SPARES_STAGE).odb $(BUILD)/dwc_slice/dwc_slice.lef
	$(PYTHON) scripts/spares_check.py dwc_top $(BUILD)/dwc_top/$(SPARES_STAGE).def \
	  $(call spares_lefs,dwc_top,$(BUILD)/dwc_slice/dwc_slice.lef)

spares-check-placed-dwc_slice: $(BUILD)/dwc_slice/5_place.odb
	$(PYTHON) scripts/spares_check.py dwc_slice $(BUILD)/dwc_slice/5_place.def $(call spares_lefs,dwc_slice)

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

# Flat timing in each grade, with that grade's constraints
flat-timing: $(foreach grade,$(GRADES),flat-timing-$(grade))

flat-timing-%:
	DWC_GRADE=$* $(PYTHON) scripts/flat_timing.py --build $(BUILD) --work $(BUILD)/checks/flat_timing_$* $(FLAT_SOURCES)

# Near-critical setup paths of the flat design by class, in the grade of
# DWC_GRADE, for the closure records. CLASS_SLACK sets the window in ps.
CLASS_SLACK ?= 50
path-classes:
	$(PYTHON) scripts/path_classes.py --build $(BUILD) --work $(BUILD)/checks/path_classes_$(DWC_GRADE) \
	  --slack $(CLASS_SLACK) $(FLAT_SOURCES)

# HAND-OFF DOCUMENTS
# The slice budget table and the excerpts of the flat reports, written from
# what clock-report and flat-timing left in BUILD and the sign-off reports.
# RUN names the run, as in runs/runs.csv.
handoff-docs:
	@test -n "$(RUN)" || { echo "FAIL input: name the run, such as RUN=release-2"; exit 1; }
	$(PYTHON) scripts/handoff_excerpts.py $(RUN) --build $(BUILD) --out runs/excerpts
	$(PYTHON) scripts/slice_budgets.py $(RUN) --build $(BUILD) --out doc/slice_budgets.inc

# TESTS
checks-test:
	$(PYTHON) -m pytest -q tests/test_checks.py tests/test_grades.py

.PHONY: check-shares-dwc_slice check-shares-dwc_top spares-check-dwc_slice spares-check-dwc_top spares-check-placed-dwc_slice \
  clock-report flat-timing path-classes handoff-docs checks-test
