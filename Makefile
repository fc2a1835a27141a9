# ============================================================================
# Makefile
# Synthesis and layout of the tile and top levels
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:
.DEFAULT_GOAL := help

BUILD   := build
THREADS := 8

include tools/tools.mk
include flow/common/platform.mk

LEVELS := tile top

# ----------------------------------------------------------------------------
# Tile
# ----------------------------------------------------------------------------
tile.design     := smx_tile
tile.rtl        := rtl/smx_pkg.sv $(sort $(wildcard rtl/lib/*.sv rtl/arith/*.sv rtl/tile/*.sv))
tile.sdc        := constraints/smx_tile.sdc
tile.blackboxes :=
tile.macro_lefs :=
tile.macro_libs  =
tile.macro_gds  :=
tile.stages     := floorplan pdn place cts route final
tile.abstract   := route

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------
# $(1) in macro_libs is the corner (SS, FF, TT). The tile has no typical view,
# so TT stands in with the slow one.
top.design     := smx_top
top.rtl        := rtl/smx_pkg.sv $(sort $(wildcard rtl/lib/*.sv rtl/arith/*.sv rtl/tile/*.sv rtl/top/*.sv))
top.sdc        := constraints/smx_top.sdc
top.blackboxes := smx_tile
top.macro_lefs := $(RAM_LEF) $(BUILD)/smx_tile/abstract/smx_tile.lef
top.macro_gds  := $(BUILD)/smx_tile/final/smx_tile.gds
top.macro_libs  = $(RAM_LIB) $(BUILD)/smx_tile/abstract/smx_tile_$(if $(filter FF,$(1)),ff,ss).lib
top.stages     := floorplan pdn place cts route final
top.abstract   :=

# Stage settings of each level: <level>.<stage>.settings names the variables
# <level>.<NAME> that a stage reads as NAME.
include flow/tile/config.mk
-include flow/top/config.mk

SYNTH_EFFORT ?= high

# ----------------------------------------------------------------------------
# Environment of a tool run
# ----------------------------------------------------------------------------
# $(1) level, $(2) corner
level_env = DESIGN=$($(1).design) \
            THREADS=$(THREADS) \
            PLATFORM_DIR='$(PLATFORM_DIR)' \
            TECH_LEF='$(TECH_LEF)' \
            CELL_LEFS='$(CELL_LEFS)' \
            MACRO_LEFS='$($(1).macro_lefs)' \
            CORNER=$(2) \
            LIB_FILES='$(LIBS_$(2))' \
            MACRO_LIBS='$(call $(1).macro_libs,$(2))' \
            RC_TCL='$(RC_TCL)' \
            SDC_FILE='$($(1).sdc)' \
            DONT_USE_CELLS='$(DONT_USE_CELLS)' \
            CLOCK_GATE_CELL='$(CLOCK_GATE_CELL)' \
            TIE_HIGH='$(TIE_HIGH)' \
            TIE_LOW='$(TIE_LOW)'

# $(1) level, $(2) corner
layout_env = $(call level_env,$(1),$(2)) \
             LIB_FILES_SS='$(LIBS_SS)' \
             LIB_FILES_FF='$(LIBS_FF)' \
             MACRO_LIBS_SS='$(call $(1).macro_libs,SS)' \
             MACRO_LIBS_FF='$(call $(1).macro_libs,FF)' \
             RCX_RULES='$(RCX_RULES)' \
             TAP_CELL='$(TAP_CELL)' \
             FILL_CELLS='$(FILL_CELLS)' \
             SCAN_FLOP_MAP='$(SCAN_FLOP_MAP)' \
             FLOW_HOOKS='$(LAYOUT_HOOKS)'

# $(1) level, $(2) stage
stage_env = $(foreach name,$($(1).$(2).settings),$(name)='$($(1).$(name))')

synth_env = SYNTH_RTL='$($(1).rtl)' \
            SYNTH_BLACKBOXES='$($(1).blackboxes)' \
            SYNTH_EFFORT=$(SYNTH_EFFORT)

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
# A stage reruns when the sha256 of its inputs or its settings change, not
# their dates: the stamp is rewritten only when its content differs.
# $(1) input files, $(2) settings text
define stamp
	$(shell mkdir -p $(@D))$(file >$@.new,$(TOOL_VERSIONS) $(2))
	@sha256sum $(1) >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@ changed"; fi
endef

# $(1) target name, $(2) stage folder, $(3) command
define timed_run
	@echo "== $(1)"
	@rm -f $@
	@start=$$(date +%s); \
	{ $(3) ; } 2>&1 | tee $(2)/stage.log > /dev/null || { tail -n 40 $(2)/stage.log; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start )) s" | tee $(2)/runtime.txt
endef

FLOW_COMMON := $(sort $(wildcard flow/common/*.tcl $(LAYOUT_HOOKS)/*.tcl))

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# $(1) level
define synth_rules
$(BUILD)/$($(1).design)/synth/inputs.sha256: $($(1).rtl) $($(1).sdc) $(SYNTH_SCRIPT) $(call $(1).macro_libs,SS) FORCE
	$$(call stamp,$$(filter-out FORCE,$$^),$$(call level_env,$(1),SS) $$(call synth_env,$(1)))

$(BUILD)/$($(1).design)/synth/$($(1).design).v: $(BUILD)/$($(1).design)/synth/inputs.sha256
	$$(call timed_run,synth-$(1),$$(@D),env $$(call level_env,$(1),SS) $$(call synth_env,$(1)) STAGE_DIR=$$(@D) $$(call synth_run,$$(@D)))

synth-$(1): $(BUILD)/$($(1).design)/synth/$($(1).design).v
.PHONY: synth-$(1)
endef

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------
# $(1) level, $(2) stage, $(3) input database or netlist
define layout_rules
$(BUILD)/$($(1).design)/$(2)/inputs.sha256: $(3) flow/$(1)/$(2).tcl $(FLOW_COMMON) $($(1).sdc) $(call $(1).macro_libs,SS) FORCE
	$$(call stamp,$$(filter-out FORCE,$$^),$$(call layout_env,$(1),SS) $$(call stage_env,$(1),$(2)))

$(BUILD)/$($(1).design)/$(2)/$($(1).design).odb: $(BUILD)/$($(1).design)/$(2)/inputs.sha256
	$$(call timed_run,$(2)-$(1),$$(@D),env $$(call layout_env,$(1),SS) $$(call stage_env,$(1),$(2)) INPUT=$(3) STAGE_DIR=$$(@D) $$(call layout_run,flow/$(1)/$(2).tcl,$$(@D)))

$(2)-$(1): $(BUILD)/$($(1).design)/$(2)/$($(1).design).odb
.PHONY: $(2)-$(1)
endef

stage_input = $(if $(2),$(BUILD)/$($(1).design)/$(2)/$($(1).design).odb,$(BUILD)/$($(1).design)/synth/$($(1).design).v)

# $(1) level, $(2) stages left, $(3) stage before them
define stage_chain
$(if $(2),$(call layout_rules,$(1),$(firstword $(2)),$(call stage_input,$(1),$(3)))
$(call stage_chain,$(1),$(wordlist 2,$(words $(2)),$(2)),$(firstword $(2))))
endef

# ----------------------------------------------------------------------------
# Abstract of a hardened level
# ----------------------------------------------------------------------------
# Each corner's view is written in a session of its own, so that the fast
# view does not take the slow corner's clock to output.
# $(1) level, $(2) corner
abstract_run = env $(call layout_env,$(1),$(2)) $(call stage_env,$(1),abstract) \
                 INPUT=$(call stage_input,$(1),$($(1).abstract)) STAGE_DIR=$(BUILD)/$($(1).design)/abstract \
                 SDC_IDEAL_DRIVERS=1 $(call layout_run,flow/$(1)/abstract.tcl,$(BUILD)/$($(1).design)/abstract)

# $(1) level
define abstract_rules
$(BUILD)/$($(1).design)/abstract/inputs.sha256: $(call stage_input,$(1),$($(1).abstract)) flow/$(1)/abstract.tcl $(FLOW_COMMON) $($(1).sdc) FORCE
	$$(call stamp,$$(filter-out FORCE,$$^),$$(call layout_env,$(1),SS) $$(call stage_env,$(1),abstract))

$(addprefix $(BUILD)/$($(1).design)/abstract/$($(1).design),.lef _ss.lib _ff.lib) &: $(BUILD)/$($(1).design)/abstract/inputs.sha256
	$$(call timed_run,abstract-$(1),$$(@D),\
	  $$(call abstract_run,$(1),SS) && \
	  $$(call abstract_run,$(1),FF))

abstract-$(1): $(BUILD)/$($(1).design)/abstract/$($(1).design).lef
.PHONY: abstract-$(1)
endef

# ----------------------------------------------------------------------------
# GDS of a level
# ----------------------------------------------------------------------------
# $(1) level
define gds_rules
$(BUILD)/$($(1).design)/final/$($(1).design).gds: $(BUILD)/$($(1).design)/final/$($(1).design).odb flow/common/gds_merge.py
	python3 flow/common/gds_merge.py --def $(BUILD)/$($(1).design)/final/$($(1).design).def \
	  --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt --output $$@ \
	  $(addprefix --lef ,$(TECH_LEF) $(CELL_LEFS) $($(1).macro_lefs)) \
	  $(addprefix --gds ,$(CELL_GDS) $($(1).macro_gds))

gds-$(1): $(BUILD)/$($(1).design)/final/$($(1).design).gds
.PHONY: gds-$(1)
endef

# ----------------------------------------------------------------------------
# Equivalence with the RTL
# ----------------------------------------------------------------------------
# The synthesized netlist is proved as written; the final one with scan_en
# held low and the stitched scan outputs taken off both sides.
# $(1) level
define equiv_rules
equiv-synth-$(1): $(BUILD)/$($(1).design)/synth/$($(1).design).v
	env $$(call level_env,$(1),SS) $$(call synth_env,$(1)) SCAN_PORTS= \
	  $$(call equiv_run,$(BUILD)/$($(1).design)/equiv_synth,$$<,$(BUILD)/$($(1).design)/synth/hints)

equiv-final-$(1): $(BUILD)/$($(1).design)/final/$($(1).design).odb
	env $$(call level_env,$(1),SS) $$(call synth_env,$(1)) SCAN_PORTS=scan_out \
	  $$(call equiv_run,$(BUILD)/$($(1).design)/equiv_final,$(BUILD)/$($(1).design)/final/$($(1).design).v,$(BUILD)/$($(1).design)/synth/hints)

.PHONY: equiv-synth-$(1) equiv-final-$(1)
endef

$(foreach level,$(LEVELS),$(eval $(call synth_rules,$(level))))
$(foreach level,$(LEVELS),$(eval $(call equiv_rules,$(level))))
$(foreach level,$(LEVELS),$(eval $(call stage_chain,$(level),$($(level).stages),)))
$(foreach level,$(LEVELS),$(if $($(level).abstract),$(eval $(call abstract_rules,$(level)))))
$(foreach level,$(LEVELS),$(eval $(call gds_rules,$(level))))

# ----------------------------------------------------------------------------
# Housekeeping
# ----------------------------------------------------------------------------
help:
	@echo "per level (tile, top): synth-LEVEL, then each stage in order:"
	@$(foreach level,$(LEVELS),echo "  $(level): $(addsuffix -$(level),$($(level).stages)) gds-$(level)$(if $($(level).abstract), abstract-$(level))";)
	@echo "outputs in $(BUILD)/<design>/<stage>/, clean-LEVEL removes them"

clean-%:
	rm -rf $(BUILD)/$($*.design)

FORCE:
.PHONY: FORCE help

# ----------------------------------------------------------------------------
# Top floorplan check
# ----------------------------------------------------------------------------
FLOORPLAN_CHECK := python3 scripts/check_floorplan.py

check-floorplan-top: $(BUILD)/smx_top/place/smx_top.odb
	$(FLOORPLAN_CHECK) --level top --def $(BUILD)/smx_top/place/smx_top.def \
	  --settings flow/top/config.mk $(addprefix --lef ,$(TECH_LEF) $(CELL_LEFS) $(top.macro_lefs))

check-floorplan-tile: $(BUILD)/smx_tile/place/smx_tile.odb
	$(FLOORPLAN_CHECK) --level tile --def $(BUILD)/smx_tile/place/smx_tile.def \
	  --settings flow/tile/config.mk $(addprefix --lef ,$(TECH_LEF) $(CELL_LEFS))

# Each bad case must end with exit 1 and fail every check that it lists.
# $(1) level, $(2) settings, $(3) macro LEFs
define floorplan_case
	@status=0; \
	out=$$($(FLOORPLAN_CHECK) --level $(1) --def tests/cases/floorplan/bad_$(1).def --settings $(2) \
	  $(addprefix --lef ,$(TECH_LEF) $(CELL_LEFS) $(3))) || status=$$?; \
	echo "$$out"; \
	test $$status -eq 1 || { echo "expected exit 1, got $$status"; exit 1; }; \
	while read -r name; do \
	  echo "$$out" | grep -q "^FAIL  $$name " || { echo "$$name did not fail"; exit 1; }; \
	done < tests/cases/floorplan/bad_$(1).expected; \
	echo "bad $(1) floorplan rejected as expected"
endef

test-check-floorplan:
	$(call floorplan_case,top,tests/cases/floorplan/bad_top_config.mk,$(RAM_LEF) tests/cases/floorplan/smx_tile.lef)
	$(call floorplan_case,tile,flow/tile/config.mk,)

.PHONY: check-floorplan-top check-floorplan-tile test-check-floorplan
