include tools/tools.mk
-include model/murphi/model.mk
.DEFAULT_GOAL := all

PYTHON ?= python3
BUILD ?= build
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export FLOW_HOME PLATFORM_DIR

.PHONY: all synth floorplan place ci check clean model-test FORCE
all: place

# GRADES
# One layout per level serves two speed grades: 1125mhz (888 ps) and 1250mhz
# (800 ps), named for the constraints by DWC_GRADE. The layout flow works to
# FLOW_GRADE's constraints, the faster grade's; each grade's views and checks
# name their own. A grade's views and sign-off configuration are named by the
# level alone at 1.125 GHz and by level and grade at 1.25 GHz.
GRADES := 1125mhz 1250mhz
FLOW_GRADE ?= 1250mhz
export DWC_GRADE := $(FLOW_GRADE)
grade_name = $(if $(filter 1125mhz,$(2)),$(1),$(1)_$(2))

# SOURCES
RTL_DIR ?= rtl
RTL_PACKAGES := $(sort $(wildcard $(RTL_DIR)/*_pkg.sv))
RTL_FILES := $(RTL_PACKAGES) $(filter-out $(RTL_PACKAGES),$(sort $(wildcard $(RTL_DIR)/*.sv)))
FLOW_LIB := $(sort $(wildcard flow/lib/*.tcl))

# KIT VIEWS FOR SYNTHESIS
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef
SYNTH_LIBS := $(foreach vt,LVT SLVT,$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(foreach group,SIMPLE AO OA,$(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_211120.lib.gz))
SYNTH_LEFS := $(LEF_DIR)/asap7_tech_1x_201209.lef $(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef \
  $(LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* SDF* DFFL* DHL* DLL*
export SYNTH_LIBS SYNTH_DONT_USE

# BLOCKS
dwc_slice_MACROS := fakeram_256x64
dwc_slice_BLACKBOXES :=
dwc_slice_LAYOUT_VIEWS :=
dwc_top_MACROS := fakeram_256x128 fakeram7_64x256
dwc_top_BLACKBOXES := dwc_slice
dwc_top_LAYOUT_VIEWS := $(BUILD)/dwc_slice/dwc_slice.lef \
  $(foreach corner,ss tt ff,$(BUILD)/dwc_slice/$(call grade_name,dwc_slice,$(FLOW_GRADE))_$(corner).lib)
dwc_slice_GDS :=
dwc_slice_VIEWS := $(BUILD)/dwc_slice/dwc_slice.lef $(BUILD)/dwc_slice/dwc_slice.spef \
  $(foreach name,$(foreach grade,$(GRADES),$(call grade_name,dwc_slice,$(grade))), \
    $(foreach corner,ss tt ff,$(BUILD)/dwc_slice/$(name)_$(corner).lib) \
    $(foreach mode,func shift,$(BUILD)/dwc_slice/$(name).$(mode).sdc))
dwc_top_GDS := $(BUILD)/dwc_slice/dwc_slice.gds
# The slice's line-buffer SRAMs have no layout either.
dwc_top_EMPTY := $(dwc_slice_MACROS)
dwc_top_VIEWS := $(BUILD)/dwc_top/dwc_top.lef $(BUILD)/dwc_top/dwc_top.spef \
  $(foreach name,$(foreach grade,$(GRADES),$(call grade_name,dwc_top,$(grade))), \
    $(foreach corner,ss tt ff,$(BUILD)/dwc_top/$(name)_$(corner).lib) \
    $(foreach corner,ss ff,$(BUILD)/dwc_top/$(name)_shift_$(corner).lib) \
    $(foreach mode,func shift,$(BUILD)/dwc_top/$(name).$(mode).sdc))

# STAGES
# Each stage reruns when the hash of its inputs changes, not their dates: the
# stamp file is rewritten only when the hash differs.
stamp = @mkdir -p $(@D) && $(PYTHON) scripts/stamp.py $@

define block_rules
$(BUILD)/$(1)/1_synth.stamp: FORCE
	$$(stamp) $(RTL_FILES) constraints/$(1).func.sdc $(SYNTH_SCRIPT) tools/tools.mk \
	  GRADE=$(FLOW_GRADE) EFFORT=$(SYNTH_EFFORT) LEAK=$(SYNTH_LEAK_PRICE) "DONT_USE=$(SYNTH_DONT_USE)" "BOXES=$($(1)_BLACKBOXES)"

$(BUILD)/$(1)/1_synth.v: $(BUILD)/$(1)/1_synth.stamp
	@mkdir -p $(BUILD)/$(1)/synth $(BUILD)/$(1)/logs
	SYNTH_MACRO_LIBS="$(foreach m,$($(1)_MACROS),$(LIB_DIR)/$(m).lib)" \
	SYNTH_LEFS="$(SYNTH_LEFS) $(foreach m,$($(1)_MACROS),$(LEF_DIR)/$(m).lef)" \
	  $(SYNTH_CMD) $(1) $(BUILD)/$(1)/synth constraints/$(1).func.sdc "$($(1)_BLACKBOXES)" $(RTL_FILES) \
	  > $(BUILD)/$(1)/logs/1_synth.log 2>&1 || (tail -20 $(BUILD)/$(1)/logs/1_synth.log; false)
	cp $(BUILD)/$(1)/synth/synth.v $$@

$(BUILD)/$(1)/2_floorplan.stamp: $(BUILD)/$(1)/1_synth.v $($(1)_LAYOUT_VIEWS) FORCE
	$$(stamp) $(BUILD)/$(1)/1_synth.v $($(1)_LAYOUT_VIEWS) constraints/$(1).func.sdc $(FLOW_LIB) \
	  flow/stages/2_floorplan.tcl flow/$(1)/setup.tcl flow/$(1)/floorplan.tcl \
	  $(wildcard flow/$(1)/power.tcl) $(PNR_HOOK) PNR_EFFORT=$(PNR_EFFORT) GRADE=$(FLOW_GRADE)

$(BUILD)/$(1)/3_scan.stamp: $(BUILD)/$(1)/2_floorplan.odb FORCE
	$$(stamp) $(BUILD)/$(1)/2_floorplan.odb $($(1)_LAYOUT_VIEWS) flow/stages/3_scan.tcl $(FLOW_LIB) $(PNR_HOOK) PNR_EFFORT=$(PNR_EFFORT) GRADE=$(FLOW_GRADE)

$(BUILD)/$(1)/4_global_place.stamp: $(BUILD)/$(1)/3_scan.odb FORCE
	$$(stamp) $(BUILD)/$(1)/3_scan.odb $($(1)_LAYOUT_VIEWS) flow/stages/4_global_place.tcl $(FLOW_LIB) flow/$(1)/setup.tcl $(PNR_HOOK) PNR_EFFORT=$(PNR_EFFORT) GRADE=$(FLOW_GRADE)

$(BUILD)/$(1)/5_place.stamp: $(BUILD)/$(1)/4_global_place.odb FORCE
	$$(stamp) $(BUILD)/$(1)/4_global_place.odb $($(1)_LAYOUT_VIEWS) flow/stages/5_place.tcl $(FLOW_LIB) flow/$(1)/setup.tcl $(PNR_HOOK) PNR_EFFORT=$(PNR_EFFORT) GRADE=$(FLOW_GRADE)

# Stages from the clock tree on also read the clock and repair settings.
$(BUILD)/$(1)/6_cts.stamp: $(BUILD)/$(1)/5_place.odb FORCE
	$$(stamp) $(BUILD)/$(1)/5_place.odb $(call stage_script,$(1),6_cts) $(wildcard flow/$(1)/tree.tcl flow/$(1)/tap_corrections.tcl) \
	  $(call late_inputs,$(1))

$(BUILD)/$(1)/7_route.stamp: $(BUILD)/$(1)/6_cts.odb FORCE
	$$(stamp) $(BUILD)/$(1)/6_cts.odb $(call stage_script,$(1),7_route) $(call late_inputs,$(1))

$(BUILD)/$(1)/8_eco.stamp: $(BUILD)/$(1)/7_route.odb FORCE
	$$(stamp) $(BUILD)/$(1)/7_route.odb $(call stage_script,$(1),8_eco) $(wildcard flow/$(1)/eco_routed.tcl flow/$(1)/hold_eco.tcl flow/$(1)/hold_check.tcl) \
	  $(call late_inputs,$(1))

$(BUILD)/$(1)/9_final.stamp: $(BUILD)/$(1)/8_eco.odb FORCE
	$$(stamp) $(BUILD)/$(1)/8_eco.odb flow/stages/9_final.tcl $(call late_inputs,$(1))

$(BUILD)/$(1)/%.odb: $(BUILD)/$(1)/%.stamp
	@mkdir -p $(BUILD)/$(1)/logs
	BLOCK=$(1) BUILD_DIR=$(BUILD)/$(1) NETLIST=$(BUILD)/$(1)/1_synth.v \
	  $(PNR_CMD) $$(call stage_script,$(1),$$*) > $(BUILD)/$(1)/logs/$$*.log 2>&1 \
	  || (grep -B2 -A8 -i "error" $(BUILD)/$(1)/logs/$$*.log | tail -30; false)
	@grep -h "^TIMING\|^UTILIZATION\|^CLOCK\|^HOLD\|^ROUTE" $(BUILD)/$(1)/logs/$$*.log || true

synth-$(1): $(BUILD)/$(1)/1_synth.v
floorplan-$(1): $(BUILD)/$(1)/2_floorplan.odb
scan-$(1): $(BUILD)/$(1)/3_scan.odb
global_place-$(1): $(BUILD)/$(1)/4_global_place.odb
place-$(1): $(BUILD)/$(1)/5_place.odb
cts-$(1): $(BUILD)/$(1)/6_cts.odb
route-$(1): $(BUILD)/$(1)/7_route.odb
eco-$(1): $(BUILD)/$(1)/8_eco.odb
final-$(1): $(BUILD)/$(1)/9_final.odb
.PHONY: synth-$(1) floorplan-$(1) scan-$(1) global_place-$(1) place-$(1) cts-$(1) route-$(1) eco-$(1) final-$(1)

# GDS
# The final DEF streamed with the kit's cell layouts and those of the hardened
# blocks. The kit has no layout of its SRAMs, which stay empty.
$(BUILD)/$(1)/$(1).gds: $(BUILD)/$(1)/9_final.odb flow/stages/gds.py $($(1)_GDS)
	$(KLAYOUT) -zz -rd source=$(BUILD)/$(1)/9_final.def -rd top=$(1) -rd out=$$@ \
	  -rd lefs="$(SYNTH_LEFS) $(foreach m,$($(1)_MACROS),$(LEF_DIR)/$(m).lef) $(filter %.lef,$($(1)_LAYOUT_VIEWS))" \
	  -rd layouts="$(CELL_GDS) $($(1)_GDS)" -rd empty="$(subst $(space),|,$(strip $($(1)_MACROS) $($(1)_EMPTY)))" \
	  -r flow/stages/gds.py > $(BUILD)/$(1)/logs/10_gds.log 2>&1 || (tail -20 $(BUILD)/$(1)/logs/10_gds.log; false)

gds-$(1): $(BUILD)/$(1)/$(1).gds
.PHONY: gds-$(1)

# HAND-OFF VIEWS
# GDS, netlist, extracted SPEF, the abstract and a timing model per corner,
# and the constraints. A block without constraint or parasitic views of its
# own hands on the SDC and SPEF that its final stage wrote.
views-$(1): $(BUILD)/$(1)/$(1).gds $($(1)_VIEWS)
	@mkdir -p $(BUILD)/$(1)/views
	cp $(BUILD)/$(1)/$(1).gds $($(1)_VIEWS) $(BUILD)/$(1)/views/
	cp $(BUILD)/$(1)/9_final.v $(BUILD)/$(1)/views/$(1).v
	$(if $(filter %.spef,$($(1)_VIEWS)),,cp $(BUILD)/$(1)/9_final.spef $(BUILD)/$(1)/views/$(1).spef)
	$(if $(filter %.sdc,$($(1)_VIEWS)),,cp $(BUILD)/$(1)/9_final.sdc $(BUILD)/$(1)/views/$(1).sdc)
.PHONY: views-$(1)
endef

# A block may replace a stage with a script of its own in its flow folder.
stage_script = $(firstword $(wildcard flow/$(1)/$(2).tcl) flow/stages/$(2).tcl)
late_inputs = $($(1)_LAYOUT_VIEWS) $(FLOW_LIB) flow/$(1)/setup.tcl flow/$(1)/clock.tcl flow/$(1)/eco.tcl \
  constraints/$(1).func.sdc $(PNR_HOOK) PNR_EFFORT=$(PNR_EFFORT) GRADE=$(FLOW_GRADE)
space := $(subst ,, )
KLAYOUT ?= klayout
CELL_GDS := $(foreach vt,L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(foreach block,dwc_slice dwc_top,$(eval $(call block_rules,$(block))))

# HAND-OFF PARASITICS
# The hand-off SPEF is extracted again from the final DEF with the kit's via
# resistances, as sign-off extracts, and the models and constraints are
# written from it. The flow's own extraction leaves the vias out.
EXTRACT_CMD ?= openroad -exit -threads $(FLOW_THREADS)

# SLICE VIEWS FOR THE TOP
# The abstract, the SPEF extracted as the top's is, and for each grade a timing
# model per corner and the constraints of each mode. Each model is written in a
# session with that grade's constraints and that corner alone, from the SPEF.
$(BUILD)/dwc_slice/dwc_slice.lef: $(BUILD)/dwc_slice/9_final.odb flow/stages/abstract.tcl
	BLOCK=dwc_slice BUILD_DIR=$(BUILD)/dwc_slice VIEW=lef $(PNR_CMD) flow/stages/abstract.tcl \
	  > $(BUILD)/dwc_slice/logs/abstract_lef.log 2>&1 || (tail -20 $(BUILD)/dwc_slice/logs/abstract_lef.log; false)

$(BUILD)/dwc_slice/dwc_slice.spef: $(BUILD)/dwc_slice/9_final.odb flow/stages/spef.tcl
	BLOCK=dwc_slice BUILD_DIR=$(BUILD)/dwc_slice $(EXTRACT_CMD) flow/stages/spef.tcl \
	  > $(BUILD)/dwc_slice/logs/spef.log 2>&1 || (tail -20 $(BUILD)/dwc_slice/logs/spef.log; false)

$(BUILD)/dwc_slice/dwc_slice_1250mhz_%.lib: $(BUILD)/dwc_slice/9_final.odb $(BUILD)/dwc_slice/dwc_slice.spef \
  flow/stages/abstract.tcl constraints/dwc_slice.func.sdc
	DWC_GRADE=1250mhz BLOCK=dwc_slice BUILD_DIR=$(BUILD)/dwc_slice VIEW=$* $(PNR_CMD) flow/stages/abstract.tcl \
	  > $(BUILD)/dwc_slice/logs/abstract_1250mhz_$*.log 2>&1 || (tail -20 $(BUILD)/dwc_slice/logs/abstract_1250mhz_$*.log; false)

$(BUILD)/dwc_slice/dwc_slice_%.lib: $(BUILD)/dwc_slice/9_final.odb $(BUILD)/dwc_slice/dwc_slice.spef \
  flow/stages/abstract.tcl constraints/dwc_slice.func.sdc
	DWC_GRADE=1125mhz BLOCK=dwc_slice BUILD_DIR=$(BUILD)/dwc_slice VIEW=$* $(PNR_CMD) flow/stages/abstract.tcl \
	  > $(BUILD)/dwc_slice/logs/abstract_$*.log 2>&1 || (tail -20 $(BUILD)/dwc_slice/logs/abstract_$*.log; false)

$(BUILD)/dwc_slice/dwc_slice_1250mhz.%.sdc: $(BUILD)/dwc_slice/9_final.odb $(BUILD)/dwc_slice/dwc_slice.spef \
  flow/stages/abstract.tcl constraints/dwc_slice.%.sdc
	DWC_GRADE=1250mhz BLOCK=dwc_slice BUILD_DIR=$(BUILD)/dwc_slice VIEW=$* $(PNR_CMD) flow/stages/abstract.tcl \
	  > $(BUILD)/dwc_slice/logs/abstract_1250mhz_$*.log 2>&1 || (tail -20 $(BUILD)/dwc_slice/logs/abstract_1250mhz_$*.log; false)

$(BUILD)/dwc_slice/dwc_slice.%.sdc: $(BUILD)/dwc_slice/9_final.odb $(BUILD)/dwc_slice/dwc_slice.spef \
  flow/stages/abstract.tcl constraints/dwc_slice.%.sdc
	DWC_GRADE=1125mhz BLOCK=dwc_slice BUILD_DIR=$(BUILD)/dwc_slice VIEW=$* $(PNR_CMD) flow/stages/abstract.tcl \
	  > $(BUILD)/dwc_slice/logs/abstract_$*.log 2>&1 || (tail -20 $(BUILD)/dwc_slice/logs/abstract_$*.log; false)

abstract-dwc_slice: $(dwc_slice_VIEWS)
.PHONY: abstract-dwc_slice

# TOP VIEWS FOR THE CHIP
# The top's abstract and models are made as the slice's, with its M8 and M9
# straps as the supply pins and models of scan shift at SS and FF beside the
# functional ones, and the constraints of each mode are written against the
# routed netlist. The check reads the views back and starts no
# layout run, so views-dwc_top comes first.

$(BUILD)/dwc_top/dwc_top.spef: $(BUILD)/dwc_top/9_final.odb $(dwc_top_LAYOUT_VIEWS) flow/stages/spef.tcl
	BLOCK=dwc_top BUILD_DIR=$(BUILD)/dwc_top $(EXTRACT_CMD) flow/stages/spef.tcl \
	  > $(BUILD)/dwc_top/logs/spef.log 2>&1 || (tail -20 $(BUILD)/dwc_top/logs/spef.log; false)

$(BUILD)/dwc_top/dwc_top.lef: $(BUILD)/dwc_top/9_final.odb $(dwc_top_LAYOUT_VIEWS) flow/stages/top_views.tcl
	BLOCK=dwc_top BUILD_DIR=$(BUILD)/dwc_top VIEW=lef $(PNR_CMD) flow/stages/top_views.tcl \
	  > $(BUILD)/dwc_top/logs/top_views_lef.log 2>&1 || (tail -20 $(BUILD)/dwc_top/logs/top_views_lef.log; false)

# Each grade's models and constraints are written with that grade's
# constraints, in sessions of their own.
$(BUILD)/dwc_top/dwc_top_1250mhz_%.lib: $(BUILD)/dwc_top/9_final.odb $(BUILD)/dwc_top/dwc_top.spef $(dwc_slice_VIEWS) \
  constraints/dwc_top.func.sdc constraints/dwc_top.shift.sdc flow/stages/top_views.tcl
	DWC_GRADE=1250mhz BLOCK=dwc_top BUILD_DIR=$(BUILD)/dwc_top VIEW=$* $(PNR_CMD) flow/stages/top_views.tcl \
	  > $(BUILD)/dwc_top/logs/top_views_1250mhz_$*.log 2>&1 || (tail -20 $(BUILD)/dwc_top/logs/top_views_1250mhz_$*.log; false)

$(BUILD)/dwc_top/dwc_top_%.lib: $(BUILD)/dwc_top/9_final.odb $(BUILD)/dwc_top/dwc_top.spef $(dwc_slice_VIEWS) \
  constraints/dwc_top.func.sdc constraints/dwc_top.shift.sdc flow/stages/top_views.tcl
	DWC_GRADE=1125mhz BLOCK=dwc_top BUILD_DIR=$(BUILD)/dwc_top VIEW=$* $(PNR_CMD) flow/stages/top_views.tcl \
	  > $(BUILD)/dwc_top/logs/top_views_$*.log 2>&1 || (tail -20 $(BUILD)/dwc_top/logs/top_views_$*.log; false)

$(BUILD)/dwc_top/dwc_top_1250mhz.%.sdc: $(BUILD)/dwc_top/9_final.odb $(BUILD)/dwc_top/dwc_top.spef $(dwc_slice_VIEWS) \
  constraints/dwc_top.%.sdc flow/stages/top_views.tcl
	DWC_GRADE=1250mhz BLOCK=dwc_top BUILD_DIR=$(BUILD)/dwc_top VIEW=$* $(PNR_CMD) flow/stages/top_views.tcl \
	  > $(BUILD)/dwc_top/logs/top_views_1250mhz_$*.log 2>&1 || (tail -20 $(BUILD)/dwc_top/logs/top_views_1250mhz_$*.log; false)

$(BUILD)/dwc_top/dwc_top.%.sdc: $(BUILD)/dwc_top/9_final.odb $(BUILD)/dwc_top/dwc_top.spef $(dwc_slice_VIEWS) \
  constraints/dwc_top.%.sdc flow/stages/top_views.tcl
	DWC_GRADE=1125mhz BLOCK=dwc_top BUILD_DIR=$(BUILD)/dwc_top VIEW=$* $(PNR_CMD) flow/stages/top_views.tcl \
	  > $(BUILD)/dwc_top/logs/top_views_$*.log 2>&1 || (tail -20 $(BUILD)/dwc_top/logs/top_views_$*.log; false)

views-check-dwc_top: $(foreach grade,$(GRADES),views-check-dwc_top-$(grade))

views-check-dwc_top-%:
	$(PYTHON) scripts/views_check.py --views $(BUILD)/dwc_top/views --build $(BUILD)/dwc_top \
	  --work $(BUILD)/checks/views_$* --pnr "$(PNR_CMD)" --grade $*
.PHONY: views-check-dwc_top

# PICTURES
$(BUILD)/%.png: $(BUILD)/%.def
	BLOCK=$(firstword $(subst /, ,$*)) DEF=$< PNG=$@ RESOLUTION=0.15 QT_QPA_PLATFORM=offscreen \
	  openroad -exit flow/stages/picture.tcl > $(basename $@).picture.log 2>&1

# The same picture with a ring on each spare cluster.
$(BUILD)/%_spares.png: $(BUILD)/%.png scripts/mark_spares.py
	$(PYTHON) scripts/mark_spares.py $(BUILD)/$*.def $< $@ --resolution 0.15

picture-%: $(BUILD)/%/5_place.png
	@echo $<

final-picture-%: $(BUILD)/%/9_final.png
	@echo $<

synth: synth-dwc_slice synth-dwc_top
floorplan: floorplan-dwc_slice floorplan-dwc_top
place: place-dwc_slice place-dwc_top

FORCE:

# EQUIVALENCE
# The last netlist of the placement flow against the RTL, scan_en held at 0.
# A block's black boxes (the top's slices) are compared at their ports.
dwc_slice_CLOCKS := clk
dwc_top_CLOCKS := clk ring_clk
equiv-%: $(BUILD)/%/5_place.odb
	$(EQUIV_RUN) $(BUILD)/$*/equiv $* $(BUILD)/$*/5_place.v $(BUILD)/$*/synth/stages "$($*_CLOCKS)" \
	  "$(SYNTH_LIBS) $(foreach m,$($*_MACROS),$(LIB_DIR)/$(m).lib)" \
	  $(foreach box,$($*_BLACKBOXES),--box $(box)) $(RTL_FILES)

# SIGN-OFF
# The early checks of each grade: the slice's legalized placement, and the
# top's netlist or, at the 1.25 GHz grade, its legalized placement.
early-dwc_slice: $(BUILD)/dwc_slice/5_place.odb
	env -u DWC_GRADE signoff run signoff/dwc_slice.toml --early $(BUILD)/dwc_slice/5_place.def

early-dwc_top: $(BUILD)/dwc_top/1_synth.v
	env -u DWC_GRADE signoff run signoff/dwc_top.toml --early $(BUILD)/dwc_top/1_synth.v

early-dwc_slice_1250mhz: $(BUILD)/dwc_slice/5_place.odb
	env -u DWC_GRADE signoff run signoff/dwc_slice_1250mhz.toml --early $(BUILD)/dwc_slice/5_place.def

early-dwc_top_1250mhz: $(BUILD)/dwc_top/5_place.odb
	env -u DWC_GRADE signoff run signoff/dwc_top_1250mhz.toml --early $(BUILD)/dwc_top/5_place.def

# The top's own fault for the crossings check swaps the final DEF for the
# synthesized netlist, which is all that the check reads.
crossing-netlist-dwc_top: $(BUILD)/dwc_top/1_synth.v
	BLOCK=dwc_top BUILD_DIR=$(BUILD)/dwc_top NETLIST=$(BUILD)/dwc_top/1_synth.v openroad -exit flow/stages/netlist_def.tcl \
	  > $(BUILD)/dwc_top/logs/netlist_def.log 2>&1 || (tail -20 $(BUILD)/dwc_top/logs/netlist_def.log; false)
.PHONY: crossing-netlist-dwc_top

# Every level is rebuilt to its GDS and judged whole in both grades, the
# slice first, because the top's levels check reads the slice's run of the
# same grade in the folder beside its own. Sign-off names the grade of each
# timing mode itself, so the flow's DWC_GRADE is taken out of its
# environment. SIGNOFF_FLAGS=--record writes a configuration's figures into
# runs/signoff.csv, after a change that moves them; the file is then committed.
SIGNOFF_JOBS ?= 8
SIGNOFF_FLAGS ?=
SIGNOFF_CONFIGS := dwc_slice dwc_slice_1250mhz dwc_top dwc_top_1250mhz

signoff-dwc_slice signoff-dwc_slice_1250mhz: signoff-%: gds-dwc_slice $(dwc_slice_VIEWS)
	env -u DWC_GRADE signoff run signoff/$*.toml -D build=$(BUILD) --out $(BUILD)/signoff/$* -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-dwc_top signoff-dwc_top_1250mhz: signoff-%: gds-dwc_top $(dwc_slice_VIEWS)
	env -u DWC_GRADE signoff run signoff/$*.toml -D build=$(BUILD) --out $(BUILD)/signoff/$* -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# The project's own checks follow on the same build: the scan shift through
# the final netlists, the flat clock report, flat timing in each grade, the
# cell shares, the final floorplan and the four-state reset check. The
# hand-off views of both levels are then written and the top's read back in
# each grade.
SIGNOFF_CHECKS := scan-check-dwc_slice scan-check-dwc_top clock-report $(foreach grade,$(GRADES),flat-timing-$(grade)) \
  check-shares-dwc_slice check-shares-dwc_top spares-check-dwc_slice spares-check-dwc_top check-floorplan-dwc_slice check-floorplan-dwc_top reset-check \
  views-dwc_slice views-dwc_top views-check-dwc_top

signoff:
	@failed=0; \
	for config in $(SIGNOFF_CONFIGS); do \
	  $(MAKE) --no-print-directory signoff-$$config || failed=$$((failed + 1)); \
	done; \
	for check in $(SIGNOFF_CHECKS); do \
	  echo "=== $$check"; \
	  $(MAKE) --no-print-directory $$check SCAN_STAGE=9_final || failed=$$((failed + 1)); \
	done; \
	echo "$$failed failed"; \
	test $$failed -eq 0
.PHONY: signoff $(addprefix signoff-,$(SIGNOFF_CONFIGS))

reset-check:
	$(RESET_CHECK) $(BUILD)/checks/reset
.PHONY: reset-check

bench-%:
	env -u DWC_GRADE signoff run signoff/$*.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/bench-$*

# CHECKS
check-floorplan-dwc_slice: $(BUILD)/dwc_slice/5_place.odb
	$(PYTHON) scripts/check_floorplan.py dwc_slice $(BUILD)/dwc_slice/5_place.def

check-floorplan-dwc_top: $(BUILD)/dwc_top/5_place.odb
	$(PYTHON) scripts/check_floorplan.py dwc_top $(BUILD)/dwc_top/5_place.def --lef $(BUILD)/dwc_slice/dwc_slice.lef

check-floorplan-test:
	$(PYTHON) scripts/test_check_floorplan.py

model-test:
	$(PYTHON) -m pytest -q model/tests

check: check-floorplan-test check-floorplan-dwc_slice

# The 1.25 GHz grade's design descriptions are written from the 1.125 GHz
# ones by scripts/grade_designs.py; this compares them.
grade-designs-check:
	$(PYTHON) scripts/grade_designs.py --check
.PHONY: grade-designs-check

# CI
# Every step runs, and the run fails if any of them failed. The slice flow
# goes one stage past global placement, because its legalized placement is
# what the keep-outs and the equivalence are judged on. The 1.25 GHz grade's
# early check of the top reads the top's legalized placement, for which the
# slice is laid out to its final stage and its views written. Sign-off's
# bench, coverage and mutants judge the 8-lane engine, which does not
# elaborate the branches for fewer lanes; lanes-bench runs the bench at 6
# and 7 lanes and lanes-fault shows it catching a planted fault there.
CI_STEPS := bench-dwc_top bench-dwc_slice grade-designs-check place-dwc_slice equiv-dwc_slice early-dwc_slice \
  early-dwc_top early-dwc_slice_1250mhz early-dwc_top_1250mhz check-floorplan-test check-floorplan-dwc_slice spares-check-placed-dwc_slice scan-check-test scan-check-dwc_slice model-test checks-test \
  eco-test eco-bench-frozen eco-meet eco-meet-test metal-eco-test power-test lanes-test lanes-bench lanes-fault
ci:
	@failed=0; passed=0; \
	for step in $(CI_STEPS); do \
	  echo "=== $$step"; start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); result=PASS; \
	  else failed=$$((failed + 1)); result=FAIL; fi; \
	  echo "=== $$step $$result in $$(( $$(date +%s) - start )) s"; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

clean:
	rm -rf $(BUILD)/dwc_slice $(BUILD)/dwc_top

# PROJECT CHECKS
-include scripts/scan.mk
-include scripts/checks.mk
-include scripts/lanes.mk
-include scripts/power.mk
-include eco/eco.mk
-include eco/layout.mk
