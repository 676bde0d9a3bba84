# Team tools: synthesis gatesyn, place and route laypnr, simulation poppy,
# equivalence eqcheck. Every option that belongs to one of them lives here.

SYNTH ?= gatesyn
PNR ?= laypnr
EQUIV ?= eqcheck
SIM ?= poppy

FLOW_THREADS ?= 4
export FLOW_THREADS

# SYNTHESIS
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_EFFORT ?= high
SYNTH_LEAK_PRICE ?= 0.25
export SYNTH_EFFORT SYNTH_LEAK_PRICE
SYNTH_CMD = $(SYNTH) $(SYNTH_SCRIPT)

# PLACE AND ROUTE
# laypnr runs plain OpenROAD Tcl. The hook adds its own settings ahead of each stage.
PNR_HOOK := tools/pnr_hook.tcl
export PNR_HOOK
PNR_CMD = $(PNR) -exit -threads $(FLOW_THREADS)
PNR_EFFORT ?= normal
export PNR_EFFORT

# FLAT TIMING
# laypnr links both levels from Liberty alone for the flat timing and the
# clock report, in seconds where sta takes minutes.
TIMER_CMD = $(PNR) -exit -threads $(FLOW_THREADS)
export TIMER_CMD

# EQUIVALENCE
EQUIV_RUN := tools/equiv.sh
EQUIV_WALL_S ?= 1200
export EQUIV_WALL_S

# FOUR-STATE RESET CHECK
RESET_CHECK := tools/poppy_reset_check.sh
