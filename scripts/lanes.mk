# FEWER LANES
# The engine at 6 and 7 lanes, from a copy of the RTL with LANES set in the
# package: every bench run, the workload rate against 95% of full rate and a
# trial synthesis of the slice (make lanes, not part of CI). CI runs the
# bench and the rate at both (lanes-bench) and the planted fault of the
# narrow lanes' look-ahead at 6 lanes, which the bench must show at the
# engine's ports (lanes-fault).
LANES_LIST ?= 6 7
LANES_THREADS ?= 3
LANES_FAULT ?= tests/faults/narrow_ahead_load.patch

lanes:
	$(PYTHON) scripts/lanes.py --build $(BUILD)/lanes --threads $(LANES_THREADS) $(LANES_LIST)

lanes-bench:
	$(PYTHON) scripts/lanes.py --build $(BUILD)/lanes-bench --threads $(LANES_THREADS) --bench-only $(LANES_LIST)

lanes-fault:
	$(PYTHON) scripts/lanes.py --build $(BUILD)/lanes-fault --threads $(LANES_THREADS) --fault $(LANES_FAULT) 6

lanes-%:
	$(PYTHON) scripts/lanes.py --build $(BUILD)/lanes --threads $(LANES_THREADS) $*

lanes-test:
	$(PYTHON) scripts/lanes_test.py

.PHONY: lanes lanes-bench lanes-fault lanes-test
