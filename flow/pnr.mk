# -----------------------------------------------------------------------------
# pnr.mk  floorplan and placement targets
# -----------------------------------------------------------------------------

PNR_MAKEFILE := $(abspath $(lastword $(MAKEFILE_LIST)))
PNR_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
PNR_DIR     ?= $(PNR_ROOT)/build/pnr
PNR_CONFIG  := $(PNR_ROOT)/flow/config.mk
PNR_RESULTS := $(PNR_DIR)/results/ihp-sg13g2/cumin_mrx/base
PNR_THREADS := 8

# Synthesis builds the netlist when the including Makefile has its rule.
PNR_NETLIST ?= $(if $(SYNTH_DIR),$(SYNTH_DIR),$(PNR_ROOT)/build/synth)/cumin_mrx.v
PNR_SDC     ?= $(PNR_ROOT)/constraints/cumin_mrx_func.sdc

PLATFORM_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef
PNR_LEFS := $(PLATFORM_LEF)/sg13g2_tech.lef $(PLATFORM_LEF)/sg13g2_stdcell.lef \
            $(PLATFORM_LEF)/RM_IHPSG13_1P_512x64_c2_bm_bist.lef

# The netlist comes from synthesis, so the flow's own synthesis targets are
# marked old and never rerun. A new netlist removes the flow's first
# database instead. The flow's own makefile runs serially, because its
# stage files are not all declared and a parallel caller races them.
PNR_ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PNR_CONFIG) WORK_HOME=$(PNR_DIR) NUM_CORES=$(PNR_THREADS) \
  SYNTH_NETLIST_FILES=$(PNR_NETLIST) SDC_FILE=$(PNR_SDC) \
  $(if $(OPENROAD_EXE),OPENROAD_EXE=$(OPENROAD_EXE)) \
  -o $(PNR_RESULTS)/1_2_yosys.v -o $(PNR_RESULTS)/1_2_yosys.sdc

PNR_SAVE_DEF = ODB_FILE=$(PNR_RESULTS)/$(1).odb DEF_FILE=$(PNR_RESULTS)/$(1).def \
  $(OPENROAD_EXE) -exit -no_splash -threads $(PNR_THREADS) $(PNR_ROOT)/flow/save_def.tcl \
  > $(PNR_DIR)/save_$(1).log

PNR_CHECK_ENV = set -a && . $(PNR_DIR)/settings.env && set +a

.PHONY: floorplan place place-repair place-report fp-check grid-check place-image check-bad pin-places-bad FORCE

# The netlist and constraints are copied in when their content changes, also
# when another netlist with an older date is given. The netlist is built
# first where the including Makefile has its rule.
$(PNR_DIR)/inputs.sha: $(PNR_NETLIST) FORCE
	mkdir -p $(PNR_DIR)
	sha256sum $(PNR_NETLIST) $(PNR_SDC) | cut -d' ' -f1 > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(PNR_RESULTS)/1_2_yosys.v: $(PNR_DIR)/inputs.sha
	mkdir -p $(PNR_RESULTS)
	cp $(PNR_NETLIST) $(PNR_RESULTS)/1_2_yosys.v
	cp $(PNR_SDC) $(PNR_RESULTS)/1_2_yosys.sdc
	rm -f $(PNR_RESULTS)/1_synth.odb

# Settings that the checks read, taken from the flow configuration with any
# overrides of this make call
$(PNR_DIR)/settings.env: FORCE
	mkdir -p $(PNR_DIR)
	$(MAKE) --no-print-directory -f $(PNR_ROOT)/flow/settings.mk PNR_CONFIG=$(PNR_CONFIG) \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# A changed hook removes the result of its stage, so the flow restarts there.
define pnr_stage_hooks
$(PNR_DIR)/stamps/$(1): $(2)
	rm -f $(PNR_RESULTS)/$(1).odb
	mkdir -p $$(@D) && touch $$@
PNR_STAMPS += $(PNR_DIR)/stamps/$(1)
endef
PNR_FLOW := $(PNR_ROOT)/flow
$(eval $(call pnr_stage_hooks,2_1_floorplan,$(PNR_CONFIG) $(PNR_DIR)/settings.env $(PNR_FLOW)/scan_swap.tcl $(PNR_FLOW)/pins.tcl $(PNR_FLOW)/pin_places.csv $(PNR_FLOW)/tracks.tcl $(PNR_FLOW)/fastroute.tcl))
$(eval $(call pnr_stage_hooks,2_2_floorplan_macro,$(PNR_FLOW)/floorplan.tcl))
$(eval $(call pnr_stage_hooks,2_4_floorplan_pdn,$(PNR_FLOW)/pdn.tcl $(PNR_FLOW)/rail_stacks.tcl))
$(eval $(call pnr_stage_hooks,3_2_place_iop,$(PNR_FLOW)/pins.tcl $(PNR_FLOW)/pin_places.csv))
$(eval $(call pnr_stage_hooks,3_3_place_gp,$(PNR_FLOW)/padding.tcl $(PNR_FLOW)/placement_holds.tcl $(PNR_FLOW)/scan_stitch.tcl $(PNR_FLOW)/spares.tcl $(PNR_FLOW)/port_buffers.tcl $(PNR_FLOW)/reset_branch.tcl))

# Reserved-track report on the grid alone
PNR_GRID_CHECK = $(PNR_CHECK_ENV) && openroad -python -exit -no_splash $(PNR_ROOT)/scripts/reserved_tracks.py \
  --def $(PNR_RESULTS)/2_floorplan.def --lef $(PNR_LEFS)

# Setup slack by clock at the slow corner
PNR_LIB := $(FLOW_HOME)/platforms/ihp-sg13g2/lib
PNR_REPORT_STAGE ?= 3_place
PNR_PLACE_REPORT = FLOW_HOME=$(FLOW_HOME) ODB_FILE=$(PNR_RESULTS)/$(PNR_REPORT_STAGE).odb SDC_FILE=$(PNR_RESULTS)/2_floorplan.sdc \
  SLOW_LIB_FILES="$(PNR_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib $(PNR_LIB)/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib" \
  FAST_LIB_FILES="$(PNR_LIB)/sg13g2_stdcell_fast_1p32V_m40C.lib $(PNR_LIB)/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib" \
  $(OPENROAD_EXE) -exit -no_splash -threads $(PNR_THREADS) $(PNR_ROOT)/flow/report_place.tcl \
  > $(PNR_DIR)/$(PNR_REPORT_STAGE)_timing.rpt 2>&1 && grep -A8 "WNS (ns)" $(PNR_DIR)/$(PNR_REPORT_STAGE)_timing.rpt

# Every stage's database is also written as DEF, for pictures and checks.
PNR_FLOORPLAN_STAGES := 2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_4_floorplan_pdn 2_floorplan
PNR_PLACE_STAGES     := 3_1_place_gp_skip_io 3_2_place_iop 3_3_place_gp 3_4_place_resized 3_5_place_dp 3_place

floorplan: $(PNR_RESULTS)/1_2_yosys.v $(PNR_DIR)/settings.env $(PNR_STAMPS)
	$(PNR_ORFS) floorplan
	$(foreach stage,$(PNR_FLOORPLAN_STAGES),$(call PNR_SAVE_DEF,$(stage)) &&) true
	$(PNR_GRID_CHECK)

place: floorplan
	$(PNR_ORFS) place
	$(foreach stage,$(PNR_PLACE_STAGES),$(call PNR_SAVE_DEF,$(stage)) &&) true
	$(PNR_PLACE_REPORT)

# Setup repair on the detailed placement, legalized again
place-repair: place
	$(PNR_ORFS) place_repair_timing
	$(call PNR_SAVE_DEF,3_6_place_repair_timing)
	$(MAKE) --no-print-directory -f $(PNR_MAKEFILE) place-report PNR_REPORT_STAGE=3_6_place_repair_timing

place-report:
	$(PNR_PLACE_REPORT)

grid-check: $(PNR_DIR)/settings.env
	$(PNR_GRID_CHECK)

# The check reads the detailed placement, or another stage given as
# PNR_CHECK_STAGE (3_3_place_gp for the global placement).
PNR_CHECK_STAGE ?= 3_place

fp-check: $(PNR_DIR)/settings.env
	$(PNR_CHECK_ENV) && openroad -python -exit -no_splash $(PNR_ROOT)/scripts/floorplan_check.py \
	  --def $(PNR_RESULTS)/$(PNR_CHECK_STAGE).def --lef $(PNR_LEFS) \
	  --budgets $(PNR_ROOT)/flow/region_budgets.csv --netlist $(PNR_RESULTS)/1_2_yosys.v

PNR_IMAGE_STAGE ?= 3_place

place-image:
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(PNR_RESULTS)/$(PNR_IMAGE_STAGE).def LEF_FILES="$(PNR_LEFS)" \
	  IMAGE_FILE=$(PNR_DIR)/$(PNR_IMAGE_STAGE).png openroad -exit -no_splash $(PNR_ROOT)/flow/save_image.tcl \
	  > $(PNR_DIR)/image_$(PNR_IMAGE_STAGE).log 2>&1
	! grep ERROR $(PNR_DIR)/image_$(PNR_IMAGE_STAGE).log

# Each bad case must make its check fail, on the items that it names.
PNR_BAD_FLOORPLAN := $(PNR_ROOT)/tests/cases/bad_floorplan
PNR_BAD_GRID      := $(PNR_ROOT)/tests/cases/bad_grid
PNR_BAD_SCAN      := $(PNR_ROOT)/tests/cases/bad_scan

check-bad: $(PNR_DIR)/settings.env
	$(PNR_CHECK_ENV) && ! openroad -python -exit -no_splash $(PNR_ROOT)/scripts/floorplan_check.py \
	  --def $(PNR_BAD_FLOORPLAN)/cumin_mrx.def --lef $(PNR_LEFS) \
	  --budgets $(PNR_ROOT)/flow/region_budgets.csv --netlist $(PNR_BAD_FLOORPLAN)/cumin_mrx.v \
	  > $(PNR_DIR)/bad_floorplan.log 2>&1
	while read -r line; do grep -q -F "$$line" $(PNR_DIR)/bad_floorplan.log || \
	  { echo "bad_floorplan: no '$$line'"; exit 1; }; done < $(PNR_BAD_FLOORPLAN)/expected.txt
	$(PNR_CHECK_ENV) && ! openroad -python -exit -no_splash $(PNR_ROOT)/scripts/reserved_tracks.py \
	  --def $(PNR_BAD_GRID)/cumin_mrx.def --lef $(PNR_LEFS) > $(PNR_DIR)/bad_grid.log 2>&1
	while read -r line; do grep -q -F "$$line" $(PNR_DIR)/bad_grid.log || \
	  { echo "bad_grid: no '$$line'"; exit 1; }; done < $(PNR_BAD_GRID)/expected.txt
	$(PNR_CHECK_ENV) && ! openroad -python -exit -no_splash $(PNR_ROOT)/scripts/floorplan_check.py \
	  --def $(PNR_BAD_SCAN)/cumin_mrx.def --lef $(PNR_LEFS) \
	  --budgets $(PNR_ROOT)/flow/region_budgets.csv --netlist $(PNR_BAD_SCAN)/cumin_mrx.v \
	  > $(PNR_DIR)/bad_scan.log 2>&1
	while read -r line; do grep -q -F "$$line" $(PNR_DIR)/bad_scan.log || \
	  { echo "bad_scan: no '$$line'"; exit 1; }; done < $(PNR_BAD_SCAN)/expected.txt
	$(PNR_CHECK_ENV) && ! PLACE_DENSITY=0.05 openroad -python -exit -no_splash $(PNR_ROOT)/scripts/floorplan_check.py \
	  --def $(PNR_BAD_SCAN)/cumin_mrx.def --lef $(PNR_LEFS) \
	  --budgets $(PNR_ROOT)/flow/region_budgets.csv --netlist $(PNR_BAD_SCAN)/cumin_mrx.v \
	  > $(PNR_DIR)/bad_density.log 2>&1
	grep -q "^FAIL  placement density" $(PNR_DIR)/bad_density.log || { echo "bad_density: no failing density item"; exit 1; }

# The pin table with one pin moved off the die edge and another left out
# must stop the pin step, which must name both counts.
PNR_BAD_PINS := $(PNR_DIR)/bad_pins

pin-places-bad: $(PNR_DIR)/settings.env
	mkdir -p $(PNR_BAD_PINS)
	awk -F, '/^#/ { print; next } !dropped && /^ds_/ { dropped = 1; next } \
	  !moved && /^bus_in_/ { $$3 = 5.000; moved = 1 } { print }' OFS=, $(PNR_FLOW)/pin_places.csv \
	  > $(PNR_BAD_PINS)/pin_places.csv
	printf '%s\n' "read_db $(PNR_RESULTS)/3_1_place_gp_skip_io.odb" "source $(PNR_FLOW)/pins.tcl" \
	  > $(PNR_BAD_PINS)/session.tcl
	$(PNR_CHECK_ENV) && ! PIN_PLACES=$(PNR_BAD_PINS)/pin_places.csv \
	  $(OPENROAD_EXE) -exit -no_splash $(PNR_BAD_PINS)/session.tcl > $(PNR_BAD_PINS)/session.log 2>&1
	grep -q "FLW-0907\] 1 pins off their table places, 1 signal pins not in the table" $(PNR_BAD_PINS)/session.log \
	  || { tail -5 $(PNR_BAD_PINS)/session.log; exit 1; }
	@echo "pin-places-bad: one moved and one missing pin stop the pin step"

# =============================================================================
# Clock tree, routing and finish
# =============================================================================

$(eval $(call pnr_stage_hooks,4_1_cts,$(PNR_FLOW)/gate_split.tcl $(PNR_FLOW)/sram_clocks.tcl $(PNR_FLOW)/clock_trunk.tcl $(PNR_FLOW)/cts.tcl $(PNR_FLOW)/clock_balance.tcl))
$(eval $(call pnr_stage_hooks,5_1_grt,$(PNR_FLOW)/global_route.tcl $(PNR_FLOW)/clock_trunk_nets.tcl $(PNR_FLOW)/route.tcl $(PNR_FLOW)/trunk_stacks.tcl $(PNR_FLOW)/clock_balance.tcl $(PNR_ROOT)/tools/trunk_layers.tcl))

PNR_CORNER_LIBS = \
  SLOW_LIB_FILES="$(PNR_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib $(PNR_LIB)/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib" \
  FAST_LIB_FILES="$(PNR_LIB)/sg13g2_stdcell_fast_1p32V_m40C.lib $(PNR_LIB)/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib"

# Slack by clock at both corners, skew and latency: stage, SDC, parasitics
PNR_STAGE_REPORT = FLOW_HOME=$(FLOW_HOME) ODB_FILE=$(PNR_RESULTS)/$(1).odb SDC_FILE=$(PNR_RESULTS)/$(2).sdc \
  PARASITICS=$(3) $(PNR_CORNER_LIBS) \
  $(OPENROAD_EXE) -exit -no_splash -threads $(PNR_THREADS) $(PNR_ROOT)/flow/report_timing.tcl \
  > $(PNR_DIR)/$(1)_timing.rpt 2>&1 && grep -B1 -A7 "WNS (ns)" $(PNR_DIR)/$(1)_timing.rpt

.PHONY: cts global-route route finish route-image

# The stock clock tree step reads 3_place.odb, which is the placement before
# its setup repair, so the repaired one is copied over it.
PNR_REPAIRED := $(PNR_RESULTS)/3_6_place_repair_timing.odb

cts: place-repair $(PNR_DIR)/stamps/4_1_cts
	if [ $(PNR_REPAIRED) -nt $(PNR_RESULTS)/3_place.odb ]; then cp $(PNR_REPAIRED) $(PNR_RESULTS)/3_place.odb; fi
	$(PNR_ORFS) cts
	$(call PNR_SAVE_DEF,4_cts)
	$(call PNR_STAGE_REPORT,4_cts,4_cts,placement)

global-route: cts $(PNR_DIR)/stamps/5_1_grt
	$(PNR_ORFS) grt
	$(call PNR_SAVE_DEF,5_1_grt)
	$(call PNR_STAGE_REPORT,5_1_grt,5_1_grt,global_routing)

route: global-route
	$(PNR_ORFS) route
	$(call PNR_SAVE_DEF,5_route)
	$(call PNR_STAGE_REPORT,5_route,5_route,extracted)

# =============================================================================
# ECO on the routed database
# =============================================================================

# The ECO repairs what the flow's own wire estimates left for sign-off to
# find. Its result takes the place of the stock metal-fill stage, which only
# copies the database here, and the flow's last report and GDS read it.
$(eval $(call pnr_stage_hooks,6_1_fill,$(PNR_FLOW)/eco.tcl $(PNR_FLOW)/extract.tcl $(PNR_FLOW)/padding.tcl $(PNR_FLOW)/clock_balance.tcl $(PNR_FLOW)/clock_trunk_nets.tcl $(PNR_FLOW)/trunk_stacks.tcl))

PNR_ECO_DIR := $(PNR_DIR)/eco

# The router's own extraction gives 3% more wire capacitance in all than
# the sign-off extraction, so the wires are extracted from the routed DEF by
# the open OpenROAD build, as at sign-off. Sign-off scales the capacitance
# by corner, and the slow and fast copies get the same scale.
PNR_EXTRACT = EXTRACT_LEFS="$(PNR_LEFS)" EXTRACT_DEF=$(1) EXTRACT_SPEF=$(2).spef \
  EXTRACT_RULES=$(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules \
  openroad -exit -no_splash -threads $(PNR_THREADS) $(PNR_FLOW)/extract.tcl > $(2)_extract.log 2>&1 && \
  sed "1,20s/^\*C_UNIT 1 PF/*C_UNIT $$ECO_SLOW_CAP_SCALE PF/" $(2).spef > $(2)_slow.spef && \
  sed "1,20s/^\*C_UNIT 1 PF/*C_UNIT $$ECO_FAST_CAP_SCALE PF/" $(2).spef > $(2)_fast.spef && \
  grep -q "^\*C_UNIT $$ECO_SLOW_CAP_SCALE PF" $(2)_slow.spef && grep -q "^\*C_UNIT $$ECO_FAST_CAP_SCALE PF" $(2)_fast.spef

PNR_ECO_ENV = FLOW_HOME=$(FLOW_HOME) LAYOUT_DIR=$(PNR_FLOW)/ $(PNR_CORNER_LIBS)

# One session for each mode, each with its incremental route: shift first,
# whose scan enable tree is constant in func, then func. The nets that the
# func session routes again can come out longer in the crowded channels, so
# a last func session repairs what that route left and adds the fill
# (run 020, trial P1: a reset recovery path lost 0.06 ns in that route).
# Up to two more rounds of that session follow while the extracted wires
# still show a violation. The func session first pads the clock branches
# again on the extracted wires.
# Arguments: session, mode, input, SPEF, output, fill.
PNR_ECO_SESSION = $(PNR_ECO_ENV) ECO_MODE=$(2) ECO_SDC=$(PNR_ROOT)/constraints/cumin_mrx_$(2).sdc \
  ECO_INPUT=$(3) ECO_SLOW_SPEF=$(4)_slow.spef ECO_FAST_SPEF=$(4)_fast.spef \
  ECO_OUTPUT=$(5) ECO_OUTPUT_DEF=$(PNR_ECO_DIR)/$(1).def ECO_FILL=$(6) \
  ECO_DRC_REPORT=$(PNR_ECO_DIR)/$(1)_route_drc.rpt \
  $(OPENROAD_EXE) -exit -no_splash -threads $(PNR_THREADS) $(PNR_FLOW)/eco.tcl > $(PNR_ECO_DIR)/$(1).log 2>&1

.PHONY: eco

eco: route $(PNR_DIR)/settings.env $(PNR_DIR)/stamps/6_1_fill
	mkdir -p $(PNR_ECO_DIR)
	if [ ! -f $(PNR_RESULTS)/6_1_fill.odb ] || [ $(PNR_RESULTS)/5_route.odb -nt $(PNR_RESULTS)/6_1_fill.odb ]; then \
	  rm -f $(PNR_ECO_DIR)/final2* $(PNR_ECO_DIR)/final3* && \
	  $(PNR_CHECK_ENV) && \
	  $(call PNR_EXTRACT,$(PNR_RESULTS)/5_route.def,$(PNR_ECO_DIR)/routed) && \
	  $(call PNR_ECO_SESSION,shift,shift,$(PNR_RESULTS)/5_route.odb,$(PNR_ECO_DIR)/routed,$(PNR_ECO_DIR)/shift.odb,0) && \
	  $(call PNR_EXTRACT,$(PNR_ECO_DIR)/shift.def,$(PNR_ECO_DIR)/shift) && \
	  ECO_BALANCE=1 $(call PNR_ECO_SESSION,func,func,$(PNR_ECO_DIR)/shift.odb,$(PNR_ECO_DIR)/shift,$(PNR_ECO_DIR)/func.odb,0) && \
	  $(call PNR_EXTRACT,$(PNR_ECO_DIR)/func.def,$(PNR_ECO_DIR)/func) && \
	  $(call PNR_ECO_SESSION,final,func,$(PNR_ECO_DIR)/func.odb,$(PNR_ECO_DIR)/func,$(PNR_RESULTS)/6_1_fill.odb,1) && \
	  cp $(PNR_RESULTS)/5_route.sdc $(PNR_RESULTS)/6_1_fill.sdc && \
	  $(call PNR_EXTRACT,$(PNR_ECO_DIR)/final.def,$(PNR_ECO_DIR)/eco) && \
	  for round in 2 3; do \
	    ECO_ONLY_IF_NEEDED=1 $(call PNR_ECO_SESSION,final$$round,func,$(PNR_RESULTS)/6_1_fill.odb,$(PNR_ECO_DIR)/eco,$(PNR_RESULTS)/6_1_fill.odb,1) || exit 1; \
	    if grep -q "FLW-0966" $(PNR_ECO_DIR)/final$$round.log; then break; fi; \
	    $(call PNR_EXTRACT,$(PNR_ECO_DIR)/final$$round.def,$(PNR_ECO_DIR)/eco) || exit 1; \
	  done; \
	fi
	test -f $(PNR_RESULTS)/6_1_fill.odb
	grep -h -A3 "Before the ECO" $(PNR_ECO_DIR)/shift.log $(PNR_ECO_DIR)/func.log $(PNR_ECO_DIR)/final*.log
	$(call PNR_STAGE_REPORT,6_1_fill,6_1_fill,spef SLOW_SPEF=$(PNR_ECO_DIR)/eco_slow.spef FAST_SPEF=$(PNR_ECO_DIR)/eco_fast.spef)

include $(PNR_FLOW)/placement_check.mk

# Nets across the edge of each channel piece at global route
.PHONY: channel-nets
channel-nets: $(PNR_DIR)/settings.env
	$(PNR_CHECK_ENV) && ODB_FILE=$(PNR_RESULTS)/5_1_grt.odb \
	  $(OPENROAD_EXE) -exit -no_splash $(PNR_FLOW)/channel_nets.tcl > $(PNR_DIR)/channel_nets.txt 2>&1 \
	  || { tail -5 $(PNR_DIR)/channel_nets.txt; exit 1; }
	grep "^FIGURE" $(PNR_DIR)/channel_nets.txt

# The sign-off configuration reads the final DEF and GDS where the flow
# writes them, and the synthesized netlist from synth/ below PNR_DIR.
finish: eco
	$(PNR_ORFS) finish
	mkdir -p $(PNR_DIR)/synth
	cp $(PNR_NETLIST) $(PNR_DIR)/synth/cumin_mrx.v
	$(MAKE) --no-print-directory -f $(PNR_MAKEFILE) route-image PNR_IMAGE_STAGE=6_final

route-image:
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(PNR_RESULTS)/$(PNR_IMAGE_STAGE).def LEF_FILES="$(PNR_LEFS)" \
	  IMAGE_FILE=$(PNR_DIR)/$(PNR_IMAGE_STAGE).png openroad -exit -no_splash $(PNR_ROOT)/flow/save_route_image.tcl \
	  > $(PNR_DIR)/image_$(PNR_IMAGE_STAGE).log 2>&1
	! grep ERROR $(PNR_DIR)/image_$(PNR_IMAGE_STAGE).log

# Clock insertion delay per clock and tap on the final database, with the
# ECO's slow extraction. The target fails when the clk_core register leaves
# spread over CLOCK_SKEW_GOAL; clock-report-bad shows that on a goal of
# 0.1 ns.
.PHONY: clock-report clock-report-bad
CLOCK_SKEW_GOAL ?= 0.35
CLOCK_REPORT = $(PNR_DIR)/clock_report.txt

$(CLOCK_REPORT): $(PNR_RESULTS)/6_final.odb $(PNR_FLOW)/clock_report.tcl
	FLOW_HOME=$(FLOW_HOME) CLOCK_CORNER=slow $(PNR_CORNER_LIBS) ODB_FILE=$(PNR_RESULTS)/6_final.odb \
	  SDC_FILE=$(PNR_RESULTS)/6_final.sdc SPEF_FILE=$(PNR_ECO_DIR)/eco_slow.spef \
	  SRAM_MASTER=$(VIEWS_SRAM) CTS_GATE_PATTERN='sg13g2_*lgcp_*' \
	  $(OPENROAD_EXE) -exit -no_splash -threads $(PNR_THREADS) $(PNR_FLOW)/clock_report.tcl > $@.log 2>&1 \
	  || { tail -20 $@.log; exit 1; }
	grep -v -E '^(\[INFO|read |$(ROUTER_LOG_HEADER)|wrote )' $@.log > $@

CLOCK_SKEW_CHECK = awk -v goal=$(1) '/^== / {clock = $$2} \
  clock == "clk_core" && /^leaf registers/ {found = 1; spread = $$NF} \
  END {if (!found) {print "clock skew: no clk_core leaf line"; exit 1} \
  printf "FIGURE clk_core_leaf_spread_ns %s (goal %s)\n", spread, goal; exit (spread + 0 > goal + 0)}' $(CLOCK_REPORT)

clock-report: $(CLOCK_REPORT)
	sed -n '/^== clk_core/,/^$$/p' $(CLOCK_REPORT)
	$(call CLOCK_SKEW_CHECK,$(CLOCK_SKEW_GOAL))

clock-report-bad: $(CLOCK_REPORT)
	! $(call CLOCK_SKEW_CHECK,0.1) > $(PNR_DIR)/clock_report_bad.txt
	grep -q "^FIGURE clk_core_leaf_spread_ns .* (goal 0.1)" $(PNR_DIR)/clock_report_bad.txt

# =============================================================================
# Hand-off views
# =============================================================================

VIEWS_DIR     ?= $(PNR_DIR)/views
VIEWS_WORK    ?= $(VIEWS_DIR)_work
VIEWS_SIGNOFF ?= $(PNR_ROOT)/build/signoff
VIEWS_PORT    ?= so_valid
VIEWS_SHOWN   ?= so_valid so_data[0] re_ready ds_valid re_valid re_first
VIEWS_STA     ?= sta
VIEWS_ODB     := $(PNR_RESULTS)/6_final.odb
VIEWS_SRAM    := RM_IHPSG13_1P_512x64_c2_bm_bist
VIEWS_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEWS_BAD     := $(PNR_ROOT)/tests/cases/bad_views

# The SRAM's fast view is characterized at -55 C.
VIEWS_SRAM_CORNER_fast_1p32V_m40C := fast_1p32V_m55C
VIEWS_LIBS = $(PNR_LIB)/sg13g2_stdcell_$(1).lib $(PNR_LIB)/$(VIEWS_SRAM)_$(or $(VIEWS_SRAM_CORNER_$(1)),$(1)).lib

VIEWS_SPEF    := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/cumin_mrx_$(corner).spef)
VIEWS_LIBERTY := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/cumin_mrx_$(corner).lib)
VIEWS_LAYOUT  := $(addprefix $(VIEWS_DIR)/cumin_mrx,.gds .def)
VIEWS_NETLIST := $(addprefix $(VIEWS_DIR)/cumin_mrx,.v _physical.v)
VIEWS_SDC     := $(addprefix $(VIEWS_DIR)/cumin_mrx,_func.sdc _shift.sdc)
VIEWS_RULES   := $(foreach rule,trunk padding reserved,$(VIEWS_DIR)/cumin_mrx_rule_$(rule).txt)
VIEWS_SPARES  := $(VIEWS_DIR)/cumin_mrx_spares.csv
VIEWS_FILES   := $(VIEWS_DIR)/cumin_mrx.odb $(VIEWS_LAYOUT) $(VIEWS_NETLIST) $(VIEWS_SDC) $(VIEWS_DIR)/cumin_mrx.lef \
                 $(VIEWS_SPEF) $(VIEWS_LIBERTY) $(VIEWS_RULES) $(VIEWS_SPARES)
VIEWS_CHECKS  := $(VIEWS_WORK)/abstract_check.txt $(VIEWS_WORK)/timing_model_check.txt $(VIEWS_WORK)/port_check.txt

.PHONY: views

views: $(VIEWS_DIR)/manifest.txt
	for file in $(VIEWS_FILES) $<; do test -s $$file || { echo "views: $$file missing"; exit 1; }; done
	cd $(VIEWS_DIR) && sha256sum --quiet --check manifest.txt
	grep -h -E "^(total|FIGURE|VERDICT)" $(VIEWS_CHECKS) $(VIEWS_RULES)

# Layout copies
# A file older than the routed database belongs to an earlier run.
$(VIEWS_LAYOUT): $(VIEWS_DIR)/cumin_mrx.%: $(PNR_RESULTS)/6_final.% $(VIEWS_ODB)
	test $< -nt $(VIEWS_ODB) || { echo "views: $< is older than $(VIEWS_ODB)"; exit 1; }
	mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/cumin_mrx.odb: $(VIEWS_ODB)
	mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/cumin_mrx_%.sdc: $(PNR_ROOT)/constraints/cumin_mrx_%.sdc
	mkdir -p $(@D)
	cp $< $@

# Netlists
# Fill and antenna cells drive nothing and stay out of the netlist for
# simulation and timing. The physical netlist keeps every cell and its
# supply pins, and must fail the same test. The timer's copy keeps every
# cell without supply pins, so that the extraction's diode nets find theirs.
VIEWS_NO_FUNCTION = grep -q -E '^ *sg13g2_(fill|decap|antenna)'

$(VIEWS_NETLIST) $(VIEWS_WORK)/cumin_mrx_timing.v &: $(VIEWS_ODB) $(PNR_FLOW)/save_netlist.tcl
	mkdir -p $(VIEWS_DIR) $(VIEWS_WORK)
	ODB_FILE=$(VIEWS_ODB) NETLIST_FILE=$(VIEWS_DIR)/cumin_mrx.v PHYSICAL_NETLIST_FILE=$(VIEWS_DIR)/cumin_mrx_physical.v \
	  TIMING_NETLIST_FILE=$(VIEWS_WORK)/cumin_mrx_timing.v \
	  $(OPENROAD_EXE) -exit -no_splash -threads $(PNR_THREADS) $(PNR_FLOW)/save_netlist.tcl \
	  > $(VIEWS_WORK)/netlist.log 2>&1 || { tail -20 $(VIEWS_WORK)/netlist.log; exit 1; }
	$(VIEWS_NO_FUNCTION) $(VIEWS_DIR)/cumin_mrx_physical.v
	! $(VIEWS_NO_FUNCTION) $(VIEWS_DIR)/cumin_mrx.v

# Parasitics
# Sign-off's extraction is taken from the newest run that judged this DEF,
# the flow's own otherwise.
$(VIEWS_DIR)/cumin_mrx_%.spef: $(VIEWS_ODB)
	mkdir -p $(@D) $(VIEWS_WORK)
	digest=$$(sha256sum $(PNR_RESULTS)/6_final.def | cut -d' ' -f1); source=; \
	for run in $$(ls -td $(VIEWS_SIGNOFF)/*/ 2>/dev/null | sed 's|/$$||'); do \
	  if grep -q $$digest $$run/report.json 2>/dev/null && [ -s $$run/parasitics/$*.spef ]; then \
	    source=$$run/parasitics/$*.spef; break; \
	  fi; \
	done; \
	source=$${source:-$(PNR_RESULTS)/6_final.spef}; \
	echo "$* $$source" > $(VIEWS_WORK)/spef_$*.txt && cp $$source $@

# Rule reports
# The three reports of the rules target, on the DEF of these views
VIEWS_RULE_trunk    := rule_trunk.py
VIEWS_RULE_padding  := rule_padding.py
VIEWS_RULE_reserved := reserved_tracks.py

$(VIEWS_DIR)/cumin_mrx_rule_%.txt: $(PNR_RESULTS)/6_final.def $(PNR_DIR)/settings.env
	mkdir -p $(@D)
	$(PNR_CHECK_ENV) && openroad -python -exit -no_splash $(PNR_ROOT)/scripts/$(VIEWS_RULE_$*) \
	  --def $< --lef $(PNR_LEFS) > $@.new 2>&1 || { grep -E "^(FAIL|VERDICT)" $@.new; exit 1; }
	grep -q "^VERDICT PASS" $@.new
	mv $@.new $@

# Spare cells
# Every spare instance with its type, place, region, for a flip-flop its
# clock and chain, and the role of a spare in use, written by the spare
# report, which must pass. SPARE_USED (spares.mk) lists the spares in use.
$(VIEWS_SPARES): $(PNR_RESULTS)/6_final.def $(PNR_DIR)/settings.env $(PNR_ROOT)/scripts/spare_report.py $(SPARE_USED)
	mkdir -p $(@D) $(VIEWS_WORK)
	$(PNR_CHECK_ENV) && openroad -python -exit -no_splash $(PNR_ROOT)/scripts/spare_report.py --lef $(PNR_LEFS) \
	  --def $< --list $@.new --chains $(PNR_DIR)/reports/ihp-sg13g2/cumin_mrx/base/scan_chains.txt \
	  $(if $(SPARE_USED),--used $(SPARE_USED)) \
	  > $(VIEWS_WORK)/spare_report.txt 2>&1 || { grep -E "^(FAIL|VERDICT)" $(VIEWS_WORK)/spare_report.txt; exit 1; }
	mv $@.new $@

# LEF abstract
# The check must fail on the tool's own abstract, which obstructs the
# reserved tracks, and on a copy whose pins break the pin table, before it
# passes the edited one.
VIEWS_ABSTRACT = $(VIEWS_WORK)/cumin_mrx_raw.lef
VIEWS_SHAPES   = $(VIEWS_WORK)/pin_shapes.txt
VIEWS_LEF_CHECK = python3 $(PNR_ROOT)/scripts/abstract_lef.py check --netlist $(VIEWS_DIR)/cumin_mrx.v

$(VIEWS_DIR)/cumin_mrx.lef: $(VIEWS_ODB) $(VIEWS_DIR)/cumin_mrx.v $(PNR_FLOW)/abstract.tcl \
  $(PNR_ROOT)/scripts/abstract_lef.py $(PNR_ROOT)/scripts/bad_views.py $(VIEWS_BAD)/pin_edits.txt \
  $(VIEWS_BAD)/expected_pins.txt $(PNR_DIR)/settings.env
	mkdir -p $(@D) $(VIEWS_WORK)
	$(PNR_CHECK_ENV) && ODB_FILE=$(VIEWS_ODB) RAW_LEF=$(VIEWS_ABSTRACT) PIN_SHAPES=$(VIEWS_SHAPES) \
	  $(OPENROAD_EXE) -exit -no_splash -threads $(PNR_THREADS) $(PNR_FLOW)/abstract.tcl \
	  > $(VIEWS_WORK)/abstract.log 2>&1 || { tail -20 $(VIEWS_WORK)/abstract.log; exit 1; }
	python3 $(PNR_ROOT)/scripts/abstract_lef.py obs --raw $(VIEWS_ABSTRACT) --shapes $(VIEWS_SHAPES) \
	  --out $(VIEWS_WORK)/cumin_mrx.lef
	$(PNR_CHECK_ENV) && ! $(VIEWS_LEF_CHECK) --shapes $(VIEWS_SHAPES) --lef $(VIEWS_ABSTRACT) \
	  > $(VIEWS_WORK)/abstract_check_raw.txt
	grep -q "FAIL  Metal5 obstructions cover" $(VIEWS_WORK)/abstract_check_raw.txt
	python3 $(PNR_ROOT)/scripts/bad_views.py pins --lef $(VIEWS_WORK)/cumin_mrx.lef --shapes $(VIEWS_SHAPES) \
	  --edits $(VIEWS_BAD)/pin_edits.txt --out-lef $(VIEWS_WORK)/bad_pins.lef --out-shapes $(VIEWS_WORK)/bad_pin_shapes.txt
	$(PNR_CHECK_ENV) && ! $(VIEWS_LEF_CHECK) --shapes $(VIEWS_WORK)/bad_pin_shapes.txt --lef $(VIEWS_WORK)/bad_pins.lef \
	  > $(VIEWS_WORK)/abstract_check_bad_pins.txt
	while read -r line; do grep -q -F "$$line" $(VIEWS_WORK)/abstract_check_bad_pins.txt || \
	  { echo "bad_views pins: no '$$line'"; exit 1; }; done < $(VIEWS_BAD)/expected_pins.txt
	$(PNR_CHECK_ENV) && $(VIEWS_LEF_CHECK) --shapes $(VIEWS_SHAPES) --lef $(VIEWS_WORK)/cumin_mrx.lef \
	  > $(VIEWS_WORK)/abstract_check.txt || { cat $(VIEWS_WORK)/abstract_check.txt; exit 1; }
	cat $(VIEWS_WORK)/abstract_check.txt
	cp $(VIEWS_WORK)/cumin_mrx.lef $@

# Liberty timing models
# One session a corner: with several corners loaded, the fast model takes
# the slow corner's clock-to-output. The model's SDC drops the driving
# cell, which the tool would otherwise count into every arc. The check
# must fail with the slow and fast models swapped.
$(VIEWS_WORK)/cumin_mrx_func_model.sdc: $(PNR_ROOT)/constraints/cumin_mrx_func.sdc
	mkdir -p $(@D)
	sed '/^set_driving_cell/d' $< > $@
	! grep -q set_driving_cell $@

VIEWS_MODEL = CORNER=$(1) ODB_FILE=$(VIEWS_ODB) SPEF_FILE=$(VIEWS_DIR)/cumin_mrx_$(1).spef \
  MODEL_LIB_FILES="$(call VIEWS_LIBS,$(1))" \
  SDC_FILE=$(VIEWS_WORK)/cumin_mrx_func_model.sdc LIB_FILE=$(VIEWS_WORK)/cumin_mrx_$(1).lib \
  $(OPENROAD_EXE) -exit -no_splash -threads $(PNR_THREADS) $(PNR_FLOW)/timing_model.tcl \
  > $(VIEWS_WORK)/timing_model_$(1).log 2>&1 || { tail -20 $(VIEWS_WORK)/timing_model_$(1).log; exit 1; }

VIEWS_LIB_CHECK = python3 $(PNR_ROOT)/scripts/timing_model_check.py order --port $(VIEWS_PORT)

# The abstract's session comes first, so that PNR_THREADS bounds the
# target under make -j too.
$(VIEWS_LIBERTY) &: $(VIEWS_ODB) $(VIEWS_SPEF) $(VIEWS_WORK)/cumin_mrx_func_model.sdc \
  $(PNR_FLOW)/timing_model.tcl $(PNR_ROOT)/scripts/timing_model_check.py | $(VIEWS_DIR)/cumin_mrx.lef
	mkdir -p $(VIEWS_DIR) $(VIEWS_WORK)
	$(foreach corner,$(VIEWS_CORNERS),$(call VIEWS_MODEL,$(corner)) &&) true
	! $(VIEWS_LIB_CHECK) --slow $(VIEWS_WORK)/cumin_mrx_fast_1p32V_m40C.lib --fast $(VIEWS_WORK)/cumin_mrx_slow_1p08V_125C.lib \
	  --typ $(VIEWS_WORK)/cumin_mrx_typ_1p20V_25C.lib > $(VIEWS_WORK)/timing_model_check_swapped.txt
	$(VIEWS_LIB_CHECK) $(foreach corner,$(VIEWS_CORNERS),--$(firstword $(subst _, ,$(corner))) $(VIEWS_WORK)/cumin_mrx_$(corner).lib) \
	  > $(VIEWS_WORK)/timing_model_check.txt || { cat $(VIEWS_WORK)/timing_model_check.txt; exit 1; }
	cat $(VIEWS_WORK)/timing_model_check.txt
	cp $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_WORK)/cumin_mrx_$(corner).lib) $(VIEWS_DIR)

# Port paths of the models against the routed block
# The timer that sign-off uses times each model in a wrapper, as the chip
# will, and the routed block from its netlist with the views' extraction,
# both under the functional SDC, one corner a session. The block's three
# sessions take a thread each and run side by side. The check compares
# the block with sign-off's own slack at every output, and must fail with
# the fast model against the slow block. The scan ports and the resets are
# left out, because the SDC times them by exceptions that the models drop.
# scan_out showed it once a chain ended on a gated register: the model's
# arc to scan_out[7] came out 1.53 ns longer than the block's path (run 021).
VIEWS_WRAPPER = $(VIEWS_WORK)/cumin_mrx_chip.v
VIEWS_PORT_TIMING = LIB_FILES="$(2)" NETLIST_FILE=$(3) TOP=$(4) $(if $(5),SPEF_FILE=$(5)) \
  SDC_FILE=$(PNR_ROOT)/constraints/cumin_mrx_func.sdc PORT_TIMING=$(VIEWS_WORK)/ports_$(1).txt \
  $(VIEWS_STA) -no_splash -exit $(PNR_FLOW)/port_timing.tcl > $(VIEWS_WORK)/ports_$(1).log 2>&1 \
  || { tail -20 $(VIEWS_WORK)/ports_$(1).log; exit 1; }
VIEWS_MODEL_PORTS = $(call VIEWS_PORT_TIMING,model_$(1),$(PNR_LIB)/sg13g2_stdcell_$(1).lib $(VIEWS_DIR)/cumin_mrx_$(1).lib,$(VIEWS_WRAPPER),cumin_mrx_chip)
VIEWS_BLOCK_PORTS = $(call VIEWS_PORT_TIMING,block_$(1),$(call VIEWS_LIBS,$(1)),$(VIEWS_WORK)/cumin_mrx_timing.v,cumin_mrx,$(VIEWS_DIR)/cumin_mrx_$(1).spef)

# Sign-off's timing facts of the run whose extraction the views took
VIEWS_FACTS = $$(sed -n 's|^$(1) \(.*\)/parasitics/$(1)\.spef$$|\1/timing/func/$(1)/sta.tsv|p' $(VIEWS_WORK)/spef_$(1).txt)
VIEWS_PORT_CHECK = python3 $(PNR_ROOT)/scripts/timing_model_check.py ports --corner $(1) \
  --reference $(VIEWS_WORK)/ports_block_$(1).txt --model $(VIEWS_WORK)/ports_model_$(2).txt \
  --signoff=$(call VIEWS_FACTS,$(1)) --skip 'scan_in*' 'scan_out*' 'rst_*' --port $(foreach port,$(VIEWS_SHOWN),'$(port)')

$(VIEWS_WORK)/port_check.txt: $(VIEWS_LIBERTY) $(VIEWS_SPEF) $(VIEWS_DIR)/cumin_mrx.v $(VIEWS_WORK)/cumin_mrx_timing.v \
  $(PNR_FLOW)/port_timing.tcl $(PNR_ROOT)/scripts/timing_model_check.py $(PNR_ROOT)/constraints/cumin_mrx_func.sdc \
  $(VIEWS_BAD)/expected_ports.txt
	python3 $(PNR_ROOT)/scripts/timing_model_check.py wrapper --netlist $(VIEWS_DIR)/cumin_mrx.v --out $(VIEWS_WRAPPER)
	$(foreach corner,$(VIEWS_CORNERS),$(call VIEWS_MODEL_PORTS,$(corner)) &&) true
	pids=; $(foreach corner,$(VIEWS_CORNERS),{ $(call VIEWS_BLOCK_PORTS,$(corner)); } & pids="$$pids $$!";) \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; exit $$status
	! $(call VIEWS_PORT_CHECK,slow_1p08V_125C,fast_1p32V_m40C) > $(VIEWS_WORK)/port_check_swapped.txt
	while read -r line; do grep -q -F "$$line" $(VIEWS_WORK)/port_check_swapped.txt || \
	  { echo "bad_views ports: no '$$line'"; exit 1; }; done < $(VIEWS_BAD)/expected_ports.txt
	status=0; \
	$(foreach corner,$(VIEWS_CORNERS),$(call VIEWS_PORT_CHECK,$(corner),$(corner)) > $(VIEWS_WORK)/port_check_$(corner).txt || status=1;) \
	cat $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_WORK)/port_check_$(corner).txt) > $@.new; cat $@.new; \
	grep -q "^VERDICT FAIL" $@.new && status=1; \
	[ $$status = 0 ] && mv $@.new $@

$(VIEWS_DIR)/manifest.txt: $(VIEWS_FILES) $(VIEWS_CHECKS)
	{ echo "# cumin_mrx hand-off views from $(patsubst $(PNR_ROOT)/%,%,$(VIEWS_ODB))"; \
	  sed 's|^|# parasitics |; s| $(PNR_ROOT)/| |' $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_WORK)/spef_$(corner).txt); \
	  grep -h "^VERDICT" $(VIEWS_CHECKS) | sort | uniq -c | sed 's|^ *|# checks |'; \
	  cd $(VIEWS_DIR) && sha256sum $(notdir $(VIEWS_FILES)); } > $@.new
	mv $@.new $@
include $(PNR_ROOT)/flow/spares.mk
