# SCAN SHIFT SIMULATION
# The top is simulated with the slice's placed netlist in each slice instance,
# so that the slice chains are also shifted end to end through the top.
SCAN_SIM ?= tools/scan_sim.sh
# The layout flow resizes each SRAM's own clock gate to ICGx8DC, whose model
# stands beside the kit ICGx2's of the bench.
SCAN_MODELS := tb/models/ICGx2_ASAP7_75t_L.sv scripts/models/ICGx8DC_ASAP7_75t_L.sv $(sort $(wildcard rtl/models/*.sv))
SCAN_SHIFT = $(PYTHON) scripts/scan_shift.py --simulator $(SCAN_SIM) --platform $(PLATFORM_DIR) \
  --cells $(BUILD)/scan/cells $(addprefix --model ,$(SCAN_MODELS))

# CI shifts the placed netlists; the sign-off shifts the final ones
# (SCAN_STAGE=9_final), with the repair and hold buffers in the chains.
SCAN_STAGE ?= 5_place

scan-check-dwc_slice: $(BUILD)/dwc_slice/$(SCAN_STAGE).odb
	$(SCAN_SHIFT) $(BUILD)/dwc_slice/$(SCAN_STAGE).v --top dwc_slice --work $(BUILD)/scan/dwc_slice_$(SCAN_STAGE)

scan-check-dwc_top: $(BUILD)/dwc_top/$(SCAN_STAGE).odb $(BUILD)/dwc_slice/$(SCAN_STAGE).odb
	$(SCAN_SHIFT) $(BUILD)/dwc_top/$(SCAN_STAGE).v --top dwc_top --work $(BUILD)/scan/dwc_top_$(SCAN_STAGE) \
	  --box dwc_slice=$(BUILD)/dwc_slice/$(SCAN_STAGE).v

scan-check-test:
	$(PYTHON) -m pytest -q tests/test_scan_shift.py

scan-check: scan-check-dwc_slice scan-check-dwc_top
.PHONY: scan-check scan-check-dwc_slice scan-check-dwc_top scan-check-test
