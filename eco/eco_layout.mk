# -----------------------------------------------------------------------------
# eco_layout.mk  metal-only ECO layout from a connection patch
# -----------------------------------------------------------------------------

# The start is the taped-out layout, whose cells and supply wiring stay as
# they are. Only the nets that the connection patch touches are routed, with
# every other net held, and the flow's finish writes the final views.
ECO_DIR         ?= build/eco
ECO_START_DIR   ?= $(PNR_ROOT)/build/pnr
ECO_CONNECTIONS ?= $(ECO_DIR)/work/connections.tsv
ECO_PNR         ?= $(ECO_DIR)/pnr

ECO_LAYOUT_START   := $(ECO_START_DIR)/results/ihp-sg13g2/cumin_mrx/base
ECO_LAYOUT_WORK    := $(abspath $(ECO_DIR))/layout
ECO_LAYOUT_PNR     := $(abspath $(ECO_PNR))
ECO_LAYOUT_RESULTS := $(ECO_LAYOUT_PNR)/results/ihp-sg13g2/cumin_mrx/base
ECO_LAYOUT_SCRIPTS := $(PNR_ROOT)/eco

# The reference netlist of the patch, which sign-off proves the layout
# against, goes with the views where it exists.
ECO_LAYOUT_NETLIST ?= $(ECO_DIR)/reference/cumin_mrx.v

# Held nets that are routed anew as well, where a spare's pin is shut in by
# held wires. ECO_RELEASE names nets whose wiring is taken out before the
# route. Where the route leaves violations, the held nets within each reach
# of ECO_RELEASE_REACH (um) of them lose their wiring in turn, and the route
# runs again, up to ECO_RELEASE_LIMIT released nets. Every released net is
# listed by the checks.
ECO_RELEASE       ?=
ECO_RELEASE_REACH ?= 0.5 1 2
ECO_RELEASE_LIMIT ?= 60

# The route runs from Metal2 to Metal5. TopMetal1 holds the supply grid and
# TopMetal2 belongs to the chip. Metal1 is left to pin access, so that its
# mask changes only by the enclosures of new and removed Via1 cuts.
ECO_BOTTOM_LAYER := Metal2
ECO_TOP_LAYER    := Metal5

# Masks that the ECO may change. Via1 joins the spares' pins from Metal2.
ECO_LAYOUT_MASKS := $(if $(filter Metal1,$(ECO_BOTTOM_LAYER)),Metal1) Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5

ECO_LAYOUT_ENV = set -a && . $(ECO_START_DIR)/settings.env && set +a

# A step's stamp holds the hash of its input files and words, and is
# rewritten only when that hash changes.
ECO_LAYOUT_STAMP = @$(call update_stamp,$@,"$$(cat $(1) | sha256sum | cut -d' ' -f1)" $(2))

.PHONY: eco-layout eco-layout-bad
.SECONDARY: $(foreach mode,func shift,$(addprefix $(ECO_LAYOUT_WORK)/,sdc_$(mode).sha timing_$(mode).sha 6_final_$(mode).sdc))

# =============================================================================
# Patched DEF
# =============================================================================

$(ECO_LAYOUT_WORK)/patch.sha: $(ECO_CONNECTIONS) $(ECO_LAYOUT_START)/6_final.def FORCE
	$(call ECO_LAYOUT_STAMP,$(ECO_CONNECTIONS) $(ECO_LAYOUT_START)/6_final.def $(ECO_LAYOUT_SCRIPTS)/apply_connections.py,"$(PNR_LEFS)" "$(ECO_RELEASE)")

$(ECO_LAYOUT_WORK)/patched.def: $(ECO_LAYOUT_WORK)/patch.sha
	python3 $(ECO_LAYOUT_SCRIPTS)/apply_connections.py --def $(ECO_LAYOUT_START)/6_final.def \
	  --connections $(ECO_CONNECTIONS) --lef $(PNR_LEFS) --out $@.new \
	  --changed $(ECO_LAYOUT_WORK)/changed.txt --moves $(ECO_LAYOUT_WORK)/moves.tsv \
	  --release $(ECO_RELEASE) --released $(ECO_LAYOUT_WORK)/released.txt > $(ECO_LAYOUT_WORK)/patch.log 2>&1 || { tail -20 $(ECO_LAYOUT_WORK)/patch.log; exit 1; }
	mv $@.new $@
	grep "^FIGURE" $(ECO_LAYOUT_WORK)/patch.log

# =============================================================================
# Route of the changed nets
# =============================================================================

ECO_LAYOUT_ROUTER = $(ECO_LAYOUT_ENV) && ECO_LEFS="$(PNR_LEFS)" \
  ECO_BOTTOM_LAYER=$(ECO_BOTTOM_LAYER) ECO_TOP_LAYER=$(ECO_TOP_LAYER) $(2) \
  $(OPENROAD_EXE) -exit -no_splash -threads $(PNR_THREADS) $(ECO_LAYOUT_SCRIPTS)/$(1).tcl

# Every router figure but the net counts must be 0.
ECO_LAYOUT_NETS     = $(ECO_LAYOUT_WORK)/changed.txt $(ECO_LAYOUT_WORK)/released.txt
ECO_LAYOUT_RELEASED = $(ECO_LAYOUT_WORK)/released.txt $(ECO_LAYOUT_WORK)/route_released.txt

ECO_LAYOUT_CLEAN = awk -F'\t' '$$1 !~ /_nets$$/ || $$1 ~ /^(unrouted|unwired_held)_nets$$/ \
  {print "  " $$1, $$2; if ($$2 != 0) bad = 1} END {exit bad || NR == 0}' $(1)

$(ECO_LAYOUT_WORK)/route.sha: $(ECO_LAYOUT_WORK)/patched.def FORCE
	$(call ECO_LAYOUT_STAMP,$(ECO_LAYOUT_WORK)/patched.def $(ECO_LAYOUT_NETS) $(ECO_LAYOUT_SCRIPTS)/route_changed.tcl \
	  $(PNR_ROOT)/tools/eco_route.tcl $(ECO_START_DIR)/settings.env,"$(TOOL_VERSIONS)" $(PNR_THREADS) "$(ECO_RELEASE_REACH)" \
	  $(ECO_RELEASE_LIMIT) $(ECO_BOTTOM_LAYER)-$(ECO_TOP_LAYER))

$(ECO_LAYOUT_WORK)/routed.def: $(ECO_LAYOUT_WORK)/route.sha
	$(call ECO_LAYOUT_ROUTER,route_changed,ECO_PATCHED_DEF=$(ECO_LAYOUT_WORK)/patched.def \
	  ECO_ROUTED_NETS="$(ECO_LAYOUT_NETS)" ECO_GUIDE=$(ECO_LAYOUT_WORK)/route.guide \
	  ECO_RELEASE_REACH="$(ECO_RELEASE_REACH)" ECO_RELEASE_LIMIT=$(ECO_RELEASE_LIMIT) \
	  ECO_RELEASED_NETS=$(ECO_LAYOUT_WORK)/route_released.txt \
	  ECO_DRC_REPORT=$(ECO_LAYOUT_WORK)/route_drc.rpt ECO_ANTENNA_REPORT=$(ECO_LAYOUT_WORK)/route_antennas.rpt \
	  ECO_SUMMARY=$(ECO_LAYOUT_WORK)/route_summary.tsv ECO_ROUTED_DEF=$@.new) \
	  > $(ECO_LAYOUT_WORK)/route.log 2>&1 || { tail -20 $(ECO_LAYOUT_WORK)/route.log; exit 1; }
	grep -E "FLW-09(7[0-9]|80)" $(ECO_LAYOUT_WORK)/route.log | cut -c1-300
	$(call ECO_LAYOUT_CLEAN,$(ECO_LAYOUT_WORK)/route_summary.tsv)
	mv $@.new $@

$(ECO_LAYOUT_WORK)/splice.sha: $(ECO_LAYOUT_WORK)/routed.def FORCE
	$(call ECO_LAYOUT_STAMP,$(ECO_LAYOUT_WORK)/patched.def $(ECO_LAYOUT_WORK)/routed.def \
	  $(ECO_LAYOUT_SCRIPTS)/splice_wiring.py)

$(ECO_LAYOUT_WORK)/spliced.def: $(ECO_LAYOUT_WORK)/splice.sha
	python3 $(ECO_LAYOUT_SCRIPTS)/splice_wiring.py --patched $(ECO_LAYOUT_WORK)/patched.def \
	  --routed $(ECO_LAYOUT_WORK)/routed.def --changed $(ECO_LAYOUT_WORK)/changed.txt \
	  --released $(ECO_LAYOUT_RELEASED) --out $@.new
	mv $@.new $@

# =============================================================================
# Fill database and final views
# =============================================================================

# The spliced DEF is checked whole and read in as the fill stage's result,
# with the start's constraints. The flow's finish then writes the final
# database, DEF, netlist and GDS, whose LEF paths count from the ECO's own
# results folder.
$(ECO_LAYOUT_WORK)/fill.sha: $(ECO_LAYOUT_WORK)/spliced.def FORCE
	$(call ECO_LAYOUT_STAMP,$(ECO_LAYOUT_WORK)/spliced.def $(ECO_LAYOUT_START)/6_1_fill.sdc \
	  $(ECO_LAYOUT_SCRIPTS)/fill_db.tcl $(PNR_ROOT)/tools/eco_route.tcl,"$(TOOL_VERSIONS)" $(PNR_THREADS) \
	  $(ECO_BOTTOM_LAYER)-$(ECO_TOP_LAYER))

$(ECO_LAYOUT_RESULTS)/6_1_fill.odb: $(ECO_LAYOUT_WORK)/fill.sha
	mkdir -p $(ECO_LAYOUT_RESULTS)
	$(call ECO_LAYOUT_ROUTER,fill_db,ECO_SPLICED_DEF=$(ECO_LAYOUT_WORK)/spliced.def \
	  ECO_DRC_REPORT=$(ECO_LAYOUT_WORK)/fill_drc.rpt ECO_ANTENNA_REPORT=$(ECO_LAYOUT_WORK)/fill_antennas.rpt \
	  ECO_SUMMARY=$(ECO_LAYOUT_WORK)/fill_summary.tsv ECO_OUTPUT=$(ECO_LAYOUT_WORK)/6_1_fill.odb) \
	  > $(ECO_LAYOUT_WORK)/fill.log 2>&1 || { tail -20 $(ECO_LAYOUT_WORK)/fill.log; exit 1; }
	grep "FLW-0975" $(ECO_LAYOUT_WORK)/fill.log
	$(call ECO_LAYOUT_CLEAN,$(ECO_LAYOUT_WORK)/fill_summary.tsv)
	cp $(ECO_LAYOUT_START)/6_1_fill.sdc $(ECO_LAYOUT_RESULTS)/6_1_fill.sdc
	cp $(ECO_LAYOUT_WORK)/6_1_fill.odb $@

ECO_LAYOUT_ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PNR_CONFIG) WORK_HOME=$(ECO_LAYOUT_PNR) NUM_CORES=$(PNR_THREADS) \
  SYNTH_NETLIST_FILES=$(ECO_START_DIR)/synth/cumin_mrx.v SDC_FILE=$(PNR_SDC) OPENROAD_EXE=$(OPENROAD_EXE)

$(ECO_LAYOUT_WORK)/finish.sha: $(ECO_LAYOUT_RESULTS)/6_1_fill.odb FORCE
	$(call ECO_LAYOUT_STAMP,$(ECO_LAYOUT_RESULTS)/6_1_fill.odb $(ECO_LAYOUT_RESULTS)/6_1_fill.sdc $(PNR_CONFIG),"$(TOOL_VERSIONS)")

# The checks and sign-off read the start's settings and scan chains, which
# the patch leaves as they are.
$(ECO_LAYOUT_RESULTS)/6_final.odb: $(ECO_LAYOUT_WORK)/finish.sha
	rm -f $(ECO_LAYOUT_RESULTS)/6_final.*
	$(ECO_LAYOUT_ORFS) do-6_report do-gds > $(ECO_LAYOUT_WORK)/finish.log 2>&1 \
	  || { tail -20 $(ECO_LAYOUT_WORK)/finish.log; exit 1; }
	cp $(ECO_LAYOUT_RESULTS)/6_1_fill.sdc $(ECO_LAYOUT_RESULTS)/6_final.sdc
	mkdir -p $(ECO_LAYOUT_PNR)/synth $(ECO_LAYOUT_PNR)/reports/ihp-sg13g2/cumin_mrx/base
	cp $(ECO_START_DIR)/settings.env $(ECO_LAYOUT_PNR)/settings.env
	cp $(ECO_START_DIR)/reports/ihp-sg13g2/cumin_mrx/base/scan_chains.txt $(ECO_LAYOUT_PNR)/reports/ihp-sg13g2/cumin_mrx/base/
	if [ -f $(ECO_LAYOUT_NETLIST) ]; then cp $(ECO_LAYOUT_NETLIST) $(ECO_LAYOUT_PNR)/synth/cumin_mrx.v; \
	else echo "eco-layout: no reference netlist $(ECO_LAYOUT_NETLIST), synth/ left out"; fi
	test -s $(ECO_LAYOUT_RESULTS)/6_final.gds && test -s $(ECO_LAYOUT_RESULTS)/6_final.def

# =============================================================================
# Extraction and timing
# =============================================================================

# The wires of the final DEF, extracted as at sign-off
$(ECO_LAYOUT_WORK)/extract.sha: $(ECO_LAYOUT_RESULTS)/6_final.odb FORCE
	$(call ECO_LAYOUT_STAMP,$(ECO_LAYOUT_RESULTS)/6_final.def $(PNR_FLOW)/extract.tcl $(ECO_START_DIR)/settings.env)

$(ECO_LAYOUT_PNR)/eco/eco_slow.spef: $(ECO_LAYOUT_WORK)/extract.sha
	mkdir -p $(ECO_LAYOUT_PNR)/eco
	$(ECO_LAYOUT_ENV) && $(call PNR_EXTRACT,$(ECO_LAYOUT_RESULTS)/6_final.def,$(ECO_LAYOUT_PNR)/eco/eco)

# Each mode's constraints as written on the final tree, where the port
# budgets follow the clock arrivals, and the flow's report on them
ECO_LAYOUT_SPEF = $(ECO_LAYOUT_PNR)/eco/eco_slow.spef $(ECO_LAYOUT_PNR)/eco/eco_fast.spef

$(ECO_LAYOUT_WORK)/sdc_%.sha: $(ECO_LAYOUT_PNR)/eco/eco_slow.spef FORCE
	$(call ECO_LAYOUT_STAMP,$(ECO_LAYOUT_RESULTS)/6_final.odb $(ECO_LAYOUT_SPEF) \
	  $(PNR_ROOT)/constraints/cumin_mrx_$*.sdc $(ECO_LAYOUT_SCRIPTS)/write_sdc.tcl,"$(TOOL_VERSIONS)")

$(ECO_LAYOUT_WORK)/6_final_%.sdc: $(ECO_LAYOUT_WORK)/sdc_%.sha
	FLOW_HOME=$(FLOW_HOME) $(PNR_CORNER_LIBS) ECO_INPUT=$(ECO_LAYOUT_RESULTS)/6_final.odb \
	  ECO_SLOW_SPEF=$(ECO_LAYOUT_PNR)/eco/eco_slow.spef ECO_FAST_SPEF=$(ECO_LAYOUT_PNR)/eco/eco_fast.spef \
	  ECO_SDC=$(PNR_ROOT)/constraints/cumin_mrx_$*.sdc ECO_OUTPUT=$@.new \
	  $(OPENROAD_EXE) -exit -no_splash -threads $(PNR_THREADS) $(ECO_LAYOUT_SCRIPTS)/write_sdc.tcl \
	  > $(ECO_LAYOUT_WORK)/write_sdc_$*.log 2>&1 || { tail -20 $(ECO_LAYOUT_WORK)/write_sdc_$*.log; exit 1; }
	mv $@.new $@

$(ECO_LAYOUT_WORK)/timing_%.sha: $(ECO_LAYOUT_WORK)/6_final_%.sdc FORCE
	$(call ECO_LAYOUT_STAMP,$(ECO_LAYOUT_WORK)/6_final_$*.sdc $(ECO_LAYOUT_RESULTS)/6_final.odb $(ECO_LAYOUT_SPEF) \
	  $(ECO_LAYOUT_SCRIPTS)/eco_timing.tcl,"$(TOOL_VERSIONS)")

$(ECO_LAYOUT_PNR)/6_final_%_timing.rpt: $(ECO_LAYOUT_WORK)/timing_%.sha
	FLOW_HOME=$(FLOW_HOME) ODB_FILE=$(ECO_LAYOUT_RESULTS)/6_final.odb SDC_FILE=$(ECO_LAYOUT_WORK)/6_final_$*.sdc \
	  SLOW_SPEF=$(ECO_LAYOUT_PNR)/eco/eco_slow.spef FAST_SPEF=$(ECO_LAYOUT_PNR)/eco/eco_fast.spef \
	  $(PNR_CORNER_LIBS) $(OPENROAD_EXE) -exit -no_splash -threads $(PNR_THREADS) $(ECO_LAYOUT_SCRIPTS)/eco_timing.tcl \
	  > $@.new 2>&1 || { tail -20 $@.new; exit 1; }
	mv $@.new $@

# Every setup and hold slack of both modes at both corners against the
# goal. Nothing is repaired after the route, so a miss stops the target,
# and the check is shown to fail on a goal of 1 ns first.
ECO_TIMING_GOAL ?= 0.03
ECO_LAYOUT_TIMING = $(ECO_LAYOUT_PNR)/6_final_func_timing.rpt $(ECO_LAYOUT_PNR)/6_final_shift_timing.rpt
ECO_LAYOUT_TIMING_CHECK = awk -v goal=$(1) 'FNR == 1 {table = ""} \
  /^(Setup|Hold) at the/ {table = $$1; next} /^clock +WNS/ {next} \
  table != "" && NF >= 3 && $$(NF-1) ~ /^-?[0-9]+[.][0-9]+$$/ {found[FILENAME " " table]++; \
    if ($$(NF-1) + 0 < goal + 0) {print "FAIL  " FILENAME " " table ": " $$0; bad = 1}; next} {table = ""} \
  END {for (i = 1; i < ARGC; i++) if (!found[ARGV[i] " Setup"] || !found[ARGV[i] " Hold"]) \
    {print "timing check: no setup or hold table in " ARGV[i]; bad = 1}; \
    if (!bad) print "PASS  every setup and hold slack of both modes >= " goal " ns"; exit bad}' $(ECO_LAYOUT_TIMING)

# =============================================================================
# Checks
# =============================================================================

# Cells, connections, wiring and sections of the final DEF against the
# start, the router's figures, the layers of the new wiring, the signal vias
# of the final GDS, and the merged masks of the metal stack
ECO_LAYOUT_CHECK = python3 $(ECO_LAYOUT_SCRIPTS)/eco_layout_check.py --start $(ECO_LAYOUT_START)/6_final.def \
  --moves $(ECO_LAYOUT_WORK)/moves.tsv --changed $(ECO_LAYOUT_WORK)/changed.txt \
  --released $(ECO_LAYOUT_RELEASED) --lef $(firstword $(PNR_LEFS))

# Bad cases, each of which its check must reject: a patch that names a pin
# its cell lacks; the patched DEF given as the route's result, so that no
# changed net has wiring; a spliced DEF with a held wire copied into a
# changed net, a segment of another changed net taken out and long Metal2
# wires hung on the changed nets; a final DEF with one edit for each figure
# of the layout check, read with a router summary that counts an antenna
# violation; and a final GDS with one signal via taken out and a Metal1
# square put in. bad_layout.py writes the lines that the layout check must
# print.
ECO_LAYOUT_BAD := $(ECO_LAYOUT_WORK)/bad
ECO_LAYOUT_EXPECT = while read -r line; do grep -q -F "$$line" $(1) || { echo "eco-layout-bad: no '$$line' in $(1)"; exit 1; }; done < $(2)

eco-layout-bad: $(ECO_LAYOUT_RESULTS)/6_final.odb
	rm -rf $(ECO_LAYOUT_BAD) && mkdir -p $(ECO_LAYOUT_BAD)
	awk -F'\t' 'BEGIN {OFS = "\t"} !done && $$1 == "connect" {$$3 = $$3 "X"; done = 1} {print}' $(ECO_CONNECTIONS) \
	  > $(ECO_LAYOUT_BAD)/connections.tsv
	! python3 $(ECO_LAYOUT_SCRIPTS)/apply_connections.py --def $(ECO_LAYOUT_START)/6_final.def \
	  --connections $(ECO_LAYOUT_BAD)/connections.tsv --lef $(PNR_LEFS) --out $(ECO_LAYOUT_BAD)/patched.def \
	  --changed $(ECO_LAYOUT_BAD)/changed.txt --moves $(ECO_LAYOUT_BAD)/moves.tsv > $(ECO_LAYOUT_BAD)/patch.log 2>&1
	grep -q "^ERROR line .* has no signal pin" $(ECO_LAYOUT_BAD)/patch.log || { tail -5 $(ECO_LAYOUT_BAD)/patch.log; exit 1; }

	! python3 $(ECO_LAYOUT_SCRIPTS)/splice_wiring.py --patched $(ECO_LAYOUT_WORK)/patched.def \
	  --routed $(ECO_LAYOUT_WORK)/patched.def --changed $(ECO_LAYOUT_WORK)/changed.txt \
	  --out $(ECO_LAYOUT_BAD)/spliced_unrouted.def > $(ECO_LAYOUT_BAD)/splice.log 2>&1
	grep -q "^ERROR net .* pins was not routed" $(ECO_LAYOUT_BAD)/splice.log || { tail -5 $(ECO_LAYOUT_BAD)/splice.log; exit 1; }

	python3 $(ECO_LAYOUT_SCRIPTS)/bad_layout.py --mode short --input $(ECO_LAYOUT_WORK)/spliced.def \
	  --changed $(ECO_LAYOUT_WORK)/changed.txt --out $(ECO_LAYOUT_BAD)/spliced.def
	$(call ECO_LAYOUT_ROUTER,fill_db,ECO_SPLICED_DEF=$(ECO_LAYOUT_BAD)/spliced.def \
	  ECO_DRC_REPORT=$(ECO_LAYOUT_BAD)/fill_drc.rpt ECO_ANTENNA_REPORT=$(ECO_LAYOUT_BAD)/fill_antennas.rpt \
	  ECO_SUMMARY=$(ECO_LAYOUT_BAD)/fill_summary.tsv ECO_OUTPUT=$(ECO_LAYOUT_BAD)/6_1_fill.odb) \
	  > $(ECO_LAYOUT_BAD)/fill.log 2>&1 || { tail -20 $(ECO_LAYOUT_BAD)/fill.log; exit 1; }
	! $(call ECO_LAYOUT_CLEAN,$(ECO_LAYOUT_BAD)/fill_summary.tsv) > $(ECO_LAYOUT_BAD)/fill_check.txt
	grep -q "drc_violations [1-9]" $(ECO_LAYOUT_BAD)/fill_check.txt && grep -q "wiring_faults [1-9]" \
	  $(ECO_LAYOUT_BAD)/fill_check.txt && grep -q "antenna_violations [1-9]" $(ECO_LAYOUT_BAD)/fill_check.txt \
	  || { cat $(ECO_LAYOUT_BAD)/fill_check.txt; exit 1; }

	python3 $(ECO_LAYOUT_SCRIPTS)/bad_layout.py --mode final --input $(ECO_LAYOUT_RESULTS)/6_final.def \
	  --changed $(ECO_LAYOUT_WORK)/changed.txt --out $(ECO_LAYOUT_BAD)/6_final.def --expected $(ECO_LAYOUT_BAD)/final_expected.txt
	awk -F'\t' 'BEGIN {OFS = "\t"} $$1 == "antenna_violations" {$$2 = 1} {print}' $(ECO_LAYOUT_WORK)/fill_summary.tsv \
	  > $(ECO_LAYOUT_BAD)/antenna_summary.tsv
	echo "FAIL  antenna_violations 1 in $(ECO_LAYOUT_BAD)/antenna_summary.tsv" >> $(ECO_LAYOUT_BAD)/final_expected.txt
	! $(ECO_LAYOUT_CHECK) --final $(ECO_LAYOUT_BAD)/6_final.def --summary $(ECO_LAYOUT_BAD)/antenna_summary.tsv \
	  > $(ECO_LAYOUT_BAD)/final_check.txt 2>&1
	$(call ECO_LAYOUT_EXPECT,$(ECO_LAYOUT_BAD)/final_check.txt,$(ECO_LAYOUT_BAD)/final_expected.txt)

	python3 $(ECO_LAYOUT_SCRIPTS)/bad_layout.py --mode gds --input $(ECO_LAYOUT_RESULTS)/6_final.gds \
	  --out $(ECO_LAYOUT_BAD)/6_final.gds --expected $(ECO_LAYOUT_BAD)/gds_expected.txt
	! $(ECO_LAYOUT_CHECK) --final $(ECO_LAYOUT_RESULTS)/6_final.def --mask-layers $(ECO_LAYOUT_MASKS) \
	  --start-gds $(ECO_LAYOUT_START)/6_final.gds --final-gds $(ECO_LAYOUT_BAD)/6_final.gds \
	  > $(ECO_LAYOUT_BAD)/gds_check.txt 2>&1
	$(call ECO_LAYOUT_EXPECT,$(ECO_LAYOUT_BAD)/gds_check.txt,$(ECO_LAYOUT_BAD)/gds_expected.txt)
	@echo "eco-layout-bad: a wrong pin, an unrouted splice, a short, an open and antennas, $$(grep -c . $(ECO_LAYOUT_BAD)/final_expected.txt)" \
	  "faults of the final DEF, and a via out and a Metal1 square in the GDS, are all rejected"

eco-layout: $(ECO_LAYOUT_TIMING) eco-layout-bad
	$(ECO_LAYOUT_CHECK) --final $(ECO_LAYOUT_RESULTS)/6_final.def \
	  --summary $(ECO_LAYOUT_WORK)/route_summary.tsv $(ECO_LAYOUT_WORK)/fill_summary.tsv \
	  --start-gds $(ECO_LAYOUT_START)/6_final.gds --final-gds $(ECO_LAYOUT_RESULTS)/6_final.gds \
	  --mask-layers $(ECO_LAYOUT_MASKS) --list $(ECO_LAYOUT_PNR)/eco_layout_check.tsv > $(ECO_LAYOUT_PNR)/eco_layout_check.txt 2>&1 \
	  || { cat $(ECO_LAYOUT_PNR)/eco_layout_check.txt; exit 1; }
	cat $(ECO_LAYOUT_PNR)/eco_layout_check.txt
	sed -n -E '/^(Setup|Hold) at the/,/^$$/p' $(ECO_LAYOUT_TIMING)
	! $(call ECO_LAYOUT_TIMING_CHECK,1.0) > $(ECO_LAYOUT_PNR)/timing_check_bad.txt
	grep -q "^FAIL" $(ECO_LAYOUT_PNR)/timing_check_bad.txt
	$(call ECO_LAYOUT_TIMING_CHECK,$(ECO_TIMING_GOAL))
