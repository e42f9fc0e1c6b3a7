# ============================================================================
# Makefile : Eisenach-WGU build, layout and checks
# ============================================================================
# Each stage writes its database under build/<level>/ and is redone only when
# the content of its inputs changes: a stage's stamp file holds a hash of its
# inputs and settings, and is rewritten only when that hash changes.

SHELL            := /bin/bash
.SHELLFLAGS      := -o pipefail -c
.DEFAULT_GOAL    := all
.DELETE_ON_ERROR:

include tools/tools.mk
include flow/common/platform.mk
include flow/common/grades.mk

SIGNOFF          := signoff
PYTHON           ?= $(or $(PYTHON_EXE),python3)

export PLATFORM_DIR
export FLOW_COMMON := flow/common
export FLOW_HOOKS

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
# $(call content_stamp,FILES,SETTINGS) is the recipe of a stamp target that
# depends on FORCE and on the targets among FILES.
define content_stamp
	@mkdir -p $(@D)
	@{ echo '$(strip $(2))'; sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "inputs changed: $@"; fi
endef

.PHONY: all FORCE
FORCE:

# ============================================================================
# Tile (wgu_tile)
# ============================================================================
TILE             := build/wgu_tile
TILE_RTL         := rtl/wgu_pkg.sv rtl/wgu_clock_gate.sv rtl/wgu_full_adder.sv \
                    rtl/wgu_half_adder.sv rtl/wgu_csa_tree.sv rtl/wgu_tile_column.sv \
                    rtl/wgu_fp32_accum.sv rtl/wgu_result_shadow.sv rtl/wgu_tile.sv
TILE_SDC         := constraints/wgu_tile_func.sdc
# The early sign-off of the placed tile is at the grade the layout closes at.
TILE_LAYOUT_CONFIG := signoff/wgu_tile$(GRADE_SUFFIX.$(LAYOUT_GRADE)).toml
TILE_LAYOUT_DESIGN := designs/wgu_tile$(GRADE_SUFFIX.$(LAYOUT_GRADE)).json
TILE_SETTINGS    := flow/tile/settings.tcl flow/tile/pdn.tcl flow/tile/pins.order
LAYOUT_SETTINGS   = $(LEF_FILES) $(SLOW_LIB_FILES) $(CELL_DONT_USE) threads=$(TILE_THREADS)

tile_layout_env   = RESULTS_DIR=$(TILE) REPORTS_DIR=$(TILE)/reports \
                    LEVEL_DIR=flow/tile LEVEL_SETTINGS=flow/tile/settings.tcl \
                    DESIGN=wgu_tile NETLIST=$(TILE)/1_synth.v SDC_FILE=$(TILE_SDC) \
                    LEF_FILES="$(LEF_FILES)" LIB_FILES="$(SLOW_LIB_FILES)" \
                    FAST_LIB_FILES="$(FAST_LIB_FILES)" DONT_USE="$(CELL_DONT_USE)"

$(TILE)/%: PNR_THREADS = $(TILE_THREADS)

.PHONY: tile tile-synth tile-floorplan tile-place tile-equiv tile-check tile-early tile-picture
.PHONY: tile-cts tile-grt tile-route tile-eco tile-final tile-gds tile-signoff
all: tile
tile: tile-place tile-equiv tile-check tile-early tile-final tile-gds tile-views tile-picture
tile-synth: $(TILE)/1_synth.v
tile-floorplan: $(TILE)/2_floorplan.odb
tile-place: $(TILE)/3_place.odb
tile-equiv: $(TILE)/equiv/passed
tile-early: $(TILE)/early.passed
tile-cts: $(TILE)/4_cts.odb
tile-grt: $(TILE)/5_1_grt.odb
tile-route: $(TILE)/5_2_route.odb
tile-eco: $(TILE)/5_3_eco.odb
tile-final: $(TILE)/6_final.odb
tile-gds: $(TILE)/6_final.gds
tile-picture: $(TILE)/reports/6_final.png

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
$(TILE)/stamps/synth: FORCE
	$(call content_stamp,$(TILE_RTL) $(TILE_SDC) $(GRADE_FILE) tools/synth.tcl tools/tools.mk flow/common/platform.mk,$(SLOW_LIB_FILES) $(SYNTH_DONT_USE))

$(TILE)/1_synth.v: $(TILE)/stamps/synth
	@mkdir -p $(TILE)/logs $(TILE)/reports
	SYNTH_TOP=wgu_tile SYNTH_SOURCES="$(TILE_RTL)" SYNTH_SDC=$(TILE_SDC) \
	SYNTH_LIBS="$(SLOW_LIB_FILES)" SYNTH_EXTRA_LIBS= SYNTH_BLACKBOXES= \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_NETLIST=$@ SYNTH_STAGES=$(TILE)/synth_stages \
	SYNTH_REPORTS=$(TILE)/reports THREADS=$(THREADS) \
	$(SYNTH_RUN) 2>&1 | tee $(TILE)/logs/1_synth.log > /dev/null

# ----------------------------------------------------------------------------
# Floorplan: outline, taps, power grid, pins, scan flops
# ----------------------------------------------------------------------------
$(TILE)/stamps/floorplan: $(TILE)/1_synth.v FORCE
	$(call content_stamp,$(TILE)/1_synth.v $(TILE_SDC) $(GRADE_FILE) $(TILE_SETTINGS) $(addprefix flow/common/,setup.tcl floorplan.tcl pins.tcl scan_swap.tcl) $(wildcard $(FLOW_HOOKS)/*.tcl),$(LAYOUT_SETTINGS))

$(TILE)/2_floorplan.odb: $(TILE)/stamps/floorplan
	@mkdir -p $(TILE)/logs
	$(tile_layout_env) $(PNR_RUN) flow/common/floorplan.tcl 2>&1 | tee $(TILE)/logs/2_floorplan.log > /dev/null
	$(LOG_CHECK) $(TILE)/logs/2_floorplan.log

# ----------------------------------------------------------------------------
# Placement: scan chains, timing-driven placement, repair, checks
# ----------------------------------------------------------------------------
$(TILE)/stamps/place: $(TILE)/2_floorplan.odb FORCE
	$(call content_stamp,$(TILE)/2_floorplan.odb $(TILE_SDC) $(GRADE_FILE) $(TILE_SETTINGS) $(addprefix flow/common/,setup.tcl place.tcl scan_stitch.tcl spares.tcl checks.tcl) $(wildcard $(FLOW_HOOKS)/*.tcl),$(LAYOUT_SETTINGS))

$(TILE)/3_place.odb: $(TILE)/stamps/place
	@mkdir -p $(TILE)/logs
	$(tile_layout_env) $(PNR_RUN) flow/common/place.tcl 2>&1 | tee $(TILE)/logs/3_place.log > /dev/null
	$(LOG_CHECK) $(TILE)/logs/3_place.log
	@cat $(TILE)/reports/place_summary.txt

$(TILE)/3_place.def $(TILE)/3_place.v $(TILE)/3_place_functional.v: $(TILE)/3_place.odb ;

# ----------------------------------------------------------------------------
# Equivalence of the placed netlist with the RTL
# ----------------------------------------------------------------------------
$(TILE)/stamps/equiv: $(TILE)/3_place_functional.v FORCE
	$(call content_stamp,$(TILE)/3_place_functional.v $(TILE_RTL) tools/equiv.sh tools/tools.mk,$(SLOW_LIB_FILES))

$(TILE)/equiv/passed: $(TILE)/stamps/equiv
	@mkdir -p $(TILE)/logs
	rm -f $@
	EQUIV_DIR=$(TILE)/equiv EQUIV_TOP=wgu_tile EQUIV_RTL="$(TILE_RTL)" \
	EQUIV_NETLIST=$(TILE)/3_place_functional.v EQUIV_STAGES=$(TILE)/synth_stages \
	EQUIV_LIBS="$(SLOW_LIB_FILES)" EQUIV_CLOCKS=clk EQUIV_CONSTANTS=scan_en=0 \
	EQUIV_REMOVE=scan_out EQUIV_IGNORED="TAPCELL_ASAP7_75t_R" \
	EQUIV_WALL_S=$(EQUIV_WALL_S) THREADS=$(THREADS) \
	$(EQUIV_RUN) 2>&1 | tee $(TILE)/logs/4_equiv.log > /dev/null
	@tail -1 $(TILE)/logs/4_equiv.log
	@touch $@

# ----------------------------------------------------------------------------
# Floorplan and scan targets of the specification
# ----------------------------------------------------------------------------
tile_check_env    = LEVEL_DIR=flow/tile LEVEL_SETTINGS=flow/tile/settings.tcl \
                    CHECK_DB=$(TILE)/3_place.odb \
                    CHECK_UTILIZATION=0.58 CHECK_ASPECT=2.0 CHECK_X_STEP=0.576 \
                    CHECK_PIN_EDGE=south CHECK_PIN_LAYERS="M3 M5" \
                    CHECK_PIN_ORDER=flow/tile/pins.order \
                    CHECK_TOP_LAYER=M6 CHECK_TOP_SUPPLY_LAYER=M6 \
                    CHECK_SCAN_CHAINS=4 CHECK_SCAN_MAX_LENGTH=1000

.PHONY: tile-check
tile-check: PNR_THREADS = $(TILE_THREADS)
tile-check: $(TILE)/3_place.odb
	$(tile_check_env) $(PNR_RUN) flow/check_floorplan.tcl 2>&1 \
	    | tee $(TILE)/logs/check_floorplan.log | sed -n '/^  \|^MISS\|^FLOORPLAN/p'

# ----------------------------------------------------------------------------
# Sign-off constraints and taps of the placed tile
# ----------------------------------------------------------------------------
$(TILE)/stamps/early: $(TILE)/3_place.def FORCE
	$(call content_stamp,$(TILE)/3_place.def $(TILE_SDC) $(GRADE_FILE) constraints/wgu_tile_shift.sdc $(TILE_LAYOUT_CONFIG) signoff/wgu_tile.common.toml signoff/wgu_tile.limits.toml $(TILE_LAYOUT_DESIGN),)

$(TILE)/early.passed: $(TILE)/stamps/early
	rm -f $@
	$(SIGNOFF) run $(TILE_LAYOUT_CONFIG) --early $(TILE)/3_place.def
	@touch $@

# ----------------------------------------------------------------------------
# Clock tree, global route, detailed route, ECO and fill
# ----------------------------------------------------------------------------
# $(call tile_stage,STAGE,SOURCE,SCRIPTS) gives the stamp and the rule of a
# stage that reads the database SOURCE and writes STAGE.odb.
TILE_STAGE_COMMON := setup.tcl summary.tcl checks.tcl

define tile_stage
$(TILE)/stamps/$(1): $(TILE)/$(2).odb FORCE
	$$(call content_stamp,$(TILE)/$(2).odb $(TILE_SDC) $(GRADE_FILE) $(TILE_SETTINGS) $(addprefix flow/common/,$(TILE_STAGE_COMMON) $(3)) $$(wildcard $$(FLOW_HOOKS)/*.tcl),$$(LAYOUT_SETTINGS) $$(FAST_LIB_FILES))

$(TILE)/$(1).odb: $(TILE)/stamps/$(1)
	@mkdir -p $(TILE)/logs
	$$(tile_layout_env) $$(PNR_RUN) flow/common/$(firstword $(3)) 2>&1 | tee $(TILE)/logs/$(1).log > /dev/null
	$$(LOG_CHECK) $(TILE)/logs/$(1).log
	@cat $(TILE)/reports/$(1)_summary.txt
endef

$(eval $(call tile_stage,4_cts,3_place,cts.tcl clock_report.tcl))
$(eval $(call tile_stage,5_1_grt,4_cts,grt.tcl))
$(eval $(call tile_stage,5_2_route,5_1_grt,route.tcl))
$(eval $(call tile_stage,5_3_eco,5_2_route,eco.tcl))
$(eval $(call tile_stage,6_final,5_3_eco,final.tcl clock_report.tcl))

$(TILE)/6_final.def $(TILE)/6_final.v $(TILE)/6_final.spef: $(TILE)/6_final.odb ;

# ----------------------------------------------------------------------------
# GDS: the routed tile merged with the cells' layouts
# ----------------------------------------------------------------------------
$(TILE)/6_final.gds: $(TILE)/6_final.def flow/common/gds.py
	LEF_FILES="$(LEF_FILES)" GDS_FILES="$(CELL_GDS_FILES)" LAYER_TECH=$(KLAYOUT_TECH) \
	GDS_DEF=$< GDS_OUT=$@ GDS_TOP=wgu_tile \
	$(PYTHON) flow/common/gds.py 2>&1 | tee $(TILE)/logs/6_gds.log | tail -2

# ----------------------------------------------------------------------------
# Views for the top: abstract and timing models of the routed tile
# ----------------------------------------------------------------------------
# Each Liberty view is written in a session with its own corner loaded, from
# the routed tile with extracted wires and the propagated clock, so that the
# tile's clock latency is in its arcs.
TILE_VIEW_SOURCE := 6_final

$(TILE)/stamps/views: $(TILE)/$(TILE_VIEW_SOURCE).odb FORCE
	$(call content_stamp,$(TILE)/$(TILE_VIEW_SOURCE).odb $(TILE_SDC) $(GRADE_FILE) flow/common/views.tcl flow/common/setup.tcl $(wildcard $(FLOW_HOOKS)/*.tcl),$(LAYOUT_SETTINGS) $(FAST_LIB_FILES) $(TYPICAL_LIB_FILES))

$(TILE)/wgu_tile.lef $(TILE)/wgu_tile_slow.lib: $(TILE)/stamps/views
	$(tile_layout_env) VIEW_SOURCE=$(TILE_VIEW_SOURCE) VIEW_ROUTED=1 VIEW_NAME=wgu_tile_slow \
	VIEW_LIB=$(TILE)/wgu_tile_slow.lib VIEW_LEF=$(TILE)/wgu_tile.lef \
	$(PNR_RUN) flow/common/views.tcl 2>&1 | tee $(TILE)/logs/7_views_slow.log > /dev/null
	$(LOG_CHECK) $(TILE)/logs/7_views_slow.log

$(TILE)/wgu_tile_fast.lib: $(TILE)/stamps/views
	$(tile_layout_env) LIB_FILES="$(FAST_LIB_FILES)" VIEW_SOURCE=$(TILE_VIEW_SOURCE) VIEW_ROUTED=1 \
	VIEW_NAME=wgu_tile_fast VIEW_LIB=$@ \
	$(PNR_RUN) flow/common/views.tcl 2>&1 | tee $(TILE)/logs/7_views_fast.log > /dev/null
	$(LOG_CHECK) $(TILE)/logs/7_views_fast.log

$(TILE)/wgu_tile_typical.lib: $(TILE)/stamps/views
	$(tile_layout_env) LIB_FILES="$(TYPICAL_LIB_FILES)" VIEW_SOURCE=$(TILE_VIEW_SOURCE) VIEW_ROUTED=1 \
	VIEW_NAME=wgu_tile_typical VIEW_LIB=$@ \
	$(PNR_RUN) flow/common/views.tcl 2>&1 | tee $(TILE)/logs/7_views_typical.log > /dev/null
	$(LOG_CHECK) $(TILE)/logs/7_views_typical.log

.PHONY: tile-views
tile-views: $(TILE)/wgu_tile.lef $(TILE)/wgu_tile_slow.lib $(TILE)/wgu_tile_fast.lib $(TILE)/wgu_tile_typical.lib

# ----------------------------------------------------------------------------
# Pictures of the placed and the routed tile
# ----------------------------------------------------------------------------
$(TILE)/reports/3_place.png: $(TILE)/3_place.def flow/common/picture.py
	LEF_FILES="$(LEF_FILES)" PICTURE_DEF=$(TILE)/3_place.def PICTURE_PNG=$@ \
	$(PYTHON) flow/common/picture.py > $(TILE)/logs/picture.log 2>&1

# The routed tile is drawn as a floorplan, its cells coloured by unit.
# runs/wgu_tile.png is the committed copy (make pictures).
$(TILE)/reports/6_final.png: $(TILE)/6_final.def flow/common/floorplan_picture.py
	LEF_FILES="$(LEF_FILES)" PICTURE_DEF=$< PICTURE_PNG=$@ \
	$(PYTHON) flow/common/floorplan_picture.py > $(TILE)/logs/picture_final.log 2>&1

# ----------------------------------------------------------------------------
# Static drop of the tile's grid
# ----------------------------------------------------------------------------
# The tile's share of the specification's 3% per rail is 0.5%. Every net
# toggles in half the cycles, the most that random operand data gives without
# glitches. Propagated activity is not used: through the compressor trees it
# counts glitches, up to 24 toggles a cycle.
.PHONY: tile-ir
tile-ir: PNR_THREADS = $(TILE_THREADS)
tile-ir: $(TILE)/6_final.odb
	$(tile_layout_env) LIB_FILES="$(TYPICAL_LIB_FILES)" IR_ACTIVITY=0.5 IR_SUPPLY=0.7 IR_LIMIT_PCT=0.5 \
	$(PNR_RUN) flow/common/ir.tcl 2>&1 | tee $(TILE)/logs/8_ir.log > /dev/null
	@cat $(TILE)/reports/ir.txt

# ----------------------------------------------------------------------------
# Sign-off of the tile
# ----------------------------------------------------------------------------
# One whole run for each grade on the one layout, side by side: each writes
# build/signoff/ under its configuration's name.
TILE_GRADE_SIGNOFFS := $(addprefix tile-signoff-,$(GRADES))
.PHONY: $(TILE_GRADE_SIGNOFFS)
tile-signoff: $(TILE)/6_final.def $(TILE)/6_final.gds $(TILE)/1_synth.v
	$(MAKE) -j2 $(TILE_GRADE_SIGNOFFS)

$(TILE_GRADE_SIGNOFFS): tile-signoff-%:
	$(SIGNOFF) run signoff/wgu_tile$(GRADE_SUFFIX.$*).toml

# ============================================================================
# Top (wgu)
# ============================================================================
# The top's own make file defines its stages, with 'top' for all of them, and
# top-early and top-check for continuous integration.
-include flow/top/top.mk

ifneq ($(wildcard flow/top/top.mk),)
all: top
endif

# ============================================================================
# Hand-off views of both levels
# ============================================================================
include flow/views.mk

# ============================================================================
# Sign-off of every level
# ============================================================================
# The tile is signed off first at both grades, since the top's check of its
# levels needs the tile's passing run of the same grade on the same GDS and
# RTL; the top's layout and views are built beside the tile's runs. Then the
# top at both grades, and then the own checks, which read each grade's runs:
# netlists, parasitics and static drop. The tile's power windows run beside
# the top's whole runs, and the top's windows after them, each top window
# naming the tile's run of the same window and grade.
.PHONY: signoff
signoff:
	$(MAKE) -j2 tile-signoff top-handoff
	$(MAKE) -j2 signoff-top signoff-tile-windows
	$(MAKE) -j2 signoff-top-windows
	$(MAKE) checks

# ----------------------------------------------------------------------------
# Power windows of both levels (power check only)
# ----------------------------------------------------------------------------
# The steady state and the idle stretch of the workload at each grade, one
# configuration each, written by checks/power_windows.py. Each runs the
# power check alone into its own folder.
WINDOWS            := steady idle
TILE_WINDOW_RUNS   := $(foreach g,$(GRADES),$(foreach w,$(WINDOWS),wgu_tile$(GRADE_SUFFIX.$g)_$w))
TOP_WINDOW_RUNS    := $(foreach g,$(GRADES),$(foreach w,$(WINDOWS),wgu$(GRADE_SUFFIX.$g)_$w))

.PHONY: signoff-tile-windows signoff-top-windows $(addprefix window-,$(TILE_WINDOW_RUNS) $(TOP_WINDOW_RUNS))
signoff-tile-windows:
	$(MAKE) -j1 $(addprefix window-,$(TILE_WINDOW_RUNS))
signoff-top-windows:
	$(MAKE) $(addprefix window-,$(TOP_WINDOW_RUNS))

$(addprefix window-,$(TILE_WINDOW_RUNS) $(TOP_WINDOW_RUNS)): window-%:
	$(SIGNOFF) run signoff/$*.toml --only power --out build/signoff/$*

# ============================================================================
# Own checks of the specification's targets
# ============================================================================
include checks/checks.mk

# ============================================================================
# Reference model cases and unit benches
# ============================================================================
include tests/tests.mk

# ============================================================================
# Metal-only trials on copies of the released levels
# ============================================================================
include flow/trials.mk

# ============================================================================
# Continuous integration
# ============================================================================
# Run with make -k -j3, so that one failure does not hide the others and the
# two sign-off runs go side by side with the flow.
CI               := build/ci
CI_CHECKS        := lock,design,bench,mutants,coverage
# The 1.2 GHz grade's configurations run the bench at their own period; the
# mutants and coverage do not depend on the period and run once.
CI_GRADE_CHECKS  := lock,design,bench

.PHONY: ci ci-tile-signoff ci-top-signoff ci-tile-signoff-g1200 ci-top-signoff-g1200 ci-flow
ci: ci-tile-signoff ci-top-signoff ci-tile-signoff-g1200 ci-top-signoff-g1200 ci-flow tests

ci-tile-signoff:
	$(SIGNOFF) run signoff/wgu_tile.toml --only $(CI_CHECKS) --out $(CI)/signoff_wgu_tile

ci-top-signoff:
	$(SIGNOFF) run signoff/wgu.toml --only $(CI_CHECKS) --out $(CI)/signoff_wgu

ci-tile-signoff-g1200:
	$(SIGNOFF) run signoff/wgu_tile_g1200.toml --only $(CI_GRADE_CHECKS) --out $(CI)/signoff_wgu_tile_g1200

ci-top-signoff-g1200:
	$(SIGNOFF) run signoff/wgu_g1200.toml --only $(CI_GRADE_CHECKS) --out $(CI)/signoff_wgu_g1200

# The tile through placement with its equivalence, floorplan check and early
# sign-off; the top through placement on the tile's views, with its early
# sign-off and floorplan check.
ci-flow: tile-place tile-equiv tile-check tile-early top-early top-check
