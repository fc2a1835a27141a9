# ============================================================================
# tools.mk
# Commands of the synthesis, layout, simulation and equivalence tools
# ============================================================================

SYNTH_TOOL  := gatesyn
LAYOUT_TOOL := laypnr
SIM_TOOL    := poppy
EQUIV_TOOL  := eqcheck

TOOL_VERSIONS := $(shell for tool in $(SYNTH_TOOL) $(LAYOUT_TOOL) $(SIM_TOOL) $(EQUIV_TOOL); do $$tool --version 2>/dev/null | head -1; done)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# $(1) stage folder. The run record turns a run that ended without a verdict
# into a failing exit code, so make stops there.
SYNTH_SCRIPT := tools/synth.tcl
synth_run     = $(SYNTH_TOOL) --run-record $(1)/run.json $(SYNTH_SCRIPT)

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
# $(1) stage script, $(2) stage folder
LAYOUT_HOOKS := tools/hooks
layout_run    = $(LAYOUT_TOOL) -no_init -no_splash -threads $(THREADS) -log $(2)/run.log -exit $(1)

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------
# $(1) work folder, $(2) netlist, $(3) hints folder of the synthesis
equiv_run = tools/equiv.sh $(1) $(2) $(3)

# $(1) work folder, $(2) synthesis folder of the candidate, $(3) that of
# release 1.1's feeder, or empty for the proof against its text alone
equiv_feeder_run = tools/equiv_feeder.sh $(1) $(2) $(3)
