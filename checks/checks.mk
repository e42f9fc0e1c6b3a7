# ============================================================================
# checks.mk : own checks of targets outside sign-off
# ============================================================================
# Each check reads the newest database of each level, from placement to
# the final stage. Run them all
# with 'make checks', which goes on past a failure and ends in an error if
# any check failed.

CHECKS            := build/checks
CHECK_TILES       := u_tile_0 u_tile_1 u_tile_2 u_tile_3 u_tile_4 u_tile_5 u_tile_6 u_tile_7
CHECK_VERDICT      = checks/verdict.sh
comma             := ,
space             := $(subst ,, )
# The kit's macro model ORs a write into the old word. The checks that use
# it read no macro data: no chain passes a macro, and the reset check looks
# only for unknown outputs.
RAM_MODEL         := $(PLATFORM_DIR)/verilog/fakeram_256x128.v
SIGNOFF_OUT       := build/signoff

# The newest database of a level, from placement on
final_db           = $(shell ls -t $(1)/[3-6]_*.odb 2>/dev/null | head -1)

CHECK_TARGETS     := check-scan-tile check-scan-top check-reset-tile check-reset-top \
                     check-feeder-latency check-utilization check-slvt check-ir-sum \
                     check-flat-timing check-lef check-spares

# $(call run_each,TARGETS,VERDICT,NOUN): makes every target, goes on past a
# failure, and prints one verdict line for all of them
define run_each
	@failed=""; \
	for target in $(1); do \
	    $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "$(2) FAIL:$$failed"; exit 1; fi; \
	echo "$(2) PASS: $(words $(1)) $(3)"
endef

.PHONY: checks $(CHECK_TARGETS)
checks:
	$(call run_each,$(CHECK_TARGETS),CHECKS,checks)

# ----------------------------------------------------------------------------
# Cell models and exported databases
# ----------------------------------------------------------------------------
$(CHECKS)/cells.v: checks/liberty_models.py
	@mkdir -p $(@D)
	$(PYTHON) checks/liberty_models.py $@ $(SLOW_LIB_FILES) $(LEF_FILES)

# Netlist and estimated parasitics of each level's latest database
$(CHECKS)/wgu_tile/final.v $(CHECKS)/wgu_tile/estimated.spef: FORCE
	@mkdir -p $(CHECKS)/wgu_tile
	@test -n "$(call final_db,$(TILE))" || { echo "EXPORT FAIL: no database in $(TILE)"; exit 1; }
	@EXPORT_DB=$(call final_db,$(TILE)) EXPORT_LIBS="$(SLOW_LIB_FILES)" \
	EXPORT_NETLIST=$(CHECKS)/wgu_tile/final.v EXPORT_SPEF=$(CHECKS)/wgu_tile/estimated.spef \
	$(PNR_RUN) checks/export.tcl > $(CHECKS)/wgu_tile/export.log 2>&1
	@echo $(call final_db,$(TILE)) > $(CHECKS)/wgu_tile/source

$(CHECKS)/wgu/final.v $(CHECKS)/wgu/estimated.spef: FORCE
	@mkdir -p $(CHECKS)/wgu
	@test -n "$(call final_db,$(TOP))" || { echo "EXPORT FAIL: no database in $(TOP)"; exit 1; }
	@EXPORT_DB=$(call final_db,$(TOP)) EXPORT_LIBS="$(SLOW_LIB_FILES) $(RAM_LIB) $(TILE_VIEW_LIB)" \
	EXPORT_NETLIST=$(CHECKS)/wgu/final.v EXPORT_SPEF=$(CHECKS)/wgu/estimated.spef \
	$(PNR_RUN) checks/export.tcl > $(CHECKS)/wgu/export.log 2>&1
	@echo $(call final_db,$(TOP)) > $(CHECKS)/wgu/source

# ----------------------------------------------------------------------------
# Scan shift through every chain
# ----------------------------------------------------------------------------
check-scan-tile: $(CHECKS)/cells.v $(CHECKS)/wgu_tile/final.v
	$(PYTHON) checks/scan_bench.py $(CHECKS)/scan_tile.sv $(CHECKS)/wgu_tile/final.v wgu_tile \
	    $(TILE)/scan_chains.tsv
	$(SIM_CHECK_RUN) scan_shift_bench $(CHECKS)/cells.v $(CHECKS)/wgu_tile/final.v \
	    $(CHECKS)/scan_tile.sv > $(CHECKS)/scan_tile.log 2>&1 || true
	@grep '^chain\|^SCAN' $(CHECKS)/scan_tile.log || true
	@echo "netlist from $$(cat $(CHECKS)/wgu_tile/source)"
	@$(CHECK_VERDICT) $(CHECKS)/scan_tile.log "SCAN SHIFT"

check-scan-top: $(CHECKS)/cells.v $(CHECKS)/wgu_tile/final.v $(CHECKS)/wgu/final.v
	$(PYTHON) checks/scan_bench.py $(CHECKS)/scan_top.sv $(CHECKS)/wgu/final.v wgu \
	    $(TOP)/scan_chains.tsv $(foreach tile,$(CHECK_TILES),$(TILE)/scan_chains.tsv $(tile))
	$(SIM_CHECK_RUN) scan_shift_bench $(CHECKS)/cells.v $(RAM_MODEL) $(CHECKS)/wgu_tile/final.v \
	    $(CHECKS)/wgu/final.v $(CHECKS)/scan_top.sv > $(CHECKS)/scan_top.log 2>&1 || true
	@grep '^chain\|^SCAN' $(CHECKS)/scan_top.log || true
	@echo "netlists from $$(cat $(CHECKS)/wgu/source) and $$(cat $(CHECKS)/wgu_tile/source)"
	@$(CHECK_VERDICT) $(CHECKS)/scan_top.log "SCAN SHIFT"

# ----------------------------------------------------------------------------
# Four-state reset of the RTL
# ----------------------------------------------------------------------------
check-reset-tile: $(CHECKS)/cells.v
	$(SIM_CHECK_RUN) reset_tile_bench $(CHECKS)/cells.v $(TILE_RTL) checks/reset_tile_bench.sv \
	    > $(CHECKS)/reset_tile.log 2>&1 || true
	@grep -v '^warning: ce_in' $(CHECKS)/reset_tile.log | tail -20
	@$(CHECK_VERDICT) $(CHECKS)/reset_tile.log "RESET X"

check-reset-top: $(CHECKS)/cells.v
	$(SIM_CHECK_RUN) reset_wgu_bench $(CHECKS)/cells.v $(RAM_MODEL) \
	    $(TILE_RTL) $(filter-out $(TILE_RTL),$(TOP_RTL)) checks/reset_wgu_bench.sv \
	    > $(CHECKS)/reset_top.log 2>&1 || true
	@grep -v '^warning: ce_in' $(CHECKS)/reset_top.log | tail -20
	@$(CHECK_VERDICT) $(CHECKS)/reset_top.log "RESET X"

# ----------------------------------------------------------------------------
# Feeder latency, buffer read to tile operand register
# ----------------------------------------------------------------------------
check-feeder-latency:
	@mkdir -p $(CHECKS)
	@test -n "$(call final_db,$(TOP))" || { echo "FEEDER LATENCY FAIL: no database in $(TOP)"; exit 1; }
	LATENCY_DB=$(call final_db,$(TOP)) LATENCY_MACRO=fakeram_256x128 LATENCY_TILE=wgu_tile \
	LATENCY_LIMIT=14 LATENCY_PLAN=12 LATENCY_RTL=rtl/wgu.sv \
	$(PNR_RUN) checks/feeder_latency.tcl > $(CHECKS)/feeder_latency.log 2>&1 || true
	@sed -n '/^tile/,$$p' $(CHECKS)/feeder_latency.log
	@$(CHECK_VERDICT) $(CHECKS)/feeder_latency.log "FEEDER LATENCY"

# ----------------------------------------------------------------------------
# Tile utilization and SLVT share
# ----------------------------------------------------------------------------
# 58% after routing, within 2 points. The outline holds the synthesized
# cells, their scan twins and 10% of the synthesized area for repair and the
# clock tree at 58%, from 50% after the scan swap. Two points is a quarter
# of that allowance, so a tile outside the band used it far otherwise than
# planned and its outline should be sized again.
check-utilization:
	@mkdir -p $(CHECKS)
	@test -n "$(call final_db,$(TILE))" || { echo "UTILIZATION FAIL: no database in $(TILE)"; exit 1; }
	UTILIZATION_DB=$(call final_db,$(TILE)) UTILIZATION_TARGET=58 UTILIZATION_TOLERANCE=2 \
	$(PNR_RUN) checks/utilization.tcl > $(CHECKS)/utilization.log 2>&1 || true
	@$(CHECK_VERDICT) $(CHECKS)/utilization.log "UTILIZATION" || { grep '^UTILIZATION' $(CHECKS)/utilization.log; exit 1; }
	@grep '^UTILIZATION' $(CHECKS)/utilization.log

check-slvt:
	@mkdir -p $(CHECKS)
	@for level in $(TILE) $(TOP); do \
	    db=$$(ls -t $$level/[3-6]_*.odb 2>/dev/null | head -1); \
	    test -n "$$db" || { echo "SLVT SHARE FAIL: no database in $$level"; exit 1; }; \
	    SLVT_DB=$$db SLVT_LIMIT=35 $(PNR_RUN) checks/slvt_share.tcl > $(CHECKS)/slvt_$$(basename $$level).log 2>&1; \
	    grep '^SLVT' $(CHECKS)/slvt_$$(basename $$level).log; \
	    $(CHECK_VERDICT) $(CHECKS)/slvt_$$(basename $$level).log "SLVT SHARE" > /dev/null || exit 1; \
	done

# ----------------------------------------------------------------------------
# Static drop of both levels, summed at the tiles, at each grade
# ----------------------------------------------------------------------------
# 3% of 0.7 V at TT, shared as 0.5% in the tile and 2.5% at the top. Each
# grade's sign-off runs give the drop at that grade's current.
# $(call ir_sum_run,GRADE)
ir_sum_run         = $(PYTHON) checks/ir_sum.py $(SIGNOFF_OUT)/wgu_tile$(GRADE_SUFFIX.$(1))/ir \
                     $(SIGNOFF_OUT)/wgu$(GRADE_SUFFIX.$(1))/ir \
                     $(subst $(space),$(comma),$(CHECK_TILES)) 0.7 3 \
                     VDD:1 VSS:0 > $(CHECKS)/ir_sum_$(1).log 2>&1 || true; \
                     echo "grade $(1) ($(GRADE_PERIOD_PS.$(1)) ps):"; cat $(CHECKS)/ir_sum_$(1).log; \
                     $(CHECK_VERDICT) $(CHECKS)/ir_sum_$(1).log "IR SUM" > /dev/null || failed=1

check-ir-sum:
	@mkdir -p $(CHECKS)
	@failed=0; \
	$(foreach grade,$(GRADES),$(call ir_sum_run,$(grade)); ) \
	exit $$failed

# ----------------------------------------------------------------------------
# Flat timing across the tile boundaries, at each grade
# ----------------------------------------------------------------------------
# The sign-off runs' netlists and extracted parasitics once both levels have
# them at the grade, else each level's latest database with estimated
# parasitics. Clocks are propagated only when both databases hold a clock
# tree. Setup must keep the grade's margin at SS on every path, hold 3 ps at
# FF (Eisenach-WGU Specification, Section 7).
FLAT_SETUP_BAR.g1063 := 25
FLAT_SETUP_BAR.g1200 := 10
FLAT_HOLD_BAR        := 3

flat_out           = $(SIGNOFF_OUT)/$(2)$(GRADE_SUFFIX.$(1))
flat_signoff       = $(and $(wildcard $(call flat_out,$(1),wgu)/parasitics/SS.spef),$(wildcard $(call flat_out,$(1),wgu_tile)/parasitics/SS.spef))
flat_tree          = $(if $(or $(call flat_signoff,$(1)),$(and $(filter-out 3_%,$(notdir $(call final_db,$(TILE)))),$(filter-out 3_%,$(notdir $(call final_db,$(TOP)))))),1,0)

# $(call flat_files,GRADE,SPEF CORNER)
flat_files         = $(if $(call flat_signoff,$(1)),$(flat_signed),$(flat_estimated))
flat_signed        = FLAT_TILE_NETLIST=$(call flat_out,$(1),wgu_tile)/layout/final.v \
                     FLAT_TOP_NETLIST=$(call flat_out,$(1),wgu)/layout/final.v \
                     FLAT_TILE_SPEF=$(call flat_out,$(1),wgu_tile)/parasitics/$(2).spef \
                     FLAT_TOP_SPEF=$(call flat_out,$(1),wgu)/parasitics/$(2).spef \
                     FLAT_SOURCE="sign-off netlists of grade $(1), extracted parasitics at $(2)"
flat_estimated     = FLAT_TILE_NETLIST=$(CHECKS)/wgu_tile/final.v FLAT_TOP_NETLIST=$(CHECKS)/wgu/final.v \
                     FLAT_TILE_SPEF=$(CHECKS)/wgu_tile/estimated.spef FLAT_TOP_SPEF=$(CHECKS)/wgu/estimated.spef \
                     FLAT_SOURCE="$$(cat $(CHECKS)/wgu/source) and $$(cat $(CHECKS)/wgu_tile/source), estimated parasitics"

# $(call flat_run,GRADE,MODE,CORNER,SPEF CORNER,LIBERTY,BAR)
flat_run           = $(call flat_files,$(1),$(4)) FLAT_GRADE=$(1) FLAT_BAR_PS=$(6) \
                     WGU_CLK_PERIOD_PS=$(GRADE_PERIOD_PS.$(1)) FLAT_MODE=$(2) FLAT_CORNER=$(3) FLAT_TOP=wgu \
                     FLAT_TILES="$(CHECK_TILES)" FLAT_LIBS="$(5) $(RAM_LIB)" \
                     FLAT_SDC=constraints/wgu_$(2).sdc FLAT_CLOCK_TREE=$(call flat_tree,$(1)) \
                     $(PNR_RUN) checks/flat_timing.tcl > $(CHECKS)/flat_$(1)_$(2)_$(3).log 2>&1 || true; \
                     sed -n '/^mode/,$$p' $(CHECKS)/flat_$(1)_$(2)_$(3).log; \
                     $(CHECK_VERDICT) $(CHECKS)/flat_$(1)_$(2)_$(3).log "FLAT TIMING" > /dev/null || failed=1

# The estimated netlists are exported only where a grade lacks a sign-off
# run of either level.
FLAT_INPUTS        = $(if $(strip $(foreach grade,$(GRADES),$(if $(call flat_signoff,$(grade)),,x))),$(CHECKS)/wgu_tile/final.v $(CHECKS)/wgu/final.v)

# $(call flat_grade,GRADE)
flat_grade         = echo "grade $(1) ($(GRADE_PERIOD_PS.$(1)) ps):"; \
                     $(call flat_run,$(1),func,slow,SS,$(SLOW_LIB_FILES),$(FLAT_SETUP_BAR.$(1))); \
                     $(call flat_run,$(1),func,fast,FF,$(FAST_LIB_FILES),$(FLAT_HOLD_BAR)); \
                     $(call flat_run,$(1),shift,slow,SS,$(SLOW_LIB_FILES),$(FLAT_SETUP_BAR.$(1))); \
                     $(call flat_run,$(1),shift,fast,FF,$(FAST_LIB_FILES),$(FLAT_HOLD_BAR))

check-flat-timing: $(FLAT_INPUTS)
	@mkdir -p $(CHECKS)
	@failed=0; \
	$(foreach grade,$(GRADES),$(call flat_grade,$(grade)); ) \
	exit $$failed

# ----------------------------------------------------------------------------
# Hand-off LEF views against the routed layouts
# ----------------------------------------------------------------------------
# Pin edges, layers and the keep-out come from the layout settings, the
# supply layers from the limits. The tile's M1 and M2 rails end at its west
# and east edges, where the layout makes them supply pins as well.
tcl_setting        = $(shell sed -n 's/^set $(2)  *{\{0,1\}\([^}]*\)}\{0,1\} *$$/\1/p' $(1))
toml_setting       = $(shell sed -n 's/^$(2) *= *"\(.*\)"/\1/p' $(1))
LEF_CHECK_FILES   := $(TILE)/views/wgu_tile.lef $(TILE)/6_final.def $(TOP)/views/wgu.lef $(TOP)/6_final.def \
                     $(TOP)/views/wgu.gds

check-lef:
	@mkdir -p $(CHECKS)
	@for file in $(LEF_CHECK_FILES); do \
	    test -s $$file || { echo "LEF CHECK FAIL: no $$file (make views)"; exit 1; }; \
	done
	$(PYTHON) checks/lef_check.py \
	    --tile $(TILE)/views/wgu_tile.lef $(TILE)/6_final.def flow/tile/pins.order \
	    --tile-edge $(call tcl_setting,flow/tile/settings.tcl,pin_edge) \
	    --tile-layers "$(call tcl_setting,flow/tile/settings.tcl,pin_layers)" \
	    --tile-supply $(call toml_setting,signoff/wgu_tile.limits.toml,top_supply_layer) --tile-supply-also "M1 M2" \
	    --top $(TOP)/views/wgu.lef $(TOP)/6_final.def flow/top/wgu.pins $(TOP)/views/wgu.gds \
	    --top-layers-h "$(call tcl_setting,flow/top/settings.tcl,pin_layers_h)" \
	    --top-layers-v "$(call tcl_setting,flow/top/settings.tcl,pin_layers_v)" \
	    --top-supply $(call toml_setting,signoff/wgu.limits.toml,top_supply_layer) \
	    --keepout $(call tcl_setting,flow/top/settings.tcl,keepout_size) \
	    > $(CHECKS)/lef.log 2>&1 || true
	@cat $(CHECKS)/lef.log
	@$(CHECK_VERDICT) $(CHECKS)/lef.log "LEF CHECK"

# ----------------------------------------------------------------------------
# Spare cells and revision bits on the final databases
# ----------------------------------------------------------------------------
# Every standard cell has a spare of each kind within 20 um in the tile and
# 30 um at the top, and spares take at most 2% of the own cell area. The
# revision pairs stand beside the configuration registers, each bit joined
# on the four lowest metals (M1 to M4 of nine; the router takes M4 to reach
# some pins in the configuration region), and read the release's revision.
SPARE_KINDS       := inv1,inv2,buf2,buf4,nand2,nor2,ao21,oa21,xor2,ao22
SPARE_REVISION    ?= 0x01

check-spares:
	@mkdir -p $(CHECKS)
	$(PYTHON) checks/spare_check.py --def $(TILE)/6_final.def --lef $(LEF_FILES) \
	    --prefix spare_tile --kinds $(SPARE_KINDS) --radius 20 --share 2 \
	    --clusters $(CHECKS)/spares_wgu_tile.tsv > $(CHECKS)/spares_wgu_tile.log 2>&1 || true
	@cat $(CHECKS)/spares_wgu_tile.log
	$(PYTHON) checks/spare_check.py --def $(TOP)/6_final.def --lef $(TOP_LEF_FILES) \
	    --prefix spare_top --kinds $(SPARE_KINDS) --radius 30 --share 2 \
	    --revision u_config.u_regs.g_revision --revision-value $(SPARE_REVISION) \
	    --revision-near u_config.u_regs. --revision-layers M1,M2,M3,M4 \
	    --clusters $(CHECKS)/spares_wgu.tsv > $(CHECKS)/spares_wgu.log 2>&1 || true
	@cat $(CHECKS)/spares_wgu.log
	@$(CHECK_VERDICT) $(CHECKS)/spares_wgu_tile.log "SPARES" && $(CHECK_VERDICT) $(CHECKS)/spares_wgu.log "SPARES"

# ============================================================================
# Power windows
# ============================================================================
# The workload runs under the probe on the simulator that the sign-off's
# power check uses, because the testbench's random AXI4-Lite timing differs
# between simulators and moves the windows by a cycle or two. The
# configurations of the windows are written from its two runs, one at each
# grade's period.
POWER_WINDOWS     := build/power_windows
POWER_WINDOW_RTL   = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('designs/wgu_g1200.json'))['files']))")

.PHONY: power-windows
power-windows:
	@mkdir -p $(POWER_WINDOWS)
	verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	    -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --cc --main --exe --top-module wgu_tb \
	    --prefix Vbench -o bench --x-initial unique --x-assign unique --output-split-cfuncs 1000 \
	    --Mdir $(POWER_WINDOWS)/obj -Imodel -Itb -Irtl tests/models/fakeram_256x128.sv \
	    $(POWER_WINDOW_RTL) model/wgu_model_pkg.sv tb/wgu_tb.sv tests/power/wgu_window_probe.sv \
	    > $(POWER_WINDOWS)/build.log 2>&1
	$(MAKE) -s -C $(POWER_WINDOWS)/obj -f Vbench.mk -j $(THREADS) OPT_FAST=-O1 OPT_GLOBAL=-O1 \
	    > $(POWER_WINDOWS)/compile.log 2>&1
	for period in 0.833 0.941; do \
	    $(POWER_WINDOWS)/obj/bench +verilator+seed+1 +test=workload +period_ns=$$period \
	        > $(POWER_WINDOWS)/probe_$$period.log 2>&1 || exit 1; \
	done
	$(PYTHON) checks/power_windows.py $(POWER_WINDOWS)/probe_0.833.log $(POWER_WINDOWS)/probe_0.941.log

# ============================================================================
# Power tables
# ============================================================================
# Writes runs/power_<release>_<grade>[_<window>].txt from the sign-off's
# runs in $(POWER_RUNS): each grade's whole runs, and each window's runs
# with the tiles added (the windowed top run counts them at zero) and the
# clock slew of the whole run of the same grade and level. A table whose
# runs are missing fails.
POWER_RELEASE ?= 2.1
POWER_RUNS    ?= build/signoff
POWER_TABLE    = $(PYTHON) checks/power_record.py --limits signoff/wgu.limits.toml

.PHONY: power-tables
power-tables:
	@set -e; for grade in g1063 g1200; do \
	    suffix=$$( [ $$grade = g1200 ] && echo _g1200 || true ); \
	    $(POWER_TABLE) $(POWER_RUNS)/wgu$$suffix $(POWER_RUNS)/wgu_tile$$suffix \
	        > runs/power_$(POWER_RELEASE)_$$grade.txt; \
	    for window in steady idle; do \
	        $(POWER_TABLE) --tiles-outside \
	            --top-slew-run $(POWER_RUNS)/wgu$$suffix --tile-slew-run $(POWER_RUNS)/wgu_tile$$suffix \
	            $(POWER_RUNS)/wgu$${suffix}_$$window $(POWER_RUNS)/wgu_tile$${suffix}_$$window \
	            > runs/power_$(POWER_RELEASE)_$${grade}_$$window.txt; \
	    done; \
	done; echo "POWER TABLES written for release $(POWER_RELEASE) from $(POWER_RUNS)"
