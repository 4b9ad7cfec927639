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

.PHONY: floorplan place place-repair place-report fp-check grid-check place-image check-bad FORCE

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
$(eval $(call pnr_stage_hooks,2_1_floorplan,$(PNR_CONFIG) $(PNR_DIR)/settings.env $(PNR_FLOW)/scan_swap.tcl $(PNR_FLOW)/pins.tcl $(PNR_FLOW)/tracks.tcl $(PNR_FLOW)/fastroute.tcl))
$(eval $(call pnr_stage_hooks,2_2_floorplan_macro,$(PNR_FLOW)/floorplan.tcl))
$(eval $(call pnr_stage_hooks,2_4_floorplan_pdn,$(PNR_FLOW)/pdn.tcl $(PNR_FLOW)/rail_stacks.tcl))
$(eval $(call pnr_stage_hooks,3_2_place_iop,$(PNR_FLOW)/pins.tcl))
$(eval $(call pnr_stage_hooks,3_3_place_gp,$(PNR_FLOW)/padding.tcl $(PNR_FLOW)/placement_holds.tcl $(PNR_FLOW)/scan_stitch.tcl $(PNR_FLOW)/port_buffers.tcl))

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

# =============================================================================
# Clock tree, routing and finish
# =============================================================================

$(eval $(call pnr_stage_hooks,4_1_cts,$(PNR_FLOW)/sram_clocks.tcl $(PNR_FLOW)/clock_trunk.tcl $(PNR_FLOW)/cts.tcl $(PNR_FLOW)/clock_balance.tcl))
$(eval $(call pnr_stage_hooks,5_1_grt,$(PNR_FLOW)/global_route.tcl $(PNR_FLOW)/route.tcl $(PNR_ROOT)/tools/trunk_layers.tcl))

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
$(eval $(call pnr_stage_hooks,6_1_fill,$(PNR_FLOW)/eco.tcl $(PNR_FLOW)/extract.tcl $(PNR_FLOW)/padding.tcl))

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
# whose scan enable tree is constant in func, then func with the fill.
PNR_ECO_SESSION = $(PNR_ECO_ENV) ECO_MODE=$(1) ECO_SDC=$(PNR_ROOT)/constraints/cumin_mrx_$(1).sdc \
  ECO_INPUT=$(2) ECO_SLOW_SPEF=$(3)_slow.spef ECO_FAST_SPEF=$(3)_fast.spef \
  ECO_OUTPUT=$(4) ECO_OUTPUT_DEF=$(PNR_ECO_DIR)/$(1).def ECO_FILL=$(5) \
  ECO_DRC_REPORT=$(PNR_ECO_DIR)/$(1)_route_drc.rpt \
  $(OPENROAD_EXE) -exit -no_splash -threads $(PNR_THREADS) $(PNR_FLOW)/eco.tcl > $(PNR_ECO_DIR)/$(1).log 2>&1

.PHONY: eco

eco: route $(PNR_DIR)/settings.env $(PNR_DIR)/stamps/6_1_fill
	mkdir -p $(PNR_ECO_DIR)
	if [ ! -f $(PNR_RESULTS)/6_1_fill.odb ] || [ $(PNR_RESULTS)/5_route.odb -nt $(PNR_RESULTS)/6_1_fill.odb ]; then \
	  $(PNR_CHECK_ENV) && \
	  $(call PNR_EXTRACT,$(PNR_RESULTS)/5_route.def,$(PNR_ECO_DIR)/routed) && \
	  $(call PNR_ECO_SESSION,shift,$(PNR_RESULTS)/5_route.odb,$(PNR_ECO_DIR)/routed,$(PNR_ECO_DIR)/shift.odb,0) && \
	  $(call PNR_EXTRACT,$(PNR_ECO_DIR)/shift.def,$(PNR_ECO_DIR)/shift) && \
	  $(call PNR_ECO_SESSION,func,$(PNR_ECO_DIR)/shift.odb,$(PNR_ECO_DIR)/shift,$(PNR_RESULTS)/6_1_fill.odb,1) && \
	  cp $(PNR_RESULTS)/5_route.sdc $(PNR_RESULTS)/6_1_fill.sdc && \
	  $(call PNR_EXTRACT,$(PNR_ECO_DIR)/func.def,$(PNR_ECO_DIR)/eco); \
	fi
	test -f $(PNR_RESULTS)/6_1_fill.odb
	grep -h -A3 "Before the ECO" $(PNR_ECO_DIR)/shift.log $(PNR_ECO_DIR)/func.log
	$(call PNR_STAGE_REPORT,6_1_fill,6_1_fill,spef SLOW_SPEF=$(PNR_ECO_DIR)/eco_slow.spef FAST_SPEF=$(PNR_ECO_DIR)/eco_fast.spef)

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

# =============================================================================
# Hand-off views
# =============================================================================

VIEWS_DIR     ?= $(PNR_DIR)/views
VIEWS_WORK    ?= $(VIEWS_DIR)_work
VIEWS_SIGNOFF ?= $(PNR_ROOT)/build/signoff
VIEWS_PORT    ?= so_valid
VIEWS_ODB     := $(PNR_RESULTS)/6_final.odb
VIEWS_SRAM    := RM_IHPSG13_1P_512x64_c2_bm_bist
VIEWS_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C

# The SRAM's fast view is characterized at -55 C.
VIEWS_SRAM_CORNER_fast_1p32V_m40C := fast_1p32V_m55C

VIEWS_SPEF    := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/cumin_mrx_$(corner).spef)
VIEWS_LIBERTY := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/cumin_mrx_$(corner).lib)
VIEWS_LAYOUT  := $(addprefix $(VIEWS_DIR)/cumin_mrx,.gds .def .v)
VIEWS_SDC     := $(addprefix $(VIEWS_DIR)/cumin_mrx,_func.sdc _shift.sdc)
VIEWS_FILES   := $(VIEWS_LAYOUT) $(VIEWS_SDC) $(VIEWS_DIR)/cumin_mrx.lef $(VIEWS_SPEF) $(VIEWS_LIBERTY)

.PHONY: views

views: $(VIEWS_DIR)/manifest.txt
	for file in $(VIEWS_FILES) $<; do test -s $$file || { echo "views: $$file missing"; exit 1; }; done
	cd $(VIEWS_DIR) && sha256sum --quiet --check manifest.txt
	grep -h -E "^(total|FIGURE|VERDICT)" $(VIEWS_WORK)/abstract_check.txt $(VIEWS_WORK)/timing_model_check.txt

# Layout copies
# A file older than the routed database belongs to an earlier run.
$(VIEWS_LAYOUT): $(VIEWS_DIR)/cumin_mrx.%: $(PNR_RESULTS)/6_final.% $(VIEWS_ODB)
	test $< -nt $(VIEWS_ODB) || { echo "views: $< is older than $(VIEWS_ODB)"; exit 1; }
	mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/cumin_mrx_%.sdc: $(PNR_ROOT)/constraints/cumin_mrx_%.sdc
	mkdir -p $(@D)
	cp $< $@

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
	echo "$* $${source#$(PNR_ROOT)/}" > $(VIEWS_WORK)/spef_$*.txt && cp $$source $@

# LEF abstract
# The check must fail on the tool's own abstract, which obstructs the
# reserved tracks, before it passes the edited one.
VIEWS_ABSTRACT = $(VIEWS_WORK)/cumin_mrx_raw.lef
VIEWS_SHAPES   = $(VIEWS_WORK)/pin_shapes.txt
VIEWS_LEF_CHECK = python3 $(PNR_ROOT)/scripts/abstract_lef.py check --shapes $(VIEWS_SHAPES) \
  --netlist $(PNR_RESULTS)/6_final.v --lef

$(VIEWS_DIR)/cumin_mrx.lef: $(VIEWS_ODB) $(PNR_RESULTS)/6_final.v $(PNR_FLOW)/abstract.tcl \
  $(PNR_ROOT)/scripts/abstract_lef.py $(PNR_DIR)/settings.env
	mkdir -p $(@D) $(VIEWS_WORK)
	$(PNR_CHECK_ENV) && ODB_FILE=$(VIEWS_ODB) RAW_LEF=$(VIEWS_ABSTRACT) PIN_SHAPES=$(VIEWS_SHAPES) \
	  $(OPENROAD_EXE) -exit -no_splash -threads $(PNR_THREADS) $(PNR_FLOW)/abstract.tcl \
	  > $(VIEWS_WORK)/abstract.log 2>&1 || { tail -20 $(VIEWS_WORK)/abstract.log; exit 1; }
	python3 $(PNR_ROOT)/scripts/abstract_lef.py obs --raw $(VIEWS_ABSTRACT) --shapes $(VIEWS_SHAPES) \
	  --out $(VIEWS_WORK)/cumin_mrx.lef
	! $(VIEWS_LEF_CHECK) $(VIEWS_ABSTRACT) > $(VIEWS_WORK)/abstract_check_raw.txt
	grep -q "FAIL  Metal5 obstructions cover" $(VIEWS_WORK)/abstract_check_raw.txt
	$(VIEWS_LEF_CHECK) $(VIEWS_WORK)/cumin_mrx.lef > $(VIEWS_WORK)/abstract_check.txt \
	  || { cat $(VIEWS_WORK)/abstract_check.txt; exit 1; }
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
  MODEL_LIB_FILES="$(PNR_LIB)/sg13g2_stdcell_$(1).lib $(PNR_LIB)/$(VIEWS_SRAM)_$(or $(VIEWS_SRAM_CORNER_$(1)),$(1)).lib" \
  SDC_FILE=$(VIEWS_WORK)/cumin_mrx_func_model.sdc LIB_FILE=$(VIEWS_WORK)/cumin_mrx_$(1).lib \
  $(OPENROAD_EXE) -exit -no_splash -threads $(PNR_THREADS) $(PNR_FLOW)/timing_model.tcl \
  > $(VIEWS_WORK)/timing_model_$(1).log 2>&1 || { tail -20 $(VIEWS_WORK)/timing_model_$(1).log; exit 1; }

VIEWS_LIB_CHECK = python3 $(PNR_ROOT)/scripts/timing_model_check.py --port $(VIEWS_PORT)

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

$(VIEWS_DIR)/manifest.txt: $(VIEWS_FILES)
	{ echo "# cumin_mrx hand-off views from $(patsubst $(PNR_ROOT)/%,%,$(VIEWS_ODB))"; \
	  sed 's/^/# parasitics /' $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_WORK)/spef_$(corner).txt); \
	  cd $(VIEWS_DIR) && sha256sum $(notdir $(VIEWS_FILES)); } > $@.new
	mv $@.new $@
