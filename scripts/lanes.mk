# FEWER LANES
# The slice at 6 and 7 lanes, from a copy of the RTL with LANES set in the
# package: every bench run, the workload rate against 95% of full rate and a
# trial synthesis. Not part of CI.
LANES_LIST ?= 6 7
LANES_THREADS ?= 3

lanes:
	$(PYTHON) scripts/lanes.py --build $(BUILD)/lanes --threads $(LANES_THREADS) $(LANES_LIST)

lanes-%:
	$(PYTHON) scripts/lanes.py --build $(BUILD)/lanes --threads $(LANES_THREADS) $*

lanes-test:
	$(PYTHON) scripts/lanes_test.py

.PHONY: lanes lanes-test
