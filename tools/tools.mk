# ============================================================================
# tools.mk : tool commands and their options
# ============================================================================
# Every run is pinned to THREADS, so that results repeat exactly.

THREADS          := 4

# The tile's layout runs on 8 threads and the top's on 4, side by side.
TILE_THREADS     := 8
PNR_THREADS       = $(THREADS)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
SYNTH_RUN         = gatesyn tools/synth.tcl

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
PNR_RUN           = laypnr -exit -no_splash -no_init -threads $(PNR_THREADS)
FLOW_HOOKS       := tools/hooks
LOG_CHECK         = tools/log_check.sh

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------
EQUIV_RUN         = tools/equiv.sh
EQUIV_WALL_S     := 1800

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
SIM_RUN           = poppy sim

# The project's own checks: four-state, one fixed seed, the testbench's
# top module named first
SIM_CHECK_RUN     = poppy sim --seed 1 --threads $(THREADS) --top

# ----------------------------------------------------------------------------
# Installation
# ----------------------------------------------------------------------------
TOOL_COMMANDS    := gatesyn laypnr eqcheck poppy

.PHONY: tools-present tool-versions
tools-present:
	@for tool in $(TOOL_COMMANDS); do \
	    command -v $$tool > /dev/null || { echo "$$tool is not installed" >&2; exit 1; }; \
	done

tool-versions:
	@gatesyn --version; laypnr --version; eqcheck --version; poppy --version
