# ============================================================================
# platform.mk
# ASAP7 views, corners and cell choices
# ============================================================================

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM

# ----------------------------------------------------------------------------
# Physical views
# ----------------------------------------------------------------------------
TECH_LEF  := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CELL_GDS  := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
RC_TCL    := $(PLATFORM_DIR)/setRC.tcl
RCX_RULES := $(PLATFORM_DIR)/rcx_patterns.rules

RAM_LEF := $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
RAM_LIB := $(LIB_DIR)/fakeram7_64x256.lib

# ----------------------------------------------------------------------------
# Timing views by corner
# ----------------------------------------------------------------------------
# LVT comes first: its library sets the units (ps, fF) and gives the flops.
VT_FLAVOURS := LVT RVT SLVT

corner_libs = $(foreach vt,$(VT_FLAVOURS), \
                $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
                $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
                $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
                $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
                $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)

LIBS_SS := $(call corner_libs,SS)
LIBS_TT := $(call corner_libs,TT)
LIBS_FF := $(call corner_libs,FF)

# ----------------------------------------------------------------------------
# Cell choices
# ----------------------------------------------------------------------------
# Weak cells as in the stock platform. DFFHQx4, the falling-edge flops and
# the flop with asynchronous set and reset have no scan twin. Sequential
# cells are LVT only; SDFH comes in with the scan swap, and clock gates
# only as instantiated or as CLOCK_GATE_CELL.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* \
                  DFFHQx4* DFFL* DFFASRHQN* DHL* DLL* SDF* \
                  DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL \
                  ICGx2p67DC* ICGx4DC* ICGx5p33DC* ICGx6p67DC* ICGx8DC* \
                  ICG*_ASAP7_75t_R ICG*_ASAP7_75t_SL

CLOCK_GATE_CELL := ICGx1_ASAP7_75t_L
TIE_HIGH        := TIEHIx1_ASAP7_75t_L H
TIE_LOW         := TIELOx1_ASAP7_75t_L L
TAP_CELL        := TAPCELL_ASAP7_75t_L
FILL_CELLS      := $(foreach vt,L R SL,$(foreach cell,FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10,$(cell)_ASAP7_75t_$(vt)))
SCAN_FLOP_MAP   := DFFHQNx1:SDFHx1 DFFHQNx2:SDFHx2 DFFHQNx3:SDFHx3
