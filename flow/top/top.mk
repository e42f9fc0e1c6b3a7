# ============================================================================
# top.mk : top level stages, early sign-off and floorplan check
# ============================================================================

TOP              := build/wgu
TOP_RTL          := rtl/wgu_pkg.sv rtl/wgu_clock_gate.sv \
                    $(sort $(filter-out $(TILE_RTL) rtl/wgu.sv,$(wildcard rtl/wgu_*.sv))) \
                    rtl/wgu_tile.sv rtl/wgu.sv
TOP_SDC          := constraints/wgu_func.sdc
TOP_SETTINGS     := flow/top/settings.tcl flow/top/floorplan.tcl flow/top/pdn.tcl \
                    flow/top/pins.tcl flow/top/wgu.pins

# The tile is a hardened block: its outline and pins from its LEF, its
# timing from its slow Liberty view.
TILE_VIEW_LEF    ?= $(TILE)/wgu_tile.lef
TILE_VIEW_LIB    ?= $(TILE)/wgu_tile_slow.lib
RAM_LEF          := $(ASAP7_LEF_DIR)/fakeram_256x128.lef
RAM_LIB          := $(ASAP7_LIB_DIR)/fakeram_256x128.lib

TOP_LEF_FILES     = $(LEF_FILES) $(RAM_LEF) $(TILE_VIEW_LEF)
TOP_LIB_FILES     = $(SLOW_LIB_FILES) $(RAM_LIB) $(TILE_VIEW_LIB)

top_layout_env    = RESULTS_DIR=$(TOP) REPORTS_DIR=$(TOP)/reports \
                    LEVEL_DIR=flow/top LEVEL_SETTINGS=flow/top/settings.tcl \
                    DESIGN=wgu NETLIST=$(TOP)/1_synth.v SDC_FILE=$(TOP_SDC) \
                    LEF_FILES="$(TOP_LEF_FILES)" LIB_FILES="$(TOP_LIB_FILES)" \
                    DONT_USE="$(CELL_DONT_USE)"

.PHONY: top top-synth top-floorplan top-place top-early top-check top-power-sources top-picture
all: top
top: top-place
top-synth: $(TOP)/1_synth.v
top-floorplan: $(TOP)/2_floorplan.odb
top-place: $(TOP)/3_place.odb

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
$(TOP)/stamps/synth: $(TILE_VIEW_LIB) FORCE
	$(call content_stamp,$(TOP_RTL) $(TOP_SDC) $(TILE_VIEW_LIB) $(RAM_LIB) tools/synth.tcl tools/tools.mk flow/common/platform.mk,$(SYNTH_DONT_USE))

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
	$(call content_stamp,$(TOP)/1_synth.v $(TOP_SDC) $(TOP_SETTINGS) $(TILE_VIEW_LEF) $(TILE_VIEW_LIB) flow/common/setup.tcl flow/common/scan_swap.tcl $(wildcard $(FLOW_HOOKS)/*.tcl),$(TOP_LEF_FILES) $(TOP_LIB_FILES) $(CELL_DONT_USE))

$(TOP)/2_floorplan.odb: $(TOP)/stamps/floorplan
	@mkdir -p $(TOP)/logs
	$(top_layout_env) $(PNR_RUN) flow/top/floorplan.tcl 2>&1 | tee $(TOP)/logs/2_floorplan.log > /dev/null
	$(LOG_CHECK) $(TOP)/logs/2_floorplan.log
	@cat $(TOP)/reports/synth_stats.txt

# ----------------------------------------------------------------------------
# Scan chains, timing-driven placement, repair
# ----------------------------------------------------------------------------
$(TOP)/stamps/place: $(TOP)/2_floorplan.odb FORCE
	$(call content_stamp,$(TOP)/2_floorplan.odb $(TOP_SDC) $(TOP_SETTINGS) flow/top/place.tcl flow/common/setup.tcl flow/common/scan_stitch.tcl flow/common/checks.tcl $(wildcard $(FLOW_HOOKS)/*.tcl),$(TOP_LEF_FILES) $(TOP_LIB_FILES) $(CELL_DONT_USE))

$(TOP)/3_place.odb: $(TOP)/stamps/place
	@mkdir -p $(TOP)/logs
	$(top_layout_env) $(PNR_RUN) flow/top/place.tcl 2>&1 | tee $(TOP)/logs/3_place.log > /dev/null
	$(LOG_CHECK) $(TOP)/logs/3_place.log
	@cat $(TOP)/reports/place_summary.txt

$(TOP)/3_place.def $(TOP)/3_place.v: $(TOP)/3_place.odb ;

# ----------------------------------------------------------------------------
# Bump feed points for the static drop, from the floorplan's M9 straps
# ----------------------------------------------------------------------------
top-power-sources: $(TOP)/2_floorplan.odb
	$(top_layout_env) POWER_SOURCES=signoff/wgu_power.toml \
	$(PNR_RUN) flow/top/power_sources.tcl 2>&1 | tee $(TOP)/logs/power_sources.log | tail -1

# ----------------------------------------------------------------------------
# Picture of the placed top
# ----------------------------------------------------------------------------
top-picture: $(TOP)/reports/3_place.png

$(TOP)/reports/3_place.png: $(TOP)/3_place.def flow/top/picture.tcl
	QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=$(abspath $(TOP))/runtime \
	PICTURE_LEFS="$(abspath $(TOP_LEF_FILES))" PICTURE_DEF=$(abspath $<) \
	PICTURE_PNG=$(abspath $@) PICTURE_WIDTH=1400 \
	openroad -no_splash -exit flow/top/picture.tcl > $(TOP)/logs/picture.log 2>&1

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
                    CHECK_BAND="0 112.32 304.128 196.32"

top-check: $(TOP)/3_place.odb
	$(top_check_env) $(PNR_RUN) flow/check_floorplan.tcl 2>&1 | tee $(TOP)/logs/check_floorplan.log | sed -n '/^  \|^MISS\|^FLOORPLAN/p'

# ----------------------------------------------------------------------------
# Sign-off constraints and taps of the placed top
# ----------------------------------------------------------------------------
$(TOP)/stamps/early: $(TOP)/3_place.odb FORCE
	$(call content_stamp,$(TOP)/3_place.def constraints/wgu_func.sdc constraints/wgu_shift.sdc signoff/wgu.toml signoff/wgu.limits.toml signoff/wgu_power.toml designs/wgu.json,)

$(TOP)/early.passed: $(TOP)/stamps/early
	$(SIGNOFF) run signoff/wgu.toml --early $(TOP)/3_place.def
	@touch $@

top-early: $(TOP)/early.passed
