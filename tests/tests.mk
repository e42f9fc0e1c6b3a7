# ============================================================================
# tests.mk : model cases, unit benches and proofs
# ============================================================================
# Each run is four-state, with one fixed seed, and passes only on its verdict
# line: a crash, a time-out or a run that stops before its verdict fails.
# The clock gate's cell model comes from the kit's Liberty (build/checks/
# cells.v), the buffer macro's from tests/models, since the kit's own model
# ORs a write into the old word. Run them all with 'make tests', which goes
# on past a failure and ends in an error if any run failed.

TESTS             := build/tests
TEST_WALL_S       := 600
TEST_MACRO_MODEL  := tests/models/fakeram_256x128.sv
TEST_CONFIG_RTL   := rtl/wgu_pkg.sv rtl/wgu_clock_gate.sv rtl/wgu_job_queue.sv \
                     rtl/wgu_cfg_regs.sv rtl/wgu_cfg_cross.sv rtl/wgu_config.sv
TEST_FEEDER_RTL   := rtl/wgu_pkg.sv rtl/wgu_lfsr.sv rtl/wgu_feeder_largest.sv \
                     rtl/wgu_feeder_round.sv rtl/wgu_feeder_scale.sv rtl/wgu_feeder_pipe.sv

TEST_TARGETS      := test-model test-config test-feeder test-tile-c2 test-tile-c1 test-smoke proofs

# $(1) log name, $(2) verdict name, $(3) top module, $(4) sources and options
define run_test
	@mkdir -p $(TESTS)
	timeout $(TEST_WALL_S) $(SIM_CHECK_RUN) $(3) $(4) > $(TESTS)/$(1).log 2>&1 || true
	@grep -v '^warning: ce_in' $(TESTS)/$(1).log | tail -4
	@$(CHECK_VERDICT) $(TESTS)/$(1).log "$(2)"
endef

.PHONY: tests $(TEST_TARGETS)
tests:
	$(call run_each,$(TEST_TARGETS),TESTS,runs)

# The reference model against the hand-worked cases in tests/cases
test-model:
	$(call run_test,model,MODEL CASES,wgu_model_cases_tb,model/wgu_model_pkg.sv \
	    tests/model/wgu_model_cases_tb.sv)

test-config: $(CHECKS)/cells.v
	$(call run_test,config,CONFIG BENCH,wgu_config_tb,$(CHECKS)/cells.v $(TEST_CONFIG_RTL) \
	    tests/unit/wgu_config_tb.sv)

test-feeder:
	$(call run_test,feeder,FEEDER,wgu_feeder_pipe_tb,model/wgu_model_pkg.sv $(TEST_FEEDER_RTL) \
	    tests/unit/wgu_feeder_pipe_tb.sv)

# The tile at its built size and at the parameter's other value
test-tile-c2: $(CHECKS)/cells.v
	$(call run_test,tile_c2,TILE BENCH,wgu_tile_tb,-G COLUMNS=2 -G TILE=7 -G SEED=1 \
	    $(CHECKS)/cells.v model/wgu_model_pkg.sv $(TILE_RTL) tests/unit/wgu_tile_tb.sv)

test-tile-c1: $(CHECKS)/cells.v
	$(call run_test,tile_c1,TILE BENCH,wgu_tile_tb,-G COLUMNS=1 -G TILE=0 -G SEED=2 \
	    $(CHECKS)/cells.v model/wgu_model_pkg.sv $(TILE_RTL) tests/unit/wgu_tile_tb.sv)

test-smoke: $(CHECKS)/cells.v
	$(call run_test,smoke,SMOKE,wgu_top_smoke_tb,$(CHECKS)/cells.v model/wgu_model_pkg.sv \
	    $(TEST_MACRO_MODEL) $(TILE_RTL) $(filter-out $(TILE_RTL),$(TOP_RTL)) \
	    tests/unit/wgu_top_smoke_tb.sv)

# ============================================================================
# Proofs
# ============================================================================
# Each proof compares an RTL copy with a mutant made by its patch, or checks
# a property of the tile that another proof assumes, by k-induction from a
# start of zeros. Make them all with 'make proofs'.

FORMAL            := build/formal
PROOF_WALL_S      := 900

PROOF_TARGETS     := proof-discard proof-feeder_reset proof-shadow_entry16 \
                     proof-shadow_entry13 proof-tile_order proof-capture

PROOF_RTL_discard        := rtl/wgu_cfg_cross.sv rtl/wgu_stream_in.sv
PROOF_RTL_feeder_reset   := $(TEST_FEEDER_RTL)
PROOF_RTL_shadow_entry16 := rtl/wgu_clock_gate.sv rtl/wgu_result_shadow.sv
PROOF_RTL_shadow_entry13 := rtl/wgu_clock_gate.sv rtl/wgu_result_shadow.sv
PROOF_RTL_tile_order     := $(TILE_RTL)
PROOF_RTL_capture        := $(TEST_FEEDER_RTL) rtl/wgu_repeater.sv rtl/wgu_buffer_ctrl.sv

# The order proof has no mutant.
proof_patch       = $(if $(filter tile_order,$(1)),-,tests/formal/$(1).patch)

.PHONY: proofs $(PROOF_TARGETS)
proofs:
	$(call run_each,$(PROOF_TARGETS),PROOFS,proofs)

$(PROOF_TARGETS): proof-%:
	@mkdir -p $(FORMAL)
	tests/formal/prove.sh $* $(PROOF_WALL_S) $(call proof_patch,$*) $(PROOF_RTL_$*) \
	    > $(FORMAL)/$*.log 2>&1 || true
	@tail -1 $(FORMAL)/$*.log
	@$(CHECK_VERDICT) $(FORMAL)/$*.log "PROOF $*"
