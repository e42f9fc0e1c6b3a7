# ============================================================================
# trials.mk : metal-only changes tried on copies of the released levels
# ============================================================================
# A trial reads a level's released files and writes only into its own
# folder. The released files are not prerequisites, so that a trial never
# starts a stage of the release: their content is hashed into a stamp
# instead. A trial's ID differs from the one that the release's benches
# check, so no release target names a trial.

TRIAL_TILE_BASE  ?= $(TILE)
TRIAL_TOP_BASE   ?= $(TOP)

# The tile's views that a top trial is timed, merged and signed off with
TRIAL_TILE_LEF   ?= $(TILE_VIEW_LEF)
TRIAL_TILE_GDS   ?= $(TILE_GDS)
TRIAL_TILE_SLOW  ?= $(TILE_VIEW_LIB)
TRIAL_TILE_FAST  ?= $(TILE_VIEW_FAST)
TRIAL_TILE_TYP   ?= $(TILE_VIEW_TYP)

TRIAL_CHECKS     := frozen,equiv,slack,routing,drc,lvs
TRIAL_SCRIPTS    := flow/common/metal_eco.tcl flow/common/eco_slack.tcl flow/common/setup.tcl \
                    $(wildcard $(FLOW_HOOKS)/*.tcl)

.PHONY: trials

# ----------------------------------------------------------------------------
# Released start of a trial
# ----------------------------------------------------------------------------
# $(call trial_start,FOLDER,BASE,FILES) copies the release's DEF, which the
# frozen check compares with, and hashes the release's database and FILES.
define trial_start
$(1)/stamps/base: FORCE
	$$(call content_stamp,$(2)/6_final.odb $(2)/6_final.def $(2)/1_synth.v $(3),)

$(1)/start.def: $(1)/stamps/base
	cp $(2)/6_final.def $$@

$(1)/release_synth.v: $(1)/stamps/base
	cp $(2)/1_synth.v $$@
endef

# ----------------------------------------------------------------------------
# Resynthesis of a functional change
# ----------------------------------------------------------------------------
# $(call trial_rtl,FOLDER,DIFF) copies rtl/ and the unit benches and applies
# the trial's committed diff to the copies.
define trial_rtl
$(1)/rtl.patched: $(wildcard rtl/*.sv tests/unit/*.sv) $(2)
	rm -rf $(1)/rtl $(1)/tests
	mkdir -p $(1)/tests
	cp -r rtl $(1)/rtl
	cp -r tests/unit $(1)/tests/unit
	patch -p1 --no-backup-if-mismatch -d $(1) < $(2)
	@touch $$@
endef

# ============================================================================
# Tile
# ============================================================================
# $(call tile_trial,NAME,FOLDER,NETLIST): the stage, GDS and views of a tile
# trial. NETLIST is the netlist that the sign-off proves the layout against.
define tile_trial
$(call trial_start,$(2),$(TRIAL_TILE_BASE),)

$(2)/%: PNR_THREADS = $(TILE_THREADS)

$(2)/reports/start_slack.txt: $(2)/stamps/base $(TRIAL_SCRIPTS) $(TILE_SDC)
	@mkdir -p $(2)/logs $(2)/reports
	$$(tile_layout_env) RESULTS_DIR=$(2) REPORTS_DIR=$(2)/reports ECO_START=$(TRIAL_TILE_BASE)/6_final.odb \
	$$(PNR_RUN) flow/common/eco_slack.tcl 2>&1 | tee $(2)/logs/eco_slack.log > /dev/null
	$$(LOG_CHECK) $(2)/logs/eco_slack.log

$(2)/6_final.odb: $(2)/stamps/base trials/$(1).eco $(TRIAL_SCRIPTS) $(TILE_SDC) $(TILE_SETTINGS)
	@mkdir -p $(2)/logs $(2)/reports
	$$(tile_layout_env) RESULTS_DIR=$(2) REPORTS_DIR=$(2)/reports ECO_START=$(TRIAL_TILE_BASE)/6_final.odb \
	ECO_PATCH=trials/$(1).eco $$(PNR_RUN) flow/common/metal_eco.tcl 2>&1 | tee $(2)/logs/metal_eco.log > /dev/null
	$$(LOG_CHECK) $(2)/logs/metal_eco.log

$(2)/6_final.def $(2)/6_final.v $(2)/6_final.spef: $(2)/6_final.odb ;

$(2)/reports/def_diff.txt: $(2)/start.def $(2)/6_final.def flow/common/def_diff.py
	$$(PYTHON) flow/common/def_diff.py $(2)/start.def $(2)/6_final.def $$@

$(2)/6_final.gds: $(2)/6_final.def flow/common/gds.py
	LEF_FILES="$$(LEF_FILES)" GDS_FILES="$$(CELL_GDS_FILES)" LAYER_TECH=$$(KLAYOUT_TECH) \
	GDS_DEF=$$< GDS_OUT=$$@ GDS_TOP=wgu_tile \
	$$(PYTHON) flow/common/gds.py 2>&1 | tee $(2)/logs/6_gds.log | tail -1

$(2)/wgu_tile.lef $(2)/wgu_tile_slow.lib: $(2)/6_final.odb flow/common/views.tcl
	$$(tile_layout_env) RESULTS_DIR=$(2) REPORTS_DIR=$(2)/reports VIEW_SOURCE=6_final VIEW_ROUTED=1 \
	VIEW_NAME=wgu_tile_slow VIEW_LIB=$(2)/wgu_tile_slow.lib VIEW_LEF=$(2)/wgu_tile.lef \
	$$(PNR_RUN) flow/common/views.tcl 2>&1 | tee $(2)/logs/7_views_slow.log > /dev/null
	$$(LOG_CHECK) $(2)/logs/7_views_slow.log

$(2)/wgu_tile_fast.lib $(2)/wgu_tile_typical.lib: $(2)/wgu_tile_%.lib: $(2)/6_final.odb flow/common/views.tcl
	$$(tile_layout_env) RESULTS_DIR=$(2) REPORTS_DIR=$(2)/reports LIB_FILES="$$($$(if $$(filter fast,$$*),FAST,TYPICAL)_LIB_FILES)" \
	VIEW_SOURCE=6_final VIEW_ROUTED=1 VIEW_NAME=wgu_tile_$$* VIEW_LIB=$$@ \
	$$(PNR_RUN) flow/common/views.tcl 2>&1 | tee $(2)/logs/7_views_$$*.log > /dev/null
	$$(LOG_CHECK) $(2)/logs/7_views_$$*.log

$(2)/wgu_tile_abstract.lef: $(2)/6_final.odb flow/top/tile_abstract.tcl $(FLOW_HOOKS)/tile_abstract.tcl
	TILE_DB=$$< TILE_ABSTRACT=$$@ TILE_EDGE_DETAIL=1.0 \
	$$(PNR_RUN) flow/top/tile_abstract.tcl 2>&1 | tee $(2)/logs/7_views_abstract.log > /dev/null
	@test -s $$@

$(2)/reports/eco_report.txt: $(2)/reports/start_slack.txt $(2)/6_final.odb $(2)/reports/def_diff.txt
	cat $(2)/reports/start_slack.txt $(2)/reports/eco.txt $(2)/reports/def_diff.txt > $$@

.PHONY: trial-$(1) trial-$(1)-signoff
trials: trial-$(1)
trial-$(1): $(2)/reports/eco_report.txt $(2)/6_final.gds $(2)/1_synth.v $(2)/wgu_tile_abstract.lef \
            $(addprefix $(2)/,wgu_tile.lef wgu_tile_slow.lib wgu_tile_fast.lib wgu_tile_typical.lib)
	@sed -n '/^before\|^after\|^nets_rerouted\|^cells_used\|^router\|^wiring\|^run_seconds\|^layers changed/p' $$<

trial-$(1)-signoff: trial-$(1)
	$$(SIGNOFF) run trials/$(1).toml --only $$(TRIAL_CHECKS) --out $(2)/signoff
endef

# ----------------------------------------------------------------------------
# Tile trials
# ----------------------------------------------------------------------------
# The trial's netlist is the tile's changed RTL, synthesized in its folder
# with the tile's settings.
TRIAL_TILE       := build/trial_wgu_tile

$(eval $(call tile_trial,tile,$(TRIAL_TILE)))
$(eval $(call trial_rtl,$(TRIAL_TILE),trials/tile.diff))

$(TRIAL_TILE)/1_synth.v: $(TRIAL_TILE)/rtl.patched tools/synth.tcl tools/tools.mk flow/common/platform.mk $(TILE_SDC)
	@mkdir -p $(TRIAL_TILE)/logs $(TRIAL_TILE)/reports
	SYNTH_TOP=wgu_tile SYNTH_SOURCES="$(addprefix $(TRIAL_TILE)/,$(TILE_RTL))" SYNTH_SDC=$(TILE_SDC) \
	SYNTH_LIBS="$(SLOW_LIB_FILES)" SYNTH_EXTRA_LIBS= SYNTH_BLACKBOXES= \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_NETLIST=$@ SYNTH_STAGES=$(TRIAL_TILE)/synth_stages \
	SYNTH_REPORTS=$(TRIAL_TILE)/reports THREADS=$(THREADS) \
	$(SYNTH_RUN) 2>&1 | tee $(TRIAL_TILE)/logs/1_synth.log > /dev/null

$(TRIAL_TILE)/reports/changed_registers.txt: $(TRIAL_TILE)/release_synth.v $(TRIAL_TILE)/1_synth.v flow/common/cone_diff.py
	$(PYTHON) flow/common/cone_diff.py $(SLOW_LIB_FILES) -- $(TRIAL_TILE)/release_synth.v $(TRIAL_TILE)/1_synth.v > $@
	@cat $@

trial-tile: $(TRIAL_TILE)/reports/changed_registers.txt

# ============================================================================
# Top
# ============================================================================
TRIAL_TILE_VIEWS := $(TRIAL_TILE_LEF) $(TRIAL_TILE_GDS) $(TRIAL_TILE_SLOW) $(TRIAL_TILE_FAST) $(TRIAL_TILE_TYP)

# The copies of the tile's views in FOLDER/tile/ keep each top trial with the
# views that it was built with.
trial_top_lefs    = $(LEF_FILES) $(RAM_LEF) $(1)/tile/wgu_tile_abstract.lef
trial_top_env     = RESULTS_DIR=$(1) REPORTS_DIR=$(1)/reports \
                    LEVEL_DIR=flow/top LEVEL_SETTINGS=flow/top/settings.tcl \
                    DESIGN=wgu SDC_FILE=$(TOP_SDC) DONT_USE="$(CELL_DONT_USE)" \
                    LEF_FILES="$(call trial_top_lefs,$(1))" \
                    LIB_FILES="$(SLOW_LIB_FILES) $(RAM_LIB) $(1)/tile/wgu_tile_slow.lib" \
                    FAST_LIB_FILES="$(FAST_LIB_FILES) $(RAM_LIB) $(1)/tile/wgu_tile_fast.lib" \
                    TYPICAL_LIB_FILES="$(TYPICAL_LIB_FILES) $(RAM_LIB) $(1)/tile/wgu_tile_typical.lib"

# $(call top_trial,NAME,FOLDER): the stage, GDS and views of a top trial
define top_trial
$(call trial_start,$(2),$(TRIAL_TOP_BASE),$(TRIAL_TILE_VIEWS))

$(2)/tile/copied: $(2)/stamps/base
	@mkdir -p $(2)/tile
	cp $(TRIAL_TILE_LEF) $(2)/tile/wgu_tile_abstract.lef
	cp $(TRIAL_TILE_GDS) $(2)/tile/6_final.gds
	cp $(TRIAL_TILE_SLOW) $(2)/tile/wgu_tile_slow.lib
	cp $(TRIAL_TILE_FAST) $(2)/tile/wgu_tile_fast.lib
	cp $(TRIAL_TILE_TYP) $(2)/tile/wgu_tile_typical.lib
	@touch $$@

$(2)/reports/start_slack.txt: $(2)/tile/copied $(TRIAL_SCRIPTS) $(TOP_SDC)
	@mkdir -p $(2)/logs $(2)/reports
	$$(call trial_top_env,$(2)) ECO_START=$(TRIAL_TOP_BASE)/6_final.odb \
	$$(PNR_RUN) flow/common/eco_slack.tcl 2>&1 | tee $(2)/logs/eco_slack.log > /dev/null
	$$(LOG_CHECK) $(2)/logs/eco_slack.log

$(2)/6_final.odb: $(2)/tile/copied trials/$(1).eco $(TRIAL_SCRIPTS) $(TOP_SDC) $(TOP_SETTINGS)
	@mkdir -p $(2)/logs $(2)/reports
	$$(call trial_top_env,$(2)) ECO_START=$(TRIAL_TOP_BASE)/6_final.odb ECO_PATCH=trials/$(1).eco \
	$$(PNR_RUN) flow/common/metal_eco.tcl 2>&1 | tee $(2)/logs/metal_eco.log > /dev/null
	$$(LOG_CHECK) $(2)/logs/metal_eco.log

$(2)/6_final.def $(2)/6_final.v $(2)/wgu.lef: $(2)/6_final.odb ;

$(2)/reports/def_diff.txt: $(2)/start.def $(2)/6_final.def flow/common/def_diff.py
	$$(PYTHON) flow/common/def_diff.py $(2)/start.def $(2)/6_final.def $$@

$(2)/6_final.gds: $(2)/6_final.def $(2)/tile/copied flow/top/gds.py
	LEF_FILES="$$(call trial_top_lefs,$(2))" GDS_FILES="$$(CELL_GDS_FILES)" GDS_BLOCKS=$(2)/tile/6_final.gds \
	GDS_BLACK_BOXES=fakeram_256x128 LAYER_TECH=$$(KLAYOUT_TECH) \
	GDS_DEF=$$< GDS_OUT=$$@ GDS_TOP=wgu \
	$$(PYTHON) flow/top/gds.py 2>&1 | tee $(2)/logs/6_gds.log | tail -1

# Views as flow/views.mk builds them, one corner a session
$(2)/views/wgu.spef: $(2)/6_final.def flow/common/extract.tcl
	@mkdir -p $$(@D)
	LEF_FILES="$$(call trial_top_lefs,$(2))" EXTRACT_DEF=$$< EXTRACT_SPEF=$$@ \
	$$(OPENROAD_RUN) flow/common/extract.tcl 2>&1 | tee $(2)/logs/8_extract.log > /dev/null
	@test -s $$@

$(2)/views/wgu_slow.lib $(2)/views/wgu_fast.lib $(2)/views/wgu_typical.lib: $(2)/views/wgu_%.lib: \
        $(2)/6_final.odb $(2)/views/wgu.spef flow/top/views.tcl
	$$(call trial_top_env,$(2)) LIB_FILES="$$($$(if $$(filter slow,$$*),SLOW,$$(if $$(filter fast,$$*),FAST,TYPICAL))_LIB_FILES) $$(RAM_LIB) $(2)/tile/wgu_tile_$$*.lib" \
	VIEW_NAME=wgu_$$* VIEW_LIB=$$@ VIEW_WORK=$(2)/views VIEW_SPEF=$(2)/views/wgu.spef \
	$$(PNR_RUN) flow/top/views.tcl 2>&1 | tee $(2)/logs/7_views_$$*.log > /dev/null
	$$(LOG_CHECK) $(2)/logs/7_views_$$*.log
	@test -s $$@

$(2)/views/wgu.lef: $(2)/6_final.odb flow/top/tile_abstract.tcl $(FLOW_HOOKS)/tile_abstract.tcl
	@mkdir -p $$(@D)
	TILE_DB=$$< TILE_ABSTRACT=$$@ TILE_EDGE_DETAIL=1.0 \
	$$(PNR_RUN) flow/top/tile_abstract.tcl 2>&1 | tee $(2)/logs/7_views_lef.log > /dev/null
	@test -s $$@

$(2)/reports/eco_report.txt: $(2)/reports/start_slack.txt $(2)/6_final.odb $(2)/reports/def_diff.txt
	cat $(2)/reports/start_slack.txt $(2)/reports/eco.txt $(2)/reports/def_diff.txt > $$@

.PHONY: trial-$(1) trial-$(1)-signoff
trials: trial-$(1)
trial-$(1): $(2)/reports/eco_report.txt $(2)/6_final.gds $(2)/1_synth.v $(2)/views/wgu.lef \
            $(addprefix $(2)/views/,wgu_slow.lib wgu_fast.lib wgu_typical.lib)
	@sed -n '/^before\|^after\|^nets_rerouted\|^cells_used\|^router\|^wiring\|^run_seconds\|^layers changed/p' $$<

trial-$(1)-signoff: trial-$(1)
	$$(SIGNOFF) run trials/$(1).toml --only $$(TRIAL_CHECKS) --out $(2)/signoff
endef

# ----------------------------------------------------------------------------
# Top trials
# ----------------------------------------------------------------------------
TRIAL_TOP        := build/trial_wgu

$(eval $(call top_trial,top,$(TRIAL_TOP)))
$(eval $(call trial_rtl,$(TRIAL_TOP),trials/top.diff))

$(TRIAL_TOP)/1_synth.v: $(TRIAL_TOP)/rtl.patched $(TRIAL_TOP)/tile/copied tools/synth.tcl tools/tools.mk \
                        flow/common/platform.mk $(TOP_SDC)
	@mkdir -p $(TRIAL_TOP)/logs $(TRIAL_TOP)/reports
	SYNTH_TOP=wgu SYNTH_SOURCES="$(addprefix $(TRIAL_TOP)/,$(TOP_RTL))" SYNTH_SDC=$(TOP_SDC) \
	SYNTH_LIBS="$(SLOW_LIB_FILES)" SYNTH_EXTRA_LIBS="$(RAM_LIB) $(TRIAL_TOP)/tile/wgu_tile_slow.lib" \
	SYNTH_BLACKBOXES=wgu_tile \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_NETLIST=$@ SYNTH_STAGES=$(TRIAL_TOP)/synth_stages \
	SYNTH_REPORTS=$(TRIAL_TOP)/reports THREADS=$(THREADS) \
	$(SYNTH_RUN) 2>&1 | tee $(TRIAL_TOP)/logs/1_synth.log > /dev/null

$(TRIAL_TOP)/reports/changed_registers.txt: $(TRIAL_TOP)/release_synth.v $(TRIAL_TOP)/1_synth.v flow/common/cone_diff.py
	$(PYTHON) flow/common/cone_diff.py $(SLOW_LIB_FILES) $(RAM_LIB) $(TRIAL_TOP)/tile/wgu_tile_slow.lib -- \
	    $(TRIAL_TOP)/release_synth.v $(TRIAL_TOP)/1_synth.v > $@
	@cat $@

# The configuration bench on the trial's RTL, with the trial's own test
.PHONY: trial-top-bench
trial-top-bench: $(TRIAL_TOP)/rtl.patched $(CHECKS)/cells.v
	@mkdir -p $(TRIAL_TOP)/logs
	timeout $(TEST_WALL_S) $(SIM_CHECK_RUN) wgu_config_tb $(CHECKS)/cells.v \
	    $(addprefix $(TRIAL_TOP)/,$(TEST_CONFIG_RTL)) $(TRIAL_TOP)/tests/unit/wgu_config_tb.sv \
	    > $(TRIAL_TOP)/logs/config_bench.log 2>&1 || true
	@grep -v '^warning: ce_in' $(TRIAL_TOP)/logs/config_bench.log | tail -4
	@$(CHECK_VERDICT) $(TRIAL_TOP)/logs/config_bench.log "CONFIG BENCH"

trial-top: $(TRIAL_TOP)/reports/changed_registers.txt trial-top-bench

# The hold trial (trials/hold.eco, trials/hold.toml) placed spare buffers
# beside skid entries of release 2.1's top (run 160), whose hold it was
# meant to mend; the later layouts meet hold without it, and it runs at
# the commit of release 2.1 (make trial-hold-signoff there).
