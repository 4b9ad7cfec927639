# ---------------------------------------------------------------------------
# tools.mk  tool commands for synthesis, layout, simulation and proofs
# ---------------------------------------------------------------------------

# ===========================================================================
# Tools
# ===========================================================================

SYNTHESIS   := gatesyn
ROUTER      := /usr/local/bin/laypnr
SIMULATOR   := poppy
EQUIVALENCE := eqcheck

# The ORFS flow runs the router through its OpenROAD variable.
export OPENROAD_EXE := $(ROUTER)

# Versions go into the stamps, so a new tool build redoes its stages.
TOOL_VERSIONS := $(shell for tool in $(SYNTHESIS) $(ROUTER) $(SIMULATOR) $(EQUIVALENCE); do $$tool --version 2>&1 | head -1; done)

# ===========================================================================
# Commands
# ===========================================================================

# synthesis: OUT_DIR NUM_FINGERS THREADS SDC RTL_FILES..
SYNTHESIZE = $(SYNTHESIS) tools/synth.tcl

# equivalence of a netlist with the RTL, from a job written in OUT_DIR
PROVE_FILES := tools/eqcheck_job.py
PROVE        = python3 $(PROVE_FILES)

# four-state simulation: FILE_LIST TOP [PLUSARGS..]; exits nonzero on an error
FOUR_STATE = $(SIMULATOR) sim -DFUNCTIONAL --seed 1 -f $(1) --top $(2) $(3)

# the testbench in the simulator: FILE_LIST TOP PLUSARGS; exits nonzero on an error
BENCH_SIM = $(SIMULATOR) sim -DFUNCTIONAL -f $(1) --top $(2) $(3)

# Lines of the router's own that a report copied from its log leaves out
ROUTER_LOG_HEADER := generated-by
