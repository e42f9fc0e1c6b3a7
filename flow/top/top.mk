# ============================================================================
# top.mk : top level stages, early sign-off and floorplan check
# ============================================================================

TOP              := build/wgu
TOP_RTL          := rtl/wgu_pkg.sv rtl/wgu_clock_gate.sv \
                    $(sort $(filter-out $(TILE_RTL) rtl/wgu.sv,$(wildcard rtl/wgu_*.sv))) \
                    rtl/wgu_tile.sv rtl/wgu.sv
TOP_SDC          := constraints/wgu_func.sdc
# The early sign-off of the placed top is at the grade the layout closes at.
TOP_LAYOUT_CONFIG := signoff/wgu$(GRADE_SUFFIX.$(LAYOUT_GRADE)).toml
TOP_LAYOUT_DESIGN := designs/wgu$(GRADE_SUFFIX.$(LAYOUT_GRADE)).json
TOP_SETTINGS     := flow/top/settings.tcl flow/top/floorplan.tcl flow/top/pdn.tcl \
                    flow/top/pins.tcl flow/top/wgu.pins

# The tile is a hardened block: its outline and pins from an abstract of its
# routed database, its timing from its Liberty views.
TILE_VIEW_LEF    ?= $(TOP)/wgu_tile_abstract.lef
TILE_VIEW_LIB    ?= $(TILE)/wgu_tile_slow.lib
RAM_LEF          := $(ASAP7_LEF_DIR)/fakeram_256x128.lef
RAM_LIB          := $(ASAP7_LIB_DIR)/fakeram_256x128.lib

TILE_VIEW_FAST   ?= $(TILE)/wgu_tile_fast.lib
TILE_VIEW_TYP    ?= $(TILE)/wgu_tile_typical.lib

TOP_LEF_FILES     = $(LEF_FILES) $(RAM_LEF) $(TILE_VIEW_LEF)
TOP_LIB_FILES     = $(SLOW_LIB_FILES) $(RAM_LIB) $(TILE_VIEW_LIB)
TOP_FAST_LIBS     = $(FAST_LIB_FILES) $(RAM_LIB) $(TILE_VIEW_FAST)
TOP_TYP_LIBS      = $(TYPICAL_LIB_FILES) $(RAM_LIB) $(TILE_VIEW_TYP)

top_layout_env    = RESULTS_DIR=$(TOP) REPORTS_DIR=$(TOP)/reports \
                    LEVEL_DIR=flow/top LEVEL_SETTINGS=flow/top/settings.tcl \
                    DESIGN=wgu NETLIST=$(TOP)/1_synth.v SDC_FILE=$(TOP_SDC) \
                    LEF_FILES="$(TOP_LEF_FILES)" LIB_FILES="$(TOP_LIB_FILES)" \
                    DONT_USE="$(CELL_DONT_USE)" FAST_LIB_FILES="$(TOP_FAST_LIBS)" \
                    TYPICAL_LIB_FILES="$(TOP_TYP_LIBS)"

.PHONY: top top-synth top-floorplan top-place top-early top-check top-power-sources top-picture
.PHONY: top-cts top-route top-eco top-final top-gds top-signoff signoff-top
all: top
top: top-gds top-picture
top-synth: $(TOP)/1_synth.v
top-floorplan: $(TOP)/2_floorplan.odb
top-place: $(TOP)/3_place.odb
top-cts: $(TOP)/4_cts.odb
top-route: $(TOP)/5_2_route.odb
top-eco: $(TOP)/5_3_eco.odb
top-final: $(TOP)/6_final.odb
top-gds: $(TOP)/6_final.gds

# ----------------------------------------------------------------------------
# Tile abstract
# ----------------------------------------------------------------------------
$(TOP)/wgu_tile_abstract.lef: $(TILE)/6_final.odb flow/top/tile_abstract.tcl $(FLOW_HOOKS)/tile_abstract.tcl
	@mkdir -p $(TOP)/logs
	TILE_DB=$< TILE_ABSTRACT=$@ TILE_EDGE_DETAIL=1.0 \
	$(PNR_RUN) flow/top/tile_abstract.tcl 2>&1 | tee $(TOP)/logs/0_tile_abstract.log > /dev/null

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
$(TOP)/stamps/synth: $(TILE_VIEW_LIB) FORCE
	$(call content_stamp,$(TOP_RTL) $(TOP_SDC) $(GRADE_FILE) $(TILE_VIEW_LIB) $(RAM_LIB) tools/synth.tcl tools/tools.mk flow/common/platform.mk,$(SYNTH_DONT_USE))

$(TOP)/1_synth.v: $(TOP)/stamps/synth
	@mkdir -p $(TOP)/logs $(TOP)/reports
	SYNTH_TOP=wgu SYNTH_SOURCES="$(TOP_RTL)" SYNTH_SDC=$(TOP_SDC) \
	SYNTH_LIBS="$(SLOW_LIB_FILES)" SYNTH_EXTRA_LIBS="$(RAM_LIB) $(TILE_VIEW_LIB)" \
	SYNTH_BLACKBOXES=wgu_tile \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_NETLIST=$@ SYNTH_STAGES=$(TOP)/synth_stages \
	SYNTH_REPORTS=$(TOP)/reports THREADS=$(THREADS) \
	$(SYNTH_RUN) 2>&1 | tee $(TOP)/logs/1_synth.log > /dev/null

# ----------------------------------------------------------------------------
# Floorplan: tiles, macros, keep-out, taps, power grid, pins, scan flops
# ----------------------------------------------------------------------------
$(TOP)/stamps/floorplan: $(TOP)/1_synth.v $(TILE_VIEW_LEF) $(TILE_VIEW_LIB) FORCE
	$(call content_stamp,$(TOP)/1_synth.v $(TOP_SDC) $(GRADE_FILE) $(TOP_SETTINGS) $(TILE_VIEW_LEF) $(TILE_VIEW_LIB) flow/common/setup.tcl flow/common/scan_swap.tcl $(wildcard $(FLOW_HOOKS)/*.tcl $(FLOW_HOOKS)/top/*.tcl),$(TOP_LEF_FILES) $(TOP_LIB_FILES) $(CELL_DONT_USE))

$(TOP)/2_floorplan.odb: $(TOP)/stamps/floorplan
	@mkdir -p $(TOP)/logs
	$(top_layout_env) $(PNR_RUN) flow/top/floorplan.tcl 2>&1 | tee $(TOP)/logs/2_floorplan.log > /dev/null
	$(LOG_CHECK) $(TOP)/logs/2_floorplan.log
	@cat $(TOP)/reports/synth_stats.txt

# ----------------------------------------------------------------------------
# Scan chains, timing-driven placement, repair
# ----------------------------------------------------------------------------
$(TOP)/stamps/place: $(TOP)/2_floorplan.odb FORCE
	$(call content_stamp,$(TOP)/2_floorplan.odb $(TOP_SDC) $(GRADE_FILE) $(TOP_SETTINGS) flow/top/place.tcl flow/common/setup.tcl flow/common/regions.tcl flow/common/scan_stitch.tcl flow/common/spares.tcl flow/common/checks.tcl $(wildcard $(FLOW_HOOKS)/*.tcl $(FLOW_HOOKS)/top/*.tcl),$(TOP_LEF_FILES) $(TOP_LIB_FILES) $(CELL_DONT_USE))

$(TOP)/3_place.odb: $(TOP)/stamps/place
	@mkdir -p $(TOP)/logs
	$(top_layout_env) $(PNR_RUN) flow/top/place.tcl 2>&1 | tee $(TOP)/logs/3_place.log > /dev/null
	$(LOG_CHECK) $(TOP)/logs/3_place.log
	@cat $(TOP)/reports/place_summary.txt

$(TOP)/3_place.def $(TOP)/3_place.v: $(TOP)/3_place.odb ;

# ----------------------------------------------------------------------------
# Clock tree, hold and setup repair
# ----------------------------------------------------------------------------
TOP_LATE_SETTINGS := $(TOP_SETTINGS) flow/common/setup.tcl flow/common/regions.tcl flow/common/vt_upgrade.tcl flow/top/summary.tcl \
                     flow/top/clock_report.tcl $(wildcard $(FLOW_HOOKS)/*.tcl $(FLOW_HOOKS)/top/*.tcl)
TOP_LATE_VIEWS     = $(TOP_LEF_FILES) $(TOP_LIB_FILES) $(TOP_FAST_LIBS) $(CELL_DONT_USE)

# $(call top_stage,STAGE,SOURCE,SCRIPT[,FILES]) gives the stamp and the rule
# of a stage that reads the database SOURCE and writes STAGE.odb; FILES are
# further scripts that only this stage sources.
define top_stage
$(TOP)/stamps/$(1): $(TOP)/$(2).odb $$(TILE_VIEW_LIB) $$(TILE_VIEW_FAST) $$(TILE_VIEW_TYP) FORCE
	$$(call content_stamp,$(TOP)/$(2).odb $$(TOP_SDC) $(GRADE_FILE) $$(TOP_LATE_SETTINGS) flow/top/$(3) $(4) $$(TILE_VIEW_LIB) $$(TILE_VIEW_FAST),$$(TOP_LATE_VIEWS))

$(TOP)/$(1).odb: $(TOP)/stamps/$(1)
	@mkdir -p $(TOP)/logs
	$$(top_layout_env) $$(PNR_RUN) flow/top/$(3) 2>&1 | tee $(TOP)/logs/$(1).log > /dev/null
	$$(LOG_CHECK) $(TOP)/logs/$(1).log
	@cat $(TOP)/reports/$(1)_summary.txt
endef

$(eval $(call top_stage,4_cts,3_place,cts.tcl))
$(eval $(call top_stage,5_1_grt,4_cts,grt.tcl))
$(eval $(call top_stage,5_2_route,5_1_grt,route.tcl))
$(eval $(call top_stage,5_3_eco,5_2_route,eco.tcl,flow/top/port_clock.tcl))
$(eval $(call top_stage,6_final,5_3_eco,final.tcl))

$(TOP)/6_final.def $(TOP)/6_final.v $(TOP)/6_final.spef $(TOP)/wgu.lef: $(TOP)/6_final.odb ;

# ----------------------------------------------------------------------------
# GDS: the routed top with the cells' and the tile's layouts
# ----------------------------------------------------------------------------
# The buffer macro has no layout in the kit and stays an empty cell, a
# black box to the sign-off.
TILE_GDS         ?= $(TILE)/6_final.gds

$(TOP)/6_final.gds: $(TOP)/6_final.def $(TILE_GDS) flow/top/gds.py
	LEF_FILES="$(TOP_LEF_FILES)" GDS_FILES="$(CELL_GDS_FILES)" GDS_BLOCKS=$(TILE_GDS) \
	GDS_BLACK_BOXES=fakeram_256x128 LAYER_TECH=$(KLAYOUT_TECH) \
	GDS_DEF=$< GDS_OUT=$@ GDS_TOP=wgu \
	$(PYTHON) flow/top/gds.py 2>&1 | tee $(TOP)/logs/6_gds.log | tail -1

# ----------------------------------------------------------------------------
# Bump feed points for the static drop, from the floorplan's M9 straps
# ----------------------------------------------------------------------------
top-power-sources: $(TOP)/2_floorplan.odb
	$(top_layout_env) POWER_SOURCES=signoff/wgu_power.toml \
	$(PNR_RUN) flow/top/power_sources.tcl 2>&1 | tee $(TOP)/logs/power_sources.log | tail -1

# ----------------------------------------------------------------------------
# Picture of the routed top
# ----------------------------------------------------------------------------
top-picture: $(TOP)/reports/6_final.png

$(TOP)/reports/6_final.png: $(TOP)/6_final.def flow/common/floorplan_picture.py
	LEF_FILES="$(TOP_LEF_FILES)" PICTURE_DEF=$< PICTURE_PNG=$@ \
	$(PYTHON) flow/common/floorplan_picture.py > $(TOP)/logs/picture.log 2>&1

# Both floorplan pictures are made in build/ and copied to runs/, whose
# copies are committed for the README.
.PHONY: pictures
pictures: $(TILE)/reports/6_final.png $(TOP)/reports/6_final.png
	cp $(TILE)/reports/6_final.png runs/wgu_tile.png
	cp $(TOP)/reports/6_final.png runs/wgu.png

# ----------------------------------------------------------------------------
# Floorplan and scan targets of the specification
# ----------------------------------------------------------------------------
top_check_env     = LEVEL_DIR=flow/top LEVEL_SETTINGS=flow/top/settings.tcl \
                    CHECK_DB=$(TOP)/3_place.odb CHECK_X_STEP=0.576 \
                    CHECK_PIN_LAYERS="M4 M5 M6 M7" \
                    CHECK_TOP_LAYER=M7 CHECK_TOP_SUPPLY_LAYER=M9 \
                    CHECK_SCAN_CHAINS=13 CHECK_SCAN_MAX_LENGTH=1000 \
                    CHECK_KEEPOUT="274.128 0 304.128 30" \
                    CHECK_MACRO_ORIENTS="u_tile_[0-3]=R0 u_tile_[4-7]=MX *.u_high=R0 *.u_low=MY" \
                    CHECK_CHANNEL_MAX=12 CHECK_CHANNEL_MACROS="u_tile_*" \
                    CHECK_BAND_MACROS="*_pair_*"

top-check: $(TOP)/3_place.odb
	$(top_check_env) $(PNR_RUN) flow/check_floorplan.tcl 2>&1 | tee $(TOP)/logs/check_floorplan.log | sed -n '/^  \|^MISS\|^FLOORPLAN/p'

# ----------------------------------------------------------------------------
# Sign-off constraints and taps of the placed top
# ----------------------------------------------------------------------------
$(TOP)/stamps/early: $(TOP)/3_place.odb FORCE
	$(call content_stamp,$(TOP)/3_place.def constraints/wgu_func.sdc $(GRADE_FILE) constraints/wgu_shift.sdc $(TOP_LAYOUT_CONFIG) signoff/wgu.common.toml signoff/wgu.limits.toml signoff/wgu_power.toml $(TOP_LAYOUT_DESIGN),)

# The sign-off reads the tile's view at every corner.
$(TOP)/early.passed: $(TOP)/stamps/early $(TILE_VIEW_LIB) $(TILE_VIEW_FAST) $(TILE_VIEW_TYP)
	$(SIGNOFF) run $(TOP_LAYOUT_CONFIG) --early $(TOP)/3_place.def
	@touch $@

top-early: $(TOP)/early.passed

# ----------------------------------------------------------------------------
# Sign-off of the routed top
# ----------------------------------------------------------------------------
# The check of the levels reads the tile's own whole run of the same grade,
# so the tile is signed off first. The top's runs of the two grades go one
# after the other, since each takes much of the machine's memory.
TOP_GRADE_SIGNOFFS := $(addprefix top-signoff-,$(GRADES))
.PHONY: $(TOP_GRADE_SIGNOFFS)
top-signoff: $(TOP)/6_final.def $(TOP)/6_final.gds $(TOP)/1_synth.v $(TILE_VIEW_LIB) $(TILE_VIEW_FAST) $(TILE_VIEW_TYP)
	$(MAKE) -j1 $(TOP_GRADE_SIGNOFFS)

$(TOP_GRADE_SIGNOFFS): top-signoff-%:
	$(SIGNOFF) run signoff/wgu$(GRADE_SUFFIX.$*).toml

signoff-top: top-signoff
