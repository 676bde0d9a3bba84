# METAL-ONLY ECO OF THE ROUTED TOP
# A routed top takes a changed RTL on its spare cells. ECO_RTL_DIR names a
# copy of rtl/ with the change applied. The routed files are read as they
# stand and are no prerequisites here, so that no layout stage of the release
# flow can run again from these targets.
ECO_DIR ?= $(BUILD)/eco
ECO_RTL_DIR ?=
ECO_START ?= $(BUILD)/dwc_top
ECO_TOP := $(BUILD)/dwc_top_eco
ECO_SYNTH := $(ECO_DIR)/synth_patched
ECO_NETLIST := $(ECO_SYNTH)/dwc_top/1_synth.v
ECO_START_FILES := 9_final.odb 9_final.def 9_final.v 9_final.spef
ECO_MODEL_LIBS = $(SYNTH_LIBS) $(foreach m,$(dwc_top_MACROS),$(LIB_DIR)/$(m).lib) $(BUILD)/dwc_slice/dwc_slice_ss.lib

metal-eco-synth:
	@test -n "$(ECO_RTL_DIR)" && test -d "$(ECO_RTL_DIR)" || { echo "FAIL input: name the changed RTL folder, ECO_RTL_DIR"; exit 1; }
	$(MAKE) --no-print-directory synth-dwc_top BUILD=$(ECO_SYNTH) RTL_DIR=$(ECO_RTL_DIR)

# PLAN
# Registers whose next state changed, and spare gates for their new logic
metal-eco-plan: metal-eco-synth
	@for file in $(ECO_START_FILES); do \
	  test -f $(ECO_START)/$$file || { echo "FAIL input: $(ECO_START)/$$file is missing"; exit 1; }; done
	@mkdir -p $(ECO_TOP)/reports $(ECO_TOP)/logs
	$(PYTHON) scripts/eco_plan.py $(ECO_START)/9_final.v $(ECO_NETLIST) --def $(ECO_START)/9_final.def \
	  $(addprefix --lib ,$(ECO_MODEL_LIBS)) --constant scan_en=0 --inserted 'scan_out*' \
	  --tcl $(ECO_TOP)/plan.tcl --report $(ECO_TOP)/reports/plan.txt

# LAYOUT
# Pins move to spare gates, the nets that changed are routed, and the result
# is compared with the start: same cells in the same places, and no net
# rerouted but the planned ones.
metal-eco: metal-eco-plan
	@start=$$(date +%s); \
	BLOCK=dwc_top BUILD_DIR=$(ECO_TOP) ECO_START=$(ECO_START) $(PNR_CMD) flow/dwc_top_eco/eco.tcl \
	  > $(ECO_TOP)/logs/eco.log 2>&1 || { grep -B2 -A8 -i "error" $(ECO_TOP)/logs/eco.log | tail -30; exit 1; }; \
	echo "ECO layout stage $$(( $$(date +%s) - start )) s" | tee $(ECO_TOP)/reports/runtime.txt
	@grep -h "^TIMING\|^ECO\|^ROUTE\|^UTILIZATION" $(ECO_TOP)/logs/eco.log
	$(PYTHON) scripts/eco_check.py $(ECO_START)/9_final.def $(ECO_TOP)/eco.def --planned $(ECO_TOP)/reports/eco.nets.txt \
	  --renames $(ECO_TOP)/reports/eco.renames.txt --lef $(LEF_DIR)/asap7_tech_1x_201209.lef --report $(ECO_TOP)/reports/check.txt
	@touch $(ECO_TOP)/reports/no_nets.txt
	$(PYTHON) scripts/eco_check.py $(ECO_START)/9_final.def $(ECO_TOP)/start.def --planned $(ECO_TOP)/reports/no_nets.txt \
	  --renames $(ECO_TOP)/reports/eco.renames.txt --lef $(LEF_DIR)/asap7_tech_1x_201209.lef --report $(ECO_TOP)/reports/start_check.txt
	$(KLAYOUT) -zz -rd source=$(ECO_TOP)/eco.def -rd top=dwc_top -rd out=$(ECO_TOP)/dwc_top.gds \
	  -rd lefs="$(SYNTH_LEFS) $(foreach m,$(dwc_top_MACROS),$(LEF_DIR)/$(m).lef) $(filter %.lef,$(dwc_top_LAYOUT_VIEWS))" \
	  -rd layouts="$(CELL_GDS) $(dwc_top_GDS)" -rd empty="$(subst $(space),|,$(strip $(dwc_top_MACROS) $(dwc_top_EMPTY)))" \
	  -r flow/stages/gds.py > $(ECO_TOP)/logs/gds.log 2>&1 || (tail -20 $(ECO_TOP)/logs/gds.log; false)
	sed -e 's#"rtl/#"$(ECO_RTL_DIR)/#' designs/dwc_top.json > $(ECO_TOP)/design.json

# SIGN-OFF
# The change needs a sign-off configuration of its own, with the top's locked
# limits, a [frozen] table on the start database and its own goals, which
# names $(ECO_TOP)/design.json as its design. Its run goes to
# $(BUILD)/signoff/dwc_top_eco, which the checks below take as the top's.

# CHECKS OF THE CHANGED TOP
# The project's checks and the hand-off views of the changed top run on a
# folder of links, in which the ECO's database stands as the top's final
# stage, its placement and the slice are those of the start, and its sign-off run
# is the top's. Make is told not to remake any linked file, so that no layout
# stage runs there.
ECO_BUILD := $(BUILD)/eco_release
ECO_CHECKS := scan-check-dwc_top clock-report flat-timing check-shares-dwc_top check-floorplan-dwc_top \
  reset-check-eco views-dwc_top views-check-dwc_top
ECO_LINKED := dwc_top/9_final.odb dwc_top/5_place.odb dwc_slice/9_final.odb dwc_slice/5_place.odb \
  dwc_slice/dwc_slice.lef dwc_slice/dwc_slice_ss.lib dwc_slice/dwc_slice_tt.lib dwc_slice/dwc_slice_ff.lib \
  dwc_slice/dwc_slice.gds

metal-eco-build:
	@test -f $(ECO_TOP)/eco.odb || { echo "FAIL input: $(ECO_TOP)/eco.odb is missing, run make metal-eco"; exit 1; }
	rm -rf $(ECO_BUILD)
	mkdir -p $(ECO_BUILD)/dwc_top/logs $(ECO_BUILD)/dwc_top/reports $(ECO_BUILD)/signoff
	ln -s ../dwc_slice $(ECO_BUILD)/dwc_slice
	for ext in odb def v spef; do ln -s ../../dwc_top_eco/eco.$$ext $(ECO_BUILD)/dwc_top/9_final.$$ext; done
	for ext in odb def v; do ln -s ../../dwc_top/5_place.$$ext $(ECO_BUILD)/dwc_top/5_place.$$ext; done
	ln -s ../../signoff/dwc_slice $(ECO_BUILD)/signoff/dwc_slice
	ln -s ../../signoff/dwc_top_eco $(ECO_BUILD)/signoff/dwc_top

metal-eco-checks: metal-eco-build
	@failed=0; \
	for check in $(ECO_CHECKS); do \
	  echo "=== eco $$check"; \
	  $(MAKE) --no-print-directory $$check BUILD=$(ECO_BUILD) SCAN_STAGE=9_final ECO_DESIGN=$(ECO_TOP)/design.json \
	    $(addprefix -o $(ECO_BUILD)/,$(ECO_LINKED)) || failed=$$((failed + 1)); \
	done; \
	echo "$$failed failed"; \
	test $$failed -eq 0

# The four-state reset check of the patched RTL
reset-check-eco:
	@test -n "$(ECO_DESIGN)" || { echo "FAIL input: name the patched design file, ECO_DESIGN"; exit 1; }
	$(RESET_CHECK) $(BUILD)/checks/reset $(ECO_DESIGN)

metal-eco-test:
	$(PYTHON) -m pytest -q tests/test_eco_layout.py

.PHONY: metal-eco-synth metal-eco-plan metal-eco metal-eco-test \
  metal-eco-build metal-eco-checks reset-check-eco
