# -----------------------------------------------------------------------------
# eco.mk  netlist side of the metal-only ECO on spare cells
# -----------------------------------------------------------------------------

# The final layout of the previous release is the start, and its base layers
# stay as they are. The patched RTL is synthesized on the spare gate masters,
# the changed registers' cones are built from existing nets and spare cells,
# and the patch is written as connection changes for the layout side.
include tools/eco.mk

ECO_DIR       ?= build/eco
ECO_PATCH     ?= eco/rtl.patch
ECO_START_DIR ?= build/pnr
ECO_START     := $(ECO_START_DIR)/results/ihp-sg13g2/cumin_mrx/base
ECO_TREE      := $(ECO_DIR)/tree
ECO_SYNTH     := $(ECO_DIR)/synth
ECO_NETLIST   := $(ECO_SYNTH)/cumin_mrx.v
ECO_WORK      := $(ECO_DIR)/work
ECO_REFERENCE := $(ECO_DIR)/reference
ECO_SCRIPT    := python3 eco/eco_patch.py
ECO_REBUILD    = --resynthesize "$(ECO_RESYNTHESIZE)" --spare-masters "$(ECO_SPARE_GATES)" --rebuild-dir $(1)
ECO_LIBERTY    = --liberty $(PNR_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib \
                 --liberty $(PNR_LIB)/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib

.PHONY: eco-rtl eco-synth eco-patch eco-reference eco-check eco-check-bad eco-equiv eco-equiv-bad eco-timing

# =============================================================================
# Patched RTL and its synthesis
# =============================================================================

$(ECO_TREE)/inputs.sha: FORCE
	@test -f $(ECO_PATCH) || { echo "eco-rtl: no RTL patch $(ECO_PATCH)"; exit 1; }
	@$(call update_stamp,$@,"$$(cat rtl/*.v $(ECO_PATCH) | sha256sum | cut -d' ' -f1)")

$(ECO_TREE)/patched: $(ECO_TREE)/inputs.sha
	rm -rf $(ECO_TREE)/rtl
	cp -r rtl $(ECO_TREE)/rtl
	patch -d $(ECO_TREE) -p1 --no-backup-if-mismatch < $(ECO_PATCH) > $(ECO_TREE)/patch.log \
	  || { cat $(ECO_TREE)/patch.log; exit 1; }
	cp $< $@

eco-rtl: $(ECO_TREE)/patched

# The spare gate masters are those of the start's own settings.
ECO_SPARE_GATES = $(shell . $(ECO_START_DIR)/settings.env 2>/dev/null && printf '%s\n' $$SPARE_GATES | awk 'NR % 2 == 0' | sort -u)
ECO_RTL_FILES   = $(sort $(wildcard $(ECO_TREE)/rtl/*.v))

$(ECO_SYNTH)/inputs.sha: $(ECO_TREE)/patched FORCE
	@test -n "$(ECO_SPARE_GATES)" || { echo "eco-synth: no SPARE_GATES in $(ECO_START_DIR)/settings.env"; exit 1; }
	@$(call update_stamp,$@,"$$(cat $(ECO_RTL_FILES) $(SYNTH_SDC) tools/eco_synth.tcl tools/eco.mk | sha256sum | cut -d' ' -f1)" \
	  "NUM_FINGERS=$(NUM_FINGERS)" "$(ECO_SPARE_GATES)" "$(TOOL_VERSIONS)")

$(ECO_NETLIST): $(ECO_SYNTH)/inputs.sha
	rm -rf $(ECO_SYNTH)/stages
	$(ECO_SYNTHESIZE) $(ECO_SYNTH) $(NUM_FINGERS) $(THREADS) $(SYNTH_SDC) "$(ECO_SPARE_GATES)" $(ECO_RTL_FILES) \
	  > $(ECO_SYNTH)/synth.log 2>&1 || { tail -20 $(ECO_SYNTH)/synth.log; exit 1; }
	@grep -E '^(cells|registers)' $(ECO_SYNTH)/results.txt

eco-synth: $(ECO_NETLIST)

# =============================================================================
# Spare-cell patch
# =============================================================================

# The spare report writes the spare list from the start's final DEF into
# the ECO folder, and must pass there. The start's folder is only read.
ECO_SPARES       := $(ECO_DIR)/spare_cells.csv
ECO_START_CHAINS := $(wildcard $(ECO_START_DIR)/reports/ihp-sg13g2/cumin_mrx/base/scan_chains.txt)

$(ECO_SPARES): $(ECO_START)/6_final.def scripts/spare_report.py
	mkdir -p $(ECO_DIR)
	set -a && . $(ECO_START_DIR)/settings.env && set +a && \
	  openroad -python -exit -no_splash scripts/spare_report.py --lef $(PNR_LEFS) --def $< --list $@.new \
	  $(if $(ECO_START_CHAINS),--chains $(ECO_START_CHAINS)) > $(ECO_DIR)/spare_report.txt 2>&1 \
	  || { grep -E '^(FAIL|VERDICT)' $(ECO_DIR)/spare_report.txt; exit 1; }
	mv $@.new $@

# Changed registers against the start's final DEF, their cones on existing
# nets and spare cells, and the connection changes that the layout applies
$(ECO_WORK)/connections.tsv: $(ECO_NETLIST) $(ECO_START)/6_final.def $(ECO_SPARES) eco/eco_patch.py tools/eco_cone.tcl
	mkdir -p $(ECO_WORK)
	rm -rf $@ $(ECO_WORK)/cones
	$(ECO_SCRIPT) patch --def $(ECO_START)/6_final.def $(addprefix --lef ,$(PNR_LEFS)) $(ECO_LIBERTY) \
	  --spares $(ECO_SPARES) --netlist $(ECO_NETLIST) --out $(ECO_WORK) $(call ECO_REBUILD,$(ECO_WORK)/cones) \
	  > $(ECO_WORK)/patch.log 2>&1 || { tail -5 $(ECO_WORK)/patch.log; exit 1; }

eco-patch: $(ECO_WORK)/connections.tsv
	@sed -n '/^Gates by master/,/^$$/p' $(ECO_WORK)/patch.txt
	@grep -E '^(longest|proofs|new nets|no buffer)' $(ECO_WORK)/patch.txt

# =============================================================================
# Reference netlist
# =============================================================================

# The same cones built into the start's synthesized netlist with new cells,
# the netlist that the sign-off equivalence compares the patched layout
# with. Both patches must name the same registers.
$(ECO_REFERENCE)/cumin_mrx.v: $(ECO_NETLIST) $(ECO_START_DIR)/synth/cumin_mrx.v eco/eco_patch.py tools/eco_cone.tcl
	mkdir -p $(ECO_REFERENCE)
	rm -rf $(ECO_REFERENCE)/cones
	$(ECO_SCRIPT) reference $(ECO_LIBERTY) --start $(ECO_START_DIR)/synth/cumin_mrx.v --netlist $(ECO_NETLIST) \
	  $(call ECO_REBUILD,$(ECO_REFERENCE)/cones) \
	  --out $@.new --report $(ECO_REFERENCE)/patch.txt --registers $(ECO_REFERENCE)/registers.txt \
	  > $(ECO_REFERENCE)/patch.log 2>&1 || { tail -5 $(ECO_REFERENCE)/patch.log; exit 1; }
	mv $@.new $@

eco-reference: $(ECO_REFERENCE)/cumin_mrx.v $(ECO_WORK)/connections.tsv
	diff $(ECO_WORK)/registers.txt $(ECO_REFERENCE)/registers.txt
	@grep -E '^(changed|new|cells|nets|start|proofs)' $(ECO_REFERENCE)/patch.txt

# =============================================================================
# Proof of the patched layout netlist
# =============================================================================

# The start's final netlist with the connection changes, proved register by
# register against the patched RTL's synthesis: exactly where the patch
# reaches a register's fan-in, by random words elsewhere.
ECO_CHECK = $(ECO_SCRIPT) check $(ECO_LIBERTY) --netlist $(ECO_NETLIST) --used $(ECO_WORK)/used_spares.csv

$(ECO_WORK)/patched.v: $(ECO_WORK)/connections.tsv $(ECO_START)/6_final.v
	$(ECO_SCRIPT) apply $(ECO_LIBERTY) --verilog $(ECO_START)/6_final.v --connections $< --out $@.new
	mv $@.new $@

eco-check: $(ECO_WORK)/patched.v eco-check-bad
	$(ECO_CHECK) --patched $< --connections $(ECO_WORK)/connections.tsv --report $(ECO_WORK)/check.txt \
	  > $(ECO_WORK)/check.log 2>&1 || { cat $(ECO_WORK)/check.log; exit 1; }
	@grep -E '^(PASS|FIGURE|VERDICT)' $(ECO_WORK)/check.txt

# The same check must fail on the patch with two connections' nets swapped.
ECO_BAD := $(ECO_WORK)/bad

eco-check-bad: $(ECO_WORK)/connections.tsv
	mkdir -p $(ECO_BAD)
	$(ECO_SCRIPT) swap --connections $< --out $(ECO_BAD)/connections.tsv
	$(ECO_SCRIPT) apply $(ECO_LIBERTY) --verilog $(ECO_START)/6_final.v --connections $(ECO_BAD)/connections.tsv \
	  --out $(ECO_BAD)/patched.v
	! $(ECO_CHECK) --patched $(ECO_BAD)/patched.v --connections $(ECO_BAD)/connections.tsv \
	  --report $(ECO_BAD)/check.txt > $(ECO_BAD)/check.log 2>&1
	grep -q '^VERDICT FAIL' $(ECO_BAD)/check.txt && grep '^FAIL' $(ECO_BAD)/check.txt | head -3
	rm $(ECO_BAD)/patched.v

# The whole patched layout netlist against the reference, by the
# equivalence checker; only its exit 0 passes. The swapped patch must come
# out not equivalent (exit 1), since an undecided proof finds no fault.
ECO_PROVE_ARGS = --reference $(ECO_REFERENCE)/cumin_mrx.v --used $(ECO_WORK)/used_spares.csv \
  --lib $(PNR_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib --lib $(PNR_LIB)/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
  --threads $(THREADS)

eco-equiv: $(ECO_WORK)/patched.v $(ECO_REFERENCE)/cumin_mrx.v eco-equiv-bad
	$(ECO_PROVE) --netlist $< $(ECO_PROVE_ARGS) --out $(ECO_WORK)/equiv > $(ECO_WORK)/equiv.log 2>&1 \
	  || { grep -E '^eco|Verdict' $(ECO_WORK)/equiv.log; exit 1; }
	@grep -E 'Verdict' $(ECO_WORK)/equiv.log

eco-equiv-bad: $(ECO_WORK)/connections.tsv $(ECO_REFERENCE)/cumin_mrx.v
	mkdir -p $(ECO_BAD)
	$(ECO_SCRIPT) swap --connections $< --out $(ECO_BAD)/connections.tsv
	$(ECO_SCRIPT) apply $(ECO_LIBERTY) --verilog $(ECO_START)/6_final.v --connections $(ECO_BAD)/connections.tsv \
	  --out $(ECO_BAD)/equiv_patched.v
	$(ECO_PROVE) --netlist $(ECO_BAD)/equiv_patched.v $(ECO_PROVE_ARGS) --out $(ECO_BAD)/equiv > $(ECO_BAD)/equiv.log 2>&1; \
	  status=$$?; grep -E 'Verdict' $(ECO_BAD)/equiv.log; test $$status -eq 1
	rm $(ECO_BAD)/equiv_patched.v

# =============================================================================
# Timing of the patch
# =============================================================================

# Worst setup and hold slack through every touched net, by placement
# estimates on the start DEF before and after the patch, at the slow corner.
# A net under the goal asks for a spare buffer (eco_patch.py --buffer NET),
# and the check is shown to fail on a goal above every slack first.
ECO_TIMING_GOAL     ?= 0.03
ECO_TIMING_BAD_GOAL ?= 20
ECO_TIMING_CHECK = awk -v goal=$(1) '/^FIGURE (setup|hold)_slack_ns/ {found++; if ($$3 + 0 < goal + 0) {print "FAIL  " $$0 " under " goal " ns"; bad = 1}} \
  /^FIGURE slew_and_load_violations/ {found++; if ($$3 + 0 > $$(NF) + 0) {print "FAIL  " $$0; bad = 1}} \
  END {if (found != 3) {print "timing check: figures missing in " FILENAME; bad = 1}; \
    if (!bad) print "PASS  setup and hold slack through the patch >= " goal " ns, no new slew or load violation"; exit bad}' \
  $(ECO_WORK)/timing.txt

$(ECO_WORK)/timing.txt: $(ECO_WORK)/connections.tsv eco/patch_timing.tcl
	ECO_LEFS="$(PNR_LEFS)" ECO_LIBS="$(PNR_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib $(PNR_LIB)/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib" \
	  ECO_DEF=$(ECO_START)/6_final.def ECO_SDC=$(ECO_START)/6_final.sdc ECO_CONNECTIONS=$< ECO_REPORT=$@.new \
	  openroad -exit -no_splash eco/patch_timing.tcl > $(ECO_WORK)/timing.log 2>&1 || { tail -5 $(ECO_WORK)/timing.log; exit 1; }
	mv $@.new $@

eco-timing: $(ECO_WORK)/timing.txt
	! $(call ECO_TIMING_CHECK,$(ECO_TIMING_BAD_GOAL)) > $(ECO_WORK)/timing_check_bad.txt
	grep -q '^FAIL' $(ECO_WORK)/timing_check_bad.txt
	@grep '^FIGURE' $<
	$(call ECO_TIMING_CHECK,$(ECO_TIMING_GOAL))
