# RELEASE 1.2 PATCH
# The release 1.1 RTL and bench stay as they are. The patch is applied to a
# copy of them, and must apply exactly, with no offset or fuzz.
ECO_PATCH := eco/frame_tlast.patch
ECO_DIR := $(BUILD)/eco
ECO_SRC := $(ECO_DIR)/src

eco-rtl:
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	@command -v patch > /dev/null || { echo "FAIL input: patch is not installed"; exit 1; }
	patch -d $(ECO_SRC) -p1 --fuzz=0 --forward --batch --dry-run < $(ECO_PATCH) > $(ECO_DIR)/patch.log 2>&1 \
	  || { cat $(ECO_DIR)/patch.log; echo "FAIL $(ECO_PATCH) does not apply"; exit 1; }
	@if grep -qi "offset\|fuzz" $(ECO_DIR)/patch.log; then cat $(ECO_DIR)/patch.log; \
	  echo "FAIL $(ECO_PATCH) applies only with an offset or fuzz"; exit 1; fi
	patch -d $(ECO_SRC) -p1 --fuzz=0 --forward --batch < $(ECO_PATCH)

# Every run of the release 1.1 bench and the new ones, on the patched RTL
eco-bench: eco-rtl
	$(PYTHON) eco/bench.py --rtl $(ECO_SRC)/rtl --tb $(ECO_SRC)/tb --out $(ECO_DIR)/bench

# The new runs on the release 1.1 RTL, each of which must fail on FRAME_ERR
eco-bench-frozen: eco-rtl
	$(PYTHON) eco/bench.py --rtl rtl --tb $(ECO_SRC)/tb --out $(ECO_DIR)/bench_frozen --runs new \
	  --expect-fail "read of register 2:|FRAME_ERR"

# The STATUS sweep on a patched copy whose clear of FRAME_ERR wins over its
# set, which the probe must catch
eco-meet-test: eco-rtl
	$(PYTHON) eco/bench.py --rtl $(ECO_SRC)/rtl --tb $(ECO_SRC)/tb --out $(ECO_DIR)/bench_clear_first --runs clear \
	  --clear-first --expect-fail "cleared by a write in the cycle that set it"

eco-test:
	$(PYTHON) -m pytest -q eco/test_eco.py

# Synthesis of the top from the patched and from the frozen RTL. The two
# netlists are compared register by register, and the next state of
# u_parser.frame_error must be the only one that changed.
ECO_LIBS = $(SYNTH_LIBS) $(foreach m,$(dwc_top_MACROS),$(LIB_DIR)/$(m).lib)
ECO_DIFF ?= tools/netlist_diff.sh

eco-cone: eco-rtl
	$(MAKE) --no-print-directory synth-dwc_top BUILD=$(ECO_DIR)/synth_patched RTL_DIR=$(ECO_SRC)/rtl
	$(MAKE) --no-print-directory synth-dwc_top BUILD=$(ECO_DIR)/synth_frozen RTL_DIR=rtl
	$(ECO_DIFF) $(ECO_DIR)/diff dwc_top $(ECO_DIR)/synth_frozen/dwc_top/1_synth.v \
	  $(ECO_DIR)/synth_patched/dwc_top/1_synth.v "$(dwc_top_CLOCKS)" "$(ECO_LIBS)" eco/dwc_slice_box.v
	$(PYTHON) eco/cone.py $(ECO_DIR)/synth_frozen/dwc_top/1_synth.v $(ECO_DIR)/synth_patched/dwc_top/1_synth.v \
	  --differences $(ECO_DIR)/diff/differences.txt --expect u_parser.frame_error

# The cone check on the patched netlist with its first OR2 made an AND2, which
# must fail for another changed register
eco-cone-test: eco-cone
	sed '0,/OR2x2_ASAP7_75t_L/s//AND2x2_ASAP7_75t_L/' $(ECO_DIR)/synth_patched/dwc_top/1_synth.v > $(ECO_DIR)/one_more.v
	$(ECO_DIFF) $(ECO_DIR)/diff_one_more dwc_top $(ECO_DIR)/synth_frozen/dwc_top/1_synth.v $(ECO_DIR)/one_more.v \
	  "$(dwc_top_CLOCKS)" "$(ECO_LIBS)" eco/dwc_slice_box.v
	$(PYTHON) eco/cone.py $(ECO_DIR)/synth_frozen/dwc_top/1_synth.v $(ECO_DIR)/one_more.v \
	  --differences $(ECO_DIR)/diff_one_more/differences.txt --expect u_parser.frame_error > $(ECO_DIR)/one_more.log \
	  && { echo "FAIL the cone check passed a netlist with one more change"; exit 1; } || true
	grep -q "^problem: registers and pins whose function changed" $(ECO_DIR)/one_more.log \
	  || { tail -3 $(ECO_DIR)/one_more.log; echo "FAIL the cone check failed for another reason"; exit 1; }
	grep "^problem: registers and pins whose function changed" $(ECO_DIR)/one_more.log | cut -c1-200
	@echo "cone check fails as expected on one more change"

.PHONY: eco-rtl eco-bench eco-bench-frozen eco-meet-test eco-test eco-cone eco-cone-test
