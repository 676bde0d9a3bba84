# RELEASE 1.2 CHANGE, NOW IN THE TREE
# From release 1.3 the missing act_tlast rule is part of rtl/ and tb/. The
# release 1.1 RTL is taken from git at the release 1.2 commit, which still
# held it, so that the new runs can be seen to fail on it.
RELEASE_1_1 := 1d6a134
ECO_DIR := $(BUILD)/eco
RELEASE_1_1_SRC := $(ECO_DIR)/release_1_1

release-1.1-rtl:
	rm -rf $(RELEASE_1_1_SRC) && mkdir -p $(RELEASE_1_1_SRC)
	git archive $(RELEASE_1_1) rtl | tar -x -C $(RELEASE_1_1_SRC)

# The tlast runs of the tree's bench on the release 1.1 RTL, each of which
# must fail on FRAME_ERR
eco-bench-frozen: release-1.1-rtl
	$(PYTHON) eco/bench.py --rtl $(RELEASE_1_1_SRC)/rtl --tb tb --out $(ECO_DIR)/bench_frozen --runs new \
	  --expect-fail "read of register 2:|FRAME_ERR"

# The STATUS sweep with the register bank probe, which must see a set and a
# clear of FRAME_ERR meet in one cycle at least twice
eco-meet:
	$(PYTHON) eco/bench.py --rtl rtl --tb tb --out $(ECO_DIR)/bench_meet --runs clear

# The same sweep on a copy whose clear of FRAME_ERR wins over its set, which
# the probe must catch
eco-meet-test:
	$(PYTHON) eco/bench.py --rtl rtl --tb tb --out $(ECO_DIR)/bench_clear_first --runs clear \
	  --clear-first --expect-fail "cleared by a write in the cycle that set it"

eco-test:
	$(PYTHON) -m pytest -q eco/test_eco.py

# Synthesis of the top from the release 1.1 RTL and from the tree. The two
# netlists are compared register by register, and the next state of
# u_parser.frame_error must be the only one that changed.
ECO_LIBS = $(SYNTH_LIBS) $(foreach m,$(dwc_top_MACROS),$(LIB_DIR)/$(m).lib)
ECO_DIFF ?= tools/netlist_diff.sh

eco-cone: release-1.1-rtl
	$(MAKE) --no-print-directory synth-dwc_top BUILD=$(ECO_DIR)/synth_tree RTL_DIR=rtl
	$(MAKE) --no-print-directory synth-dwc_top BUILD=$(ECO_DIR)/synth_frozen RTL_DIR=$(RELEASE_1_1_SRC)/rtl
	$(ECO_DIFF) $(ECO_DIR)/diff dwc_top $(ECO_DIR)/synth_frozen/dwc_top/1_synth.v \
	  $(ECO_DIR)/synth_tree/dwc_top/1_synth.v "$(dwc_top_CLOCKS)" "$(ECO_LIBS)" eco/dwc_slice_box.v
	$(PYTHON) eco/cone.py $(ECO_DIR)/synth_frozen/dwc_top/1_synth.v $(ECO_DIR)/synth_tree/dwc_top/1_synth.v \
	  --differences $(ECO_DIR)/diff/differences.txt --expect u_parser.frame_error

# The cone check on the tree's netlist with its first OR2 made an AND2, which
# must fail for another changed register
eco-cone-test: eco-cone
	sed '0,/OR2x2_ASAP7_75t_L/s//AND2x2_ASAP7_75t_L/' $(ECO_DIR)/synth_tree/dwc_top/1_synth.v > $(ECO_DIR)/one_more.v
	$(ECO_DIFF) $(ECO_DIR)/diff_one_more dwc_top $(ECO_DIR)/synth_frozen/dwc_top/1_synth.v $(ECO_DIR)/one_more.v \
	  "$(dwc_top_CLOCKS)" "$(ECO_LIBS)" eco/dwc_slice_box.v
	$(PYTHON) eco/cone.py $(ECO_DIR)/synth_frozen/dwc_top/1_synth.v $(ECO_DIR)/one_more.v \
	  --differences $(ECO_DIR)/diff_one_more/differences.txt --expect u_parser.frame_error > $(ECO_DIR)/one_more.log \
	  && { echo "FAIL the cone check passed a netlist with one more change"; exit 1; } || true
	grep -q "^problem: registers and pins whose function changed" $(ECO_DIR)/one_more.log \
	  || { tail -3 $(ECO_DIR)/one_more.log; echo "FAIL the cone check failed for another reason"; exit 1; }
	grep "^problem: registers and pins whose function changed" $(ECO_DIR)/one_more.log | cut -c1-200
	@echo "cone check fails as expected on one more change"

.PHONY: release-1.1-rtl eco-bench-frozen eco-meet eco-meet-test eco-test eco-cone eco-cone-test
