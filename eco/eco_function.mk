# -----------------------------------------------------------------------------
# eco_function.mk  patched model, cases and benches of the ECO
# -----------------------------------------------------------------------------

# The patched RTL (eco-rtl) and model stand side by side in the ECO tree,
# where eco/design.json and eco/design_pause.json find them.
ECO_MODEL_DIR := $(ECO_TREE)/model

.PHONY: eco-model eco-cases-check eco-bench eco-pause-bad eco-fault-runs

# =============================================================================
# Patched model
# =============================================================================

$(ECO_TREE)/model.sha: FORCE
	@test -f eco/model.patch || { echo "eco-model: no model patch eco/model.patch"; exit 1; }
	@$(call update_stamp,$@,"$$(cat model/*.py eco/model.patch | sha256sum | cut -d' ' -f1)")

$(ECO_MODEL_DIR)/patched: $(ECO_TREE)/model.sha
	rm -rf $(ECO_MODEL_DIR)
	mkdir -p $(ECO_MODEL_DIR)
	cp model/*.py $(ECO_MODEL_DIR)
	patch -d $(ECO_TREE) -p1 --no-backup-if-mismatch < eco/model.patch > $(ECO_TREE)/model_patch.log \
	  || { cat $(ECO_TREE)/model_patch.log; exit 1; }
	cp $< $@

eco-model: $(ECO_MODEL_DIR)/patched

# =============================================================================
# Cases
# =============================================================================

# The patched model must write the locked cases unchanged, and eco/cases
# must be its generator's output. Release 1.3's generator is the bad input:
# its pause cases must differ in the changed runs.
ECO_CASES_CHECK := $(ECO_DIR)/cases_check
ECO_CHANGED_RUNS := race_first race_slot2 cut_no_hold cut_mixed cut_mixed_reverse hold_bist

eco-cases-check: eco-model
	rm -rf $(ECO_CASES_CHECK) && mkdir -p $(ECO_CASES_CHECK)
	python3 $(ECO_MODEL_DIR)/gen_cases.py --all --out $(ECO_CASES_CHECK)/locked > $(ECO_CASES_CHECK)/locked.log 2>&1 \
	  || { tail -5 $(ECO_CASES_CHECK)/locked.log; exit 1; }
	for run in $(BENCH_RUNS); do \
	  diff -r -q $(ECO_CASES_CHECK)/locked/$$run tests/cases/$$run || { echo "eco-cases-check: $$run differs"; exit 1; }; \
	done
	python3 $(ECO_MODEL_DIR)/gen_pause_cases.py --out $(ECO_CASES_CHECK)/pause > $(ECO_CASES_CHECK)/pause.log 2>&1 \
	  || { tail -5 $(ECO_CASES_CHECK)/pause.log; exit 1; }
	diff -r -q $(ECO_CASES_CHECK)/pause eco/cases --exclude README.rst --exclude expected.txt
	python3 model/gen_pause_cases.py --out $(ECO_CASES_CHECK)/release13 > $(ECO_CASES_CHECK)/release13.log 2>&1 \
	  || { tail -5 $(ECO_CASES_CHECK)/release13.log; exit 1; }
	for run in $(ECO_CHANGED_RUNS); do \
	  ! diff -r -q $(ECO_CASES_CHECK)/release13/$$run eco/cases/$$run > /dev/null 2>&1 \
	    || { echo "eco-cases-check: release 1.3's generator writes $$run unchanged"; exit 1; }; \
	done
	@echo "eco-cases-check: the patched model writes the locked cases and eco/cases, release 1.3's model does not"

# =============================================================================
# Benches
# =============================================================================

# The locked bench on the patched RTL, and the pause runs with coverage and
# the mutants of the changed units
eco-bench: eco-rtl eco-model eco-pause-bad
	signoff run signoff/cumin_mrx_eco.toml --only lock,design,bench --out $(ECO_DIR)/signoff/bench -j $(CI_JOBS)
	signoff run signoff/cumin_mrx_eco_pause.toml --only lock,design,bench,coverage,mutants \
	  --out $(ECO_DIR)/signoff/pause -j $(CI_JOBS)

# The pause bench must exit nonzero on the bad input bad_drop, with the
# failed read of its expected.txt.
eco-pause-bad: eco-rtl
	! eco/run_bench.sh $(ECO_TREE) $(ECO_DIR)/pause_bad bad_drop > $(ECO_DIR)/pause_bad.log 2>&1
	grep "^BENCH FAIL bad_drop" $(ECO_DIR)/pause_bad/bad_drop.log | grep -q -F "$$(cat eco/cases/bad_drop/expected.txt)" \
	  || { echo "eco-pause-bad: no failed read in $(ECO_DIR)/pause_bad/bad_drop.log"; exit 1; }
	@echo "eco-pause-bad: bad_drop fails with a nonzero exit"

# =============================================================================
# Fault runs
# =============================================================================

# The changed runs must fail on release 1.3's RTL and final netlist, each
# with its own miss, and pass on the ECO's final netlist. They go on past
# their first miss (+report_all), so that every miss is printed.
ECO_FAULT_START   ?= $(PNR_RESULTS)/6_final.v
ECO_FAULT_FINAL   ?= $(ECO_LAYOUT_RESULTS)/6_final.v
ECO_FAULT_RUNS    ?= $(ECO_CHANGED_RUNS)

# Each changed run's own miss on release 1.3
ECO_FAULT_LINE_race_first        := was dropped, but its first beat
ECO_FAULT_LINE_race_slot2        := was dropped, but its first beat
ECO_FAULT_LINE_cut_no_hold       := whose cut TTI needs no hold
ECO_FAULT_LINE_cut_mixed         := was dropped, but its first beat
ECO_FAULT_LINE_cut_mixed_reverse := whose cut TTI needs no hold
ECO_FAULT_LINE_hold_bist         := read 1c: got

eco-fault-runs:
	test -s $(ECO_FAULT_START) && test -s $(ECO_FAULT_FINAL)
	! eco/run_bench.sh . $(ECO_DIR)/fault_rtl $(ECO_FAULT_RUNS) -- +report_all > $(ECO_DIR)/fault_rtl.log 2>&1
	! $(MAKE) --no-print-directory -f eco/netlist.mk NETLIST=$(ECO_FAULT_START) WORK=$(ECO_DIR)/fault_start \
	  RUNS="$(ECO_FAULT_RUNS)" PLUSARGS=+report_all > $(ECO_DIR)/fault_start.log 2>&1
	for work in fault_rtl fault_start; do \
	  $(foreach run,$(ECO_FAULT_RUNS),grep "^BENCH FAIL $(run) " $(ECO_DIR)/$$work/$(run).log | grep -q -F "$(ECO_FAULT_LINE_$(run))" \
	    || { echo "eco-fault-runs: $(run) does not miss in $(ECO_DIR)/$$work as on release 1.3"; exit 1; }; ) \
	done
	$(MAKE) --no-print-directory -f eco/netlist.mk NETLIST=$(ECO_FAULT_FINAL) WORK=$(ECO_DIR)/fault_final \
	  RUNS="$(ECO_FAULT_RUNS)" > $(ECO_DIR)/fault_final.log 2>&1 || { cat $(ECO_DIR)/fault_final.log; exit 1; }
	cat $(ECO_DIR)/fault_start.log $(ECO_DIR)/fault_final.log
	@echo "eco-fault-runs: $(ECO_FAULT_RUNS) fail on release 1.3's RTL and netlist, and pass on the ECO's netlist"
