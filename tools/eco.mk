# ---------------------------------------------------------------------------
# eco.mk  tool commands of the spare-cell ECO
# ---------------------------------------------------------------------------

# Kept apart from tools.mk, whose hash the synthesis stamp holds.

# synthesis on the spare-cell masters alone: OUT_DIR NUM_FINGERS THREADS SDC "MASTERS" RTL_FILES..
ECO_SYNTHESIZE = $(SYNTHESIS) tools/eco_synth.tcl

# one cone from a truth table on the spare masters: OUT_DIR "MASTERS" VERILOG
ECO_RESYNTHESIZE = $(SYNTHESIS) tools/eco_cone.tcl

# equivalence of a patched layout netlist with its reference netlist
ECO_PROVE = python3 tools/eco_equiv.py
