# ============================================================================
# platform.mk : ASAP7 views for synthesis and layout
# ============================================================================

FLOW_HOME        ?= /opt/orfs/flow
PLATFORM_DIR     ?= $(FLOW_HOME)/platforms/asap7
ASAP7_LIB_DIR     = $(PLATFORM_DIR)/lib/NLDM
ASAP7_LEF_DIR     = $(PLATFORM_DIR)/lef

# RVT comes first and gives the flops; LVT and SLVT serve late paths.
ASAP7_VTS        := RVT LVT SLVT
ASAP7_GROUPS     := AO INVBUF OA SEQ SIMPLE

# The kit holds a second FF library of the RVT SIMPLE group (250407); the
# first of each group, which the platform's own lists name, is taken.
asap7_libs        = $(foreach vt,$(ASAP7_VTS),$(foreach group,$(ASAP7_GROUPS),$(firstword $(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_*.lib*))))

SLOW_LIB_FILES    = $(call asap7_libs,SS)
FAST_LIB_FILES    = $(call asap7_libs,FF)
TYPICAL_LIB_FILES = $(call asap7_libs,TT)

LEF_FILES         = $(ASAP7_LEF_DIR)/asap7_tech_1x_201209.lef \
                    $(ASAP7_LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef \
                    $(ASAP7_LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef \
                    $(ASAP7_LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef

# Cells kept out of the design: the small cells that the platform bars for
# pin access, flops without a scan twin (DFFHQx4, falling edge, asynchronous
# set and reset) and latches. Synthesis also leaves out the scan flops, which
# are swapped in after the floorplan.
CELL_DONT_USE    := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*
SYNTH_DONT_USE   := $(CELL_DONT_USE) SDF*

# Cell layouts and the layer map for the GDS merge
CELL_GDS_FILES    = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds \
                    $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds \
                    $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
KLAYOUT_TECH      = $(PLATFORM_DIR)/KLayout/asap7.lyt
