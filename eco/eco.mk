# -----------------------------------------------------------------------------
# eco.mk  functional ECO on the routed release database
# -----------------------------------------------------------------------------

# The routed database of the previous release is the start. The patched RTL
# is synthesized with the project's own script, and the changed registers'
# cones of that netlist are copied into the start database.
ECO_DIR       ?= build/eco
ECO_PATCH     ?= eco/rtl.patch
ECO_START_DIR ?= $(PNR_ROOT)/build/pnr
ECO_START     := $(ECO_START_DIR)/results/ihp-sg13g2/cumin_mrx/base/6_final.odb
ECO_RTL       := $(ECO_DIR)/rtl
ECO_SYNTH     := $(ECO_DIR)/synth
ECO_NETLIST   := $(ECO_SYNTH)/cumin_mrx.v
ECO_WORK      := $(abspath $(ECO_DIR))/work
ECO_PNR       := $(abspath $(ECO_DIR))/pnr
ECO_RESULTS   := $(ECO_PNR)/results/ihp-sg13g2/cumin_mrx/base
ECO_SCRIPTS   := $(PNR_ROOT)/eco

.PHONY: eco-rtl eco-synth eco-layout eco-reference

# =============================================================================
# Patched RTL and its synthesis
# =============================================================================

$(ECO_RTL)/inputs.sha: FORCE
	@$(call update_stamp,$@,"$$(cat rtl/*.v $(ECO_PATCH) | sha256sum | cut -d' ' -f1)")

$(ECO_RTL)/patched: $(ECO_RTL)/inputs.sha
	rm -rf $(ECO_RTL).new && mkdir -p $(ECO_RTL).new
	cp rtl/*.v $(ECO_RTL).new
	patch -p2 -d $(ECO_RTL).new --no-backup-if-mismatch < $(ECO_PATCH) > $(ECO_DIR)/patch.log
	find $(ECO_RTL) -mindepth 1 -maxdepth 1 ! -name inputs.sha -exec rm -rf {} +
	mv $(ECO_RTL).new/* $(ECO_RTL) && rmdir $(ECO_RTL).new
	cp $< $@

eco-rtl: $(ECO_RTL)/patched

# The synthesis stamps decide whether the netlist is built again. The rule
# stays out of that synthesis call, which has its own rule for the file.
ifneq ($(SYNTH_DIR),$(ECO_SYNTH))
$(ECO_NETLIST): $(ECO_RTL)/patched FORCE
	$(MAKE) --no-print-directory synth RTL_DIR=$(ECO_RTL) SYNTH_DIR=$(ECO_SYNTH)
endif

eco-synth: $(ECO_NETLIST)

# The checks of the flow are pointed at the ECO's layout with PNR_DIR, and
# then take its files as they are.
ifneq ($(abspath $(PNR_DIR)),$(ECO_PNR))

# =============================================================================
# Netlist patch
# =============================================================================

# The changed registers' cones of the new netlist, with every start net of
# the same function reused, and the start's cells that then drive nothing
ECO_LIBERTY := $(PNR_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib

$(ECO_WORK)/start.tsv: $(ECO_START) $(ECO_SCRIPTS)/netlist_dump.tcl $(ECO_SCRIPTS)/load_design.tcl
	mkdir -p $(ECO_WORK)
	ECO_SCRIPTS=$(ECO_SCRIPTS)/ ECO_INPUT=$(ECO_START) ECO_DUMP=$@.new $(OPENROAD_EXE) -exit -no_splash $(ECO_SCRIPTS)/netlist_dump.tcl \
	  > $(ECO_WORK)/start_dump.log 2>&1 || { tail -20 $(ECO_WORK)/start_dump.log; exit 1; }
	mv $@.new $@

# A new register joins the scan chain of its nearest scanned neighbour, and
# the chain report that the shift simulation reads is written anew.
ECO_CHAINS := $(ECO_START_DIR)/reports/ihp-sg13g2/cumin_mrx/base/scan_chains.txt

$(ECO_WORK)/patch.tsv: $(ECO_WORK)/start.tsv $(ECO_NETLIST) $(ECO_CHAINS) $(ECO_SCRIPTS)/eco_patch.py
	python3 $(ECO_SCRIPTS)/eco_patch.py --start $(ECO_WORK)/start.tsv --netlist $(ECO_NETLIST) \
	  --liberty $(ECO_LIBERTY) --inserted-port 'scan_out*' --chains $(ECO_CHAINS) \
	  --chains-out $(ECO_WORK)/scan_chains.txt --patch $@.new --report $(ECO_WORK)/patch.txt \
	  > $(ECO_WORK)/patch.log 2>&1 || { tail -20 $(ECO_WORK)/patch.log; exit 1; }
	mv $@.new $@
	grep -E "^(changed|new|cells|nets|start|clock|scan|exact)" $(ECO_WORK)/patch.txt

# =============================================================================
# Layout
# =============================================================================

# A session a step, each from the database of the step before
ECO_SESSION = $(PNR_CHECK_ENV) && FLOW_HOME=$(FLOW_HOME) LAYOUT_DIR=$(PNR_FLOW)/ ECO_SCRIPTS=$(ECO_SCRIPTS)/ $(PNR_CORNER_LIBS) \
  ECO_SDC=$(PNR_ROOT)/constraints/cumin_mrx_func.sdc \
  ECO_SLOW_SPEF=$(2)_slow.spef ECO_FAST_SPEF=$(2)_fast.spef ECO_INPUT=$(3) ECO_OUTPUT=$(4).new $(5) \
  $(OPENROAD_EXE) -exit -no_splash -threads $(PNR_THREADS) $(ECO_SCRIPTS)/$(1).tcl > $(ECO_WORK)/$(1).log 2>&1 \
  || { tail -20 $(ECO_WORK)/$(1).log; exit 1; }; mv $(4).new $(4)

$(ECO_WORK)/1_place.odb: $(ECO_WORK)/patch.tsv $(ECO_START) $(ECO_SCRIPTS)/place.tcl $(ECO_SCRIPTS)/apply_patch.tcl \
  $(PNR_FLOW)/padding.tcl
	$(call ECO_SESSION,place,$(ECO_START_DIR)/eco/eco,$(ECO_START),$@,ECO_PATCH=$< ECO_RECORD=$(ECO_WORK)/place.tsv)
	grep -E "FLW-098[6-9]" $(ECO_WORK)/place.log

$(ECO_WORK)/2_route.odb: $(ECO_WORK)/1_place.odb $(ECO_SCRIPTS)/route.tcl
	$(call ECO_SESSION,route,$(ECO_START_DIR)/eco/eco,$<,$@,ECO_DRC_REPORT=$(ECO_WORK)/route_drc.rpt)
	grep -E "FLW-0991|ANT-000" $(ECO_WORK)/route.log

$(ECO_RESULTS)/6_1_fill.odb: $(ECO_WORK)/2_route.odb $(ECO_SCRIPTS)/fill.tcl
	mkdir -p $(ECO_RESULTS)
	$(call ECO_SESSION,fill,$(ECO_START_DIR)/eco/eco,$<,$(ECO_WORK)/3_fill.odb,ECO_DRC_REPORT=$(ECO_WORK)/fill_drc.rpt)
	test -f $(ECO_WORK)/fill_drc.rpt && test ! -s $(ECO_WORK)/fill_drc.rpt || { echo "ECO fill: rule violations in $(ECO_WORK)/fill_drc.rpt"; exit 1; }
	cp $(ECO_WORK)/3_fill.odb $@
	cp $(ECO_START_DIR)/results/ihp-sg13g2/cumin_mrx/base/6_1_fill.sdc $(ECO_RESULTS)/6_1_fill.sdc

# =============================================================================
# Final views, extraction and timing
# =============================================================================

# The flow's own finish stage writes the final database, DEF, netlist and
# GDS from 6_1_fill.odb, as for the release layout. The checks of the flow
# read the settings of the start and the ECO's scan chain report.
ECO_ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PNR_CONFIG) WORK_HOME=$(ECO_PNR) NUM_CORES=$(PNR_THREADS) \
  SYNTH_NETLIST_FILES=$(abspath $(ECO_NETLIST)) SDC_FILE=$(PNR_SDC) OPENROAD_EXE=$(OPENROAD_EXE)

$(ECO_RESULTS)/6_final.odb: $(ECO_RESULTS)/6_1_fill.odb
	$(ECO_ORFS) do-6_report do-gds > $(ECO_WORK)/finish.log 2>&1 || { tail -20 $(ECO_WORK)/finish.log; exit 1; }
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	mkdir -p $(ECO_PNR)/synth $(ECO_PNR)/reports/ihp-sg13g2/cumin_mrx/base
	cp $(ECO_NETLIST) $(ECO_PNR)/synth/cumin_mrx.v
	cp $(ECO_START_DIR)/settings.env $(ECO_PNR)/settings.env
	cp $(ECO_WORK)/scan_chains.txt $(ECO_PNR)/reports/ihp-sg13g2/cumin_mrx/base/
	test -s $(ECO_RESULTS)/6_final.gds && test -s $(ECO_RESULTS)/6_final.def

# The wires of the final DEF, extracted as at sign-off, and the flow's
# report of both modes on them
$(ECO_PNR)/eco/eco_slow.spef: $(ECO_RESULTS)/6_final.odb
	mkdir -p $(ECO_PNR)/eco
	$(PNR_CHECK_ENV) && $(call PNR_EXTRACT,$(ECO_RESULTS)/6_final.def,$(ECO_PNR)/eco/eco)

# The flow's report reads each mode's constraints as written on the final
# tree, where the port budgets follow the clock arrivals.
$(ECO_WORK)/6_final_%.sdc: $(ECO_PNR)/eco/eco_slow.spef $(PNR_ROOT)/constraints/cumin_mrx_%.sdc $(ECO_SCRIPTS)/write_sdc.tcl
	$(call ECO_SESSION,write_sdc,$(ECO_PNR)/eco/eco,$(ECO_RESULTS)/6_final.odb,$@,ECO_SDC=$(PNR_ROOT)/constraints/cumin_mrx_$*.sdc)

ECO_REPORT = FLOW_HOME=$(FLOW_HOME) ODB_FILE=$(ECO_RESULTS)/6_final.odb SDC_FILE=$(ECO_WORK)/6_final_$(1).sdc \
  PARASITICS=spef SLOW_SPEF=$(ECO_PNR)/eco/eco_slow.spef FAST_SPEF=$(ECO_PNR)/eco/eco_fast.spef $(PNR_CORNER_LIBS) \
  $(OPENROAD_EXE) -exit -no_splash -threads $(PNR_THREADS) $(PNR_FLOW)/report_timing.tcl > $(ECO_PNR)/6_final_$(1)_timing.rpt 2>&1 \
  && grep -B1 -A7 "WNS (ns)" $(ECO_PNR)/6_final_$(1)_timing.rpt

endif

# Cells added, removed and moved, and nets routed again, against the start
ECO_SIZE = python3 $(ECO_SCRIPTS)/eco_size.py --start $(ECO_START_DIR)/results/ihp-sg13g2/cumin_mrx/base/6_final.def \
  --final $(ECO_RESULTS)/6_final.def --list $(ECO_PNR)/eco_size.tsv > $(ECO_PNR)/eco_size.txt

# Every setup and hold slack of the reports against the goal. The layout
# steps repair nothing, so a miss stops the target here, and the check is
# shown to fail on a goal of 1 ns first.
ECO_TIMING_GOAL ?= 0.03
ECO_TIMING_REPORTS = $(ECO_PNR)/6_final_func_timing.rpt $(ECO_PNR)/6_final_shift_timing.rpt
ECO_TIMING_CHECK = awk -v goal=$(1) 'FNR == 1 {table = ""} \
  /^(Setup|Hold) at the/ {table = $$1; next} /^clock +WNS/ {next} \
  table != "" && NF >= 3 && $$(NF-1) ~ /^-?[0-9]+[.][0-9]+$$/ {found[FILENAME " " table]++; \
    if ($$(NF-1) + 0 < goal + 0) {print "FAIL  " FILENAME " " table ": " $$0; bad = 1}; next} {table = ""} \
  END {for (i = 1; i < ARGC; i++) if (!found[ARGV[i] " Setup"] || !found[ARGV[i] " Hold"]) \
    {print "timing check: no setup or hold table in " ARGV[i]; bad = 1}; \
    if (!bad) print "PASS  every setup and hold slack of both modes >= " goal " ns"; exit bad}' $(ECO_TIMING_REPORTS)

eco-layout: $(ECO_WORK)/6_final_func.sdc $(ECO_WORK)/6_final_shift.sdc
	$(call ECO_REPORT,func)
	$(call ECO_REPORT,shift)
	$(ECO_SIZE) && cat $(ECO_PNR)/eco_size.txt
	! $(call ECO_TIMING_CHECK,1.0) > $(ECO_PNR)/timing_check_bad.txt
	grep -q "^FAIL" $(ECO_PNR)/timing_check_bad.txt
	$(call ECO_TIMING_CHECK,$(ECO_TIMING_GOAL))

# =============================================================================
# Patched release netlist
# =============================================================================

# The same patch applied to the netlist that the release layout read.
# Synthesis of the patched RTL also restructures units that the change
# leaves alone (the canceller comes out 848 cells smaller), and sign-off's
# equivalence leaves 206 of their registers undecided between that netlist
# and the layout. Outside the patch this netlist holds the layout's own
# logic, so its proof is gate to gate. Both patches must name the same
# registers.
ECO_REFERENCE     := $(abspath $(ECO_DIR))/reference
ECO_RELEASE_SYNTH ?= $(ECO_START_DIR)/synth/cumin_mrx.v
ECO_NETLIST_ENV    = ECO_SCRIPTS=$(ECO_SCRIPTS)/ ECO_LEFS="$(PNR_LEFS)" \
  ECO_LIBS="$(ECO_LIBERTY) $(PNR_LIB)/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib"

$(ECO_REFERENCE)/start.tsv: $(ECO_RELEASE_SYNTH) $(ECO_SCRIPTS)/netlist_dump.tcl $(ECO_SCRIPTS)/load_design.tcl
	mkdir -p $(ECO_REFERENCE)
	$(ECO_NETLIST_ENV) ECO_INPUT=$(ECO_RELEASE_SYNTH) ECO_DUMP=$@.new $(OPENROAD_EXE) -exit -no_splash \
	  $(ECO_SCRIPTS)/netlist_dump.tcl > $(ECO_REFERENCE)/start_dump.log 2>&1 || { tail -20 $(ECO_REFERENCE)/start_dump.log; exit 1; }
	mv $@.new $@

$(ECO_REFERENCE)/patch.tsv: $(ECO_REFERENCE)/start.tsv $(ECO_NETLIST) $(ECO_SCRIPTS)/eco_patch.py
	python3 $(ECO_SCRIPTS)/eco_patch.py --start $(ECO_REFERENCE)/start.tsv --netlist $(ECO_NETLIST) \
	  --liberty $(ECO_LIBERTY) --netlist-only --fanout 1000000 --patch $@.new --report $(ECO_REFERENCE)/patch.txt \
	  > $(ECO_REFERENCE)/patch.log 2>&1 || { tail -20 $(ECO_REFERENCE)/patch.log; exit 1; }
	mv $@.new $@

$(ECO_REFERENCE)/cumin_mrx.v: $(ECO_REFERENCE)/patch.tsv $(ECO_SCRIPTS)/patch_netlist.tcl $(ECO_SCRIPTS)/apply_patch.tcl
	$(ECO_NETLIST_ENV) ECO_INPUT=$(ECO_RELEASE_SYNTH) ECO_PATCH=$< ECO_OUTPUT=$@.new $(OPENROAD_EXE) -exit -no_splash \
	  $(ECO_SCRIPTS)/patch_netlist.tcl > $(ECO_REFERENCE)/patch_netlist.log 2>&1 || { tail -20 $(ECO_REFERENCE)/patch_netlist.log; exit 1; }
	mv $@.new $@

ECO_REGISTERS = sed -n '/^changed endpoints/,/^cells added/p' $(1)

eco-reference: $(ECO_REFERENCE)/cumin_mrx.v $(ECO_WORK)/patch.tsv
	$(call ECO_REGISTERS,$(ECO_REFERENCE)/patch.txt) > $(ECO_REFERENCE)/registers.txt
	$(call ECO_REGISTERS,$(ECO_WORK)/patch.txt) | diff - $(ECO_REFERENCE)/registers.txt
	grep -E "^(changed|new|cells|nets|exact)" $(ECO_REFERENCE)/patch.txt
