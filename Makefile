# ---------------------------------------------------------------------------
# Makefile  build targets of the cumin_mrx block
# ---------------------------------------------------------------------------

.DEFAULT_GOAL := synth

include tools/tools.mk

NUM_FINGERS ?= 8
THREADS     ?= 4
KIT         := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM        := RM_IHPSG13_1P_512x64_c2_bm_bist
SLOW_LIBS   := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
               $(KIT)/sg13g2_sram/lib/$(SRAM)_slow_1p08V_125C.lib
CELL_LEFS   := $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
               $(KIT)/sg13g2_sram/lef/$(SRAM).lef

# Each stamp holds a hash of its stage's inputs and is rewritten only when
# that hash changes, so a stage is redone on new content, not on a new date.
define update_stamp
mkdir -p $(dir $(1)) && printf '%s\n' $(2) > $(1).new && \
  if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

.PHONY: FORCE

# ===========================================================================
# Synthesis
# ===========================================================================

RTL_DIR   ?= rtl
RTL_FILES ?= $(sort $(wildcard $(RTL_DIR)/*.v))
SYNTH_DIR ?= build/synth
SYNTH_SDC ?= constraints/cumin_mrx_func.sdc

SYNTH_INPUTS = $(RTL_FILES) $(SYNTH_SDC) tools/synth.tcl tools/tools.mk

$(SYNTH_DIR)/inputs.sha: FORCE
	@test -n "$(RTL_FILES)" || { echo "synth: no RTL files in $(RTL_DIR)"; exit 1; }
	@$(call update_stamp,$@,"$$(cat $(SYNTH_INPUTS) | sha256sum | cut -d' ' -f1)" \
	  "NUM_FINGERS=$(NUM_FINGERS)" "$(RTL_FILES)" "$(TOOL_VERSIONS)")

$(SYNTH_DIR)/cumin_mrx.v: $(SYNTH_DIR)/inputs.sha
	rm -rf $(SYNTH_DIR)/stages
	$(SYNTHESIZE) $(SYNTH_DIR) $(NUM_FINGERS) $(THREADS) $(SYNTH_SDC) $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -E '^(cells|registers|area|worst slack|cpu)' $(SYNTH_DIR)/results.txt

.PHONY: synth
synth: $(SYNTH_DIR)/cumin_mrx.v

# ===========================================================================
# Cell count per unit
# ===========================================================================

NETLIST ?= $(SYNTH_DIR)/cumin_mrx.v

.PHONY: cell-count
cell-count: $(NETLIST)
	python3 scripts/cell_count.py $(NETLIST) $(addprefix --lef ,$(CELL_LEFS)) $(addprefix --lib ,$(SLOW_LIBS)) \
	  --csv $(basename $(NETLIST)).cells.csv

# The freeze commit's RTL, synthesized again, must give the area that the
# floorplan check holds to the target utilization.
FREEZE_COMMIT ?= 0346c2b

.PHONY: freeze-area
freeze-area:
	rm -rf build/freeze/rtl && mkdir -p build/freeze
	git archive $(FREEZE_COMMIT) rtl | tar -x -C build/freeze
	$(MAKE) --no-print-directory synth RTL_DIR=build/freeze/rtl SYNTH_DIR=build/freeze/synth
	python3 scripts/freeze_area.py --lef $(word 1,$(CELL_LEFS)) --netlist build/freeze/synth/cumin_mrx.v \
	  --expected $$($(MAKE) --no-print-directory -s -f flow/settings.mk PNR_CONFIG=flow/config.mk print \
	    | sed -n "s/^FREEZE_CELL_AREA='\(.*\)'/\1/p")
	! python3 scripts/freeze_area.py --lef $(word 1,$(CELL_LEFS)) --netlist build/freeze/synth/cumin_mrx.v \
	  --expected 1 > build/freeze/bad.log
	grep -q "^FAIL  freeze area" build/freeze/bad.log

# ===========================================================================
# Equivalence with the RTL
# ===========================================================================

# NETLIST may also be a netlist from the layout, with scan flip-flops. Such
# a netlist is proved through EQUIV_VIA, the synthesized netlist that the
# layout read: the RTL against EQUIV_VIA, then EQUIV_VIA against NETLIST.
EQUIV_DIR  ?= build/equivalence/$(subst /,_,$(basename $(NETLIST)))
EQUIV_VIA  ?= $(if $(findstring $(PNR_RESULTS)/,$(abspath $(NETLIST))),$(PNR_RESULTS)/1_2_yosys.v)
EQUIV_WALL ?= 600

$(EQUIV_DIR)/inputs.sha: FORCE
	@test -f $(NETLIST) || { echo "equivalence: no netlist $(NETLIST)"; exit 1; }
	@$(call update_stamp,$@,"$$(cat $(NETLIST) $(EQUIV_VIA) $(RTL_FILES) $(PROVE_FILES) | sha256sum | cut -d' ' -f1)" \
	  "NUM_FINGERS=$(NUM_FINGERS)" "$(RTL_FILES)" "$(EQUIV_VIA)" "$(TOOL_VERSIONS)")

# The pass mark is written only when every proof exits 0.
$(EQUIV_DIR)/pass: $(EQUIV_DIR)/inputs.sha
	rm -f $@
	$(PROVE) --netlist $(NETLIST) $(if $(EQUIV_VIA),--via $(EQUIV_VIA)) --rtl $(RTL_FILES) \
	  --parameter NUM_FINGERS=$(NUM_FINGERS) $(addprefix --lib ,$(SLOW_LIBS)) \
	  --hints $(SYNTH_DIR)/stages --threads $(THREADS) --wall $(EQUIV_WALL) --out $(EQUIV_DIR)/job
	cp $< $@

.PHONY: equivalence
equivalence: $(EQUIV_DIR)/pass

include flow/pnr.mk

# ===========================================================================
# Continuous integration
# ===========================================================================

# Every bench, coverage and mutants run beside the layout through placement,
# which is held to the project's checks, proved equal to the RTL and given
# to the early sign-off check. The pause runs are the bench of their own
# configuration, which alone takes their figures.
CI_JOBS      ?= 4
PLACED       := $(PNR_RESULTS)/3_place
SUPPLY_CHECK = openroad -python -exit -no_splash scripts/supply_check.py --lef $(PNR_LEFS)

.PHONY: ci ci-function ci-layout placed-netlist supply-check early

ci:
	$(MAKE) --no-print-directory -j 2 ci-function ci-layout
	$(MAKE) --no-print-directory xprop
	$(MAKE) --no-print-directory cases-check
	$(MAKE) --no-print-directory fault-due
	$(MAKE) --no-print-directory gate-activity-bad
	$(MAKE) --no-print-directory power-report-bad
	$(MAKE) --no-print-directory pause-bad

ci-function:
	signoff run signoff/cumin_mrx.toml --only lock,design,bench,coverage,mutants \
	  --out build/signoff/ci_function -j $(CI_JOBS)
	signoff run signoff/cumin_mrx_pause.toml --only lock,design,bench \
	  --out build/signoff/ci_pause -j $(CI_JOBS)

ci-layout:
	$(MAKE) --no-print-directory synth
	$(MAKE) --no-print-directory place
	$(MAKE) --no-print-directory fp-check PNR_CHECK_STAGE=3_place
	$(MAKE) --no-print-directory supply-check
	$(MAKE) --no-print-directory check-bad
	$(MAKE) --no-print-directory pin-places-bad
	$(MAKE) --no-print-directory spare-report ROUTED_DEF=$(PLACED).def
	$(MAKE) --no-print-directory placement-check-bad PLACEMENT_CHECK_ODB=$(PLACED).odb
	$(MAKE) --no-print-directory placed-netlist
	$(MAKE) --no-print-directory equivalence NETLIST=$(PLACED).v
	$(MAKE) --no-print-directory early

placed-netlist:
	ODB_FILE=$(PLACED).odb NETLIST_FILE=$(PLACED).v \
	  $(OPENROAD_EXE) -exit -no_splash flow/save_netlist.tcl > $(PNR_DIR)/save_netlist.log

supply-check:
	$(SUPPLY_CHECK) --def $(PLACED).def
	! $(SUPPLY_CHECK) --def tests/cases/bad_supply/cumin_mrx.def > $(PNR_DIR)/bad_supply.log 2>&1
	grep -q -F "$$(cat tests/cases/bad_supply/expected.txt)" $(PNR_DIR)/bad_supply.log

early:
	signoff run signoff/cumin_mrx.toml --early $(PLACED).def --out build/signoff/early -j $(CI_JOBS)

# ===========================================================================
# Generated cases and their decision check
# ===========================================================================

# The committed cases of both benches must be what their generators write,
# and the generator's check of the model's hard decisions must stop on a
# case whose pilot beats carry the wrong antenna-2 sign.
.PHONY: cases-check
cases-check:
	rm -rf build/cases_check && mkdir -p build/cases_check
	python3 model/gen_cases.py --all --out build/cases_check > build/cases_check/gen.log 2>&1 \
	  || { tail -5 build/cases_check/gen.log; exit 1; }
	for run in $(BENCH_RUNS); do \
	  diff -r -q build/cases_check/$$run tests/cases/$$run || { echo "cases-check: $$run differs from its generator"; exit 1; }; \
	done
	! python3 model/gen_cases.py --invert-pilot-sign amplitude --out build/cases_check/bad > build/cases_check/bad.log 2>&1
	grep -q -F "$$(cat tests/cases/bad_decisions/expected.txt)" build/cases_check/bad.log
	python3 model/gen_pause_cases.py --out build/cases_check/pause > build/cases_check/pause.log 2>&1 \
	  || { tail -5 build/cases_check/pause.log; exit 1; }
	for run in $$(ls build/cases_check/pause); do \
	  diff -r -q --exclude expected.txt build/cases_check/pause/$$run tests/cases/$$run \
	    || { echo "cases-check: $$run differs from its generator"; exit 1; }; \
	done
	python3 model/gen_fault_cases.py --no-due-check --out build/cases_check/fault > build/cases_check/fault.log 2>&1 \
	  || { tail -5 build/cases_check/fault.log; exit 1; }
	for run in $$(ls build/cases_check/fault); do \
	  diff -r -q build/cases_check/fault/$$run tests/cases/$$run \
	    || { echo "cases-check: $$run differs from its generator"; exit 1; }; \
	done
	@echo "cases-check: the cases equal their generators' output; the decision check fails on the inverted pilot sign"

# The fault runs' generator stops when the model misses a due value that
# its run checks. cases-check writes their cases with that check off.
.PHONY: fault-due
fault-due:
	mkdir -p build/fault_due
	python3 model/gen_fault_cases.py --out build/fault_due/cases > build/fault_due/gen.log 2>&1 \
	  || { grep -E "^DUE MISS|gen_fault_cases" build/fault_due/gen.log; exit 1; }
	@echo "fault-due: the model gives every due value of the fault runs"

# Each fault run must fail on the RTL of the release that it was found in,
# taken from that release's commit in the repository's history, and pass
# on the RTL of record. Each release's runs are found by their first run.
RELEASE14_COMMIT ?= 7546d1b
RELEASE15_COMMIT ?= 541ef73
FAULT_RUNS_OF = $(shell python3 -c "import tomllib; print(' '.join(p.split('=')[1] for b in tomllib.load(open('signoff/cumin_mrx.toml', 'rb')).get('extra_bench', []) if b['top'] == 'pause_tb' and '+test=$(1)' in b['plusargs'] for p in b['plusargs']))")
FAULT_RUNS    := $(call FAULT_RUNS_OF,qam64_levels)
FAULT_RUNS_15 := $(call FAULT_RUNS_OF,single_beat_training)

.PHONY: fault-runs
fault-runs:
	@test -n "$(FAULT_RUNS)" || { echo "fault-runs: no fault runs of release 1.4 in signoff/cumin_mrx.toml"; exit 1; }
	@test -n "$(FAULT_RUNS_15)" || { echo "fault-runs: no fault runs of release 1.5 in signoff/cumin_mrx.toml"; exit 1; }
	rm -rf build/fault_runs/release14 build/fault_runs/release15
	mkdir -p build/fault_runs/release14 build/fault_runs/release15
	git archive $(RELEASE14_COMMIT) rtl | tar -x -C build/fault_runs/release14
	git archive $(RELEASE15_COMMIT) rtl | tar -x -C build/fault_runs/release15
	scripts/run_bench.sh pause_tb . build/fault_runs/mended $(FAULT_RUNS) $(FAULT_RUNS_15)
	status=0; for entry in $(addprefix 1.4/,$(FAULT_RUNS)) $(addprefix 1.5/,$(FAULT_RUNS_15)); do \
	  release=$${entry%/*}; run=$${entry#*/}; tree=build/fault_runs/release$$(echo $$release | tr -d .); \
	  ! scripts/run_bench.sh pause_tb $$tree $$tree $$run \
	    -- +report_all +report_limit=100000 > $${tree}_$$run.txt 2>&1 \
	    || { echo "fault-runs: $$run passes on release $$release"; status=1; }; \
	  echo "$$run on release $$release: $$(grep -c 'BENCH FAIL' $$tree/$$run.log) misses, first:"; \
	  grep -m 1 'BENCH FAIL' $$tree/$$run.log; \
	  grep 'BENCH FAIL' $$tree/$$run.log | grep -v -m 2 'stream-[12] word'; \
	done; exit $$status

# ===========================================================================
# Four-state reset check
# ===========================================================================

# No control output may be unknown after reset. The run without reset is
# the check's bad input and must fail.
KIT_MODELS := $(KIT)/sg13g2_sram/verilog/$(SRAM).v \
              $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
              $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
              $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v

.PHONY: xprop
xprop:
	mkdir -p build/xprop
	printf '%s\n' tests/xprop/xprop_tb.sv $(RTL_FILES) $(KIT_MODELS) > build/xprop/files.f
	$(call FOUR_STATE,build/xprop/files.f,xprop_tb) > build/xprop/reset.log 2>&1 || { cat build/xprop/reset.log; exit 1; }
	grep -q "XPROP PASS" build/xprop/reset.log
	! $(call FOUR_STATE,build/xprop/files.f,xprop_tb,+no_reset) > build/xprop/no_reset.log 2>&1
	grep -q "XPROP FAIL" build/xprop/no_reset.log
	@grep "XPROP PASS" build/xprop/reset.log

# ===========================================================================
# Manufacturability rule reports
# ===========================================================================

# On the routed database: all clock-trunk length on Metal4 and Metal5, no
# pin-dense cell without its padding, no wire in the reserved Metal5 tracks.
ROUTED_DEF ?= $(PNR_RESULTS)/6_final.def
RULE = openroad -python -exit -no_splash

.PHONY: rules rules-bad
rules: rules-bad
	mkdir -p build/rules
	status=0; \
	$(PNR_CHECK_ENV) && $(RULE) scripts/rule_trunk.py --def $(ROUTED_DEF) --lef $(PNR_LEFS) > build/rules/trunk.txt 2>&1 || status=1; \
	$(RULE) scripts/rule_padding.py --def $(ROUTED_DEF) --lef $(PNR_LEFS) > build/rules/padding.txt 2>&1 || status=1; \
	$(PNR_CHECK_ENV) && $(RULE) scripts/reserved_tracks.py --def $(ROUTED_DEF) --lef $(PNR_LEFS) > build/rules/reserved.txt 2>&1 || status=1; \
	grep -h -E "^(PASS|FAIL|FIGURE|VERDICT)" build/rules/trunk.txt build/rules/padding.txt build/rules/reserved.txt; \
	exit $$status

rules-bad:
	mkdir -p build/rules
	! $(RULE) scripts/rule_trunk.py --clocks clk_core --def tests/cases/bad_trunk/cumin_mrx.def \
	  --lef $(PNR_LEFS) > build/rules/bad_trunk.log 2>&1
	grep -q -F "$$(cat tests/cases/bad_trunk/expected.txt)" build/rules/bad_trunk.log
	! $(RULE) scripts/rule_padding.py --def tests/cases/bad_floorplan/cumin_mrx.def \
	  --lef $(PNR_LEFS) > build/rules/bad_padding.log 2>&1
	grep -q "FAIL  padding" build/rules/bad_padding.log

# ===========================================================================
# Layout picture of the README
# ===========================================================================

# The routed layout's picture, scaled down for the README and committed
.PHONY: picture
picture:
	test -s $(PNR_DIR)/6_final.png
	convert $(PNR_DIR)/6_final.png -resize 1000x -colors 128 doc/images/cumin_mrx_routed.png

# ===========================================================================
# Testbench in the simulator
# ===========================================================================

# The sign-off command runs the bench in Verilator; this runs every run in
# the project's simulator as well.
BENCH_RUNS := $(shell python3 -c "import json; print(' '.join(p.split('=')[1] for p in json.load(open('design.json'))['bench']['plusargs']))")

.PHONY: bench-sim
bench-sim:
	mkdir -p build/bench_sim
	printf '%s\n' tb/cumin_mrx_tb.sv $(RTL_FILES) $(KIT_MODELS) > build/bench_sim/files.f
	for run in $(BENCH_RUNS); do \
	  $(call BENCH_SIM,build/bench_sim/files.f,cumin_mrx_tb,+test=$$run +period_ns=8.680) > build/bench_sim/$$run.log 2>&1 \
	    && grep -q "^BENCH PASS" build/bench_sim/$$run.log && ! grep -q "BENCH FAIL" build/bench_sim/$$run.log \
	    && echo "$$run: BENCH PASS" || { echo "$$run: failed, see build/bench_sim/$$run.log"; exit 1; }; \
	done

# The pause runs, and the bad input bad_drop, on which pause_tb must exit
# nonzero with the failed read of its expected.txt.
PAUSE_RUNS := $(shell python3 -c "import json; print(' '.join(p.split('=')[1] for p in json.load(open('design_pause.json'))['bench']['plusargs']))")

.PHONY: pause-sim pause-bad
pause-sim: pause-bad
	for run in $(PAUSE_RUNS); do \
	  $(call BENCH_SIM,build/pause_sim/files.f,pause_tb,+test=$$run +period_ns=8.680) > build/pause_sim/$$run.log 2>&1 \
	    && grep -q "^BENCH PASS" build/pause_sim/$$run.log && ! grep -q "BENCH FAIL" build/pause_sim/$$run.log \
	    && echo "$$run: BENCH PASS" || { echo "$$run: failed, see build/pause_sim/$$run.log"; exit 1; }; \
	done

pause-bad:
	mkdir -p build/pause_sim
	printf '%s\n' tb/pause_tb.sv $(RTL_FILES) $(KIT_MODELS) > build/pause_sim/files.f
	! $(call BENCH_SIM,build/pause_sim/files.f,pause_tb,+test=bad_drop +period_ns=8.680) > build/pause_sim/bad_drop.log 2>&1
	grep "^BENCH FAIL bad_drop" build/pause_sim/bad_drop.log | grep -q -F "$$(cat tests/cases/bad_drop/expected.txt)" \
	  || { echo "pause-bad: no failed read in build/pause_sim/bad_drop.log"; exit 1; }
	@echo "pause-bad: bad_drop fails with a nonzero exit"

# ===========================================================================
# Supply feed points for the static drop
# ===========================================================================

# The chip's TopMetal2 straps cross the block's TopMetal1 pins every 400 um
# (integration notes, section 4.3); each crossing is a feed point.
.PHONY: power-sources
power-sources:
	openroad -python -exit -no_splash scripts/power_sources.py --def $(PNR_RESULTS)/2_floorplan.def \
	  --lef $(PNR_LEFS) 2> build/power_sources.log | grep -v '^\[' > signoff/cumin_mrx.power.toml

# ===========================================================================
# Scan shift simulation
# ===========================================================================

# A pattern of each chain's length and 32 more bits is shifted through the
# placed netlist at 40 ns; a copy with two scan inputs swapped must fail.
SCAN_DEF    ?= $(PLACED).def
SCAN_CHAINS ?= $(PNR_DIR)/reports/ihp-sg13g2/cumin_mrx/base/scan_chains.txt
SCAN_SHIFT  = python3 scripts/scan_shift_sim.py --def $(SCAN_DEF) --lef $(PNR_LEFS) \
  --liberty $(PNR_LIB)/sg13g2_stdcell_typ_1p20V_25C.lib --chains $(SCAN_CHAINS) --threads 4

.PHONY: scan-shift
scan-shift:
	$(SCAN_SHIFT) --work build/scan_shift/good | tee build/scan_shift.log
	grep -q "VERDICT PASS" build/scan_shift.log

# ===========================================================================
# Clock gate activity
# ===========================================================================

# Each run's table holds the rising edges of every clock gate and must be
# recorded again after any RTL change. The bad table is the table of
# GATE_BAD_RUN with the first active gate given one edge more, and the
# bench must fail on it with exactly that gate.
GATE_RUNS    := $(shell python3 -c "import tomllib; print(' '.join(p.split('=')[1] for b in tomllib.load(open('signoff/cumin_mrx.toml', 'rb')).get('extra_bench', []) if b['top'] == 'gate_activity_tb' for p in b['plusargs']))")
GATE_PERIOD  := $(shell python3 -c "import json; print(json.load(open('design.json'))['clocks'][0]['period_ns'])")
GATE_DIR     ?= build/gate_activity
GATE_TABLES  := tests/gate_activity
GATE_BAD_RUN ?= reset_cfg

.PHONY: gate-activity-record gate-activity-bad
gate-activity-record:
	@test -n "$(GATE_RUNS)" || { echo "gate-activity-record: signoff/cumin_mrx.toml has no runs of gate_activity_tb"; exit 1; }
	mkdir -p $(GATE_DIR) $(GATE_TABLES)/bad
	printf '%s\n' tb/cumin_mrx_tb.sv tb/gate_activity_tb.sv $(RTL_FILES) $(KIT_MODELS) > $(GATE_DIR)/files.f
	for run in $(GATE_RUNS); do \
	  $(call BENCH_SIM,$(GATE_DIR)/files.f,gate_activity_tb,+test=$$run +record +period_ns=$(GATE_PERIOD)) > $(GATE_DIR)/$$run.log 2>&1 \
	    && grep -q "^BENCH PASS" $(GATE_DIR)/$$run.log && ! grep -q "BENCH FAIL" $(GATE_DIR)/$$run.log \
	    && grep -q "^GATE_ACTIVITY " $(GATE_DIR)/$$run.log \
	    || { echo "gate-activity-record: $$run failed, see $(GATE_DIR)/$$run.log"; exit 1; }; \
	  { printf '%s\n' \
	      "# Rising edges of each clock gate's gclk with scan_en low in run $$run," \
	      "# counted by gate_activity_tb from the end of the bench's reset sequence" \
	      "# to the end of the run, clk_core $(GATE_PERIOD) ns. Written from the RTL by" \
	      "# make gate-activity-record, which must be run again after an RTL change."; \
	    grep "^GATE_ACTIVITY " $(GATE_DIR)/$$run.log | sort -V -k 2,2 | awk '{ printf "%-48s %8d\n", $$2, $$3 }'; \
	  } > $(GATE_TABLES)/$$run.txt; \
	  echo "gate-activity-record: $(GATE_TABLES)/$$run.txt, $$(grep -c '^u_' $(GATE_TABLES)/$$run.txt) gates"; \
	done
	awk 'NR == 1 { print "# The table of run $(GATE_BAD_RUN) with the first active gate given one edge"; \
	               print "# more, on which gate_activity_tb must fail. Written by make gate-activity-record." } \
	     /^#/ { next } \
	     !changed && $$2 > 0 { $$2 = $$2 + 1; changed = 1 } \
	     { printf "%-48s %8d\n", $$1, $$2 }' \
	  $(GATE_TABLES)/$(GATE_BAD_RUN).txt > $(GATE_TABLES)/bad/$(GATE_BAD_RUN).txt

gate-activity-bad:
	mkdir -p $(GATE_DIR)
	printf '%s\n' tb/cumin_mrx_tb.sv tb/gate_activity_tb.sv $(RTL_FILES) $(KIT_MODELS) > $(GATE_DIR)/files.f
	$(call BENCH_SIM,$(GATE_DIR)/files.f,gate_activity_tb,+test=$(GATE_BAD_RUN) +gate_table_dir=$(GATE_TABLES)/bad +period_ns=$(GATE_PERIOD)) \
	  > $(GATE_DIR)/bad.log 2>&1 || { tail -5 $(GATE_DIR)/bad.log; exit 1; }
	expected="$$(awk '/^#/ { next } NR == FNR { good[$$1] = $$2; next } good[$$1] != $$2 { print $$1 ": " good[$$1] " edges, expected " $$2 }' \
	  $(GATE_TABLES)/$(GATE_BAD_RUN).txt $(GATE_TABLES)/bad/$(GATE_BAD_RUN).txt)"; \
	test -n "$$expected" || { echo "gate-activity-bad: the bad table equals the table of $(GATE_BAD_RUN)"; exit 1; }; \
	grep -q "^BENCH PASS" $(GATE_DIR)/bad.log && test "$$(grep -c 'BENCH FAIL' $(GATE_DIR)/bad.log)" = 1 \
	  && grep -q -F "BENCH FAIL gate_activity $(GATE_BAD_RUN): $$expected" $(GATE_DIR)/bad.log \
	  || { echo "gate-activity-bad: no single failure on $$expected, see $(GATE_DIR)/bad.log"; exit 1; }; \
	echo "gate-activity-bad: $(GATE_BAD_RUN) fails on its bad table with $$expected"

# ===========================================================================
# Power breakdown
# ===========================================================================

# Sign-off's power of the workload by group, unit and clock gate. The script
# must first stop on a cut-down run that lacks a clock gate's activity.
POWER_RUN ?= build/signoff/cumin_mrx
POWER_DIR ?= build/power

.PHONY: power-report power-report-bad
power-report: power-report-bad
	python3 scripts/power_report.py $(POWER_RUN) $(POWER_DIR)

power-report-bad:
	mkdir -p $(POWER_DIR)
	! python3 scripts/power_report.py tests/cases/bad_power $(POWER_DIR)/bad > $(POWER_DIR)/bad.log 2>&1
	grep -q -F "$$(cat tests/cases/bad_power/expected.txt)" $(POWER_DIR)/bad.log

# ===========================================================================
# Whole sign-off
# ===========================================================================

# From a clean checkout: synthesis and the layout to GDS with its timing
# ECO, then the project's own checks on it beside the sign-off command and
# the pause runs with their goals, then the clock and power reports and the
# hand-off views, which take sign-off's extraction. The sign-off runs go in
# the background, since each takes most of an hour. A failing check does
# not stop the others; the target fails at the end if any did.
# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv.
# The pause configuration runs only the checks that its goals need, so it
# ends PARTIAL.
SIGNOFF_JOBS  ?= $(CI_JOBS)
SIGNOFF_FLAGS ?=
PAUSE_CHECKS  := lock,design,bench,gatesim,mutants,placement,goals
SIGNOFF_CHECKS := fp-check supply-check check-bad pin-places-bad xprop cases-check fault-due fault-runs \
  scan-shift rules spare-report placement-check-bad gate-activity-bad pause-bad
SIGNOFF_VERDICT = grep -E "^(PASS|FAIL|ERROR|SIGNOFF)" $(1); grep -q "^SIGNOFF $(2)" $(1)

.PHONY: signoff
signoff:
	$(MAKE) --no-print-directory synth
	$(MAKE) --no-print-directory finish
	status=0; \
	signoff run signoff/cumin_mrx.toml --out build/signoff/cumin_mrx -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) \
	  > build/signoff_block.log 2>&1 & block=$$!; \
	signoff run signoff/cumin_mrx_pause.toml --only $(PAUSE_CHECKS) --out build/signoff/cumin_mrx-pause \
	  -j 4 > build/signoff_pause.log 2>&1 & pause=$$!; \
	for check in $(SIGNOFF_CHECKS); do \
	  $(MAKE) --no-print-directory $$check PNR_CHECK_STAGE=3_place || { echo "FAILED $$check"; status=1; }; \
	done; \
	wait $$pause; \
	$(call SIGNOFF_VERDICT,build/signoff_pause.log,PARTIAL) || { echo "FAILED pause runs"; status=1; }; \
	wait $$block; \
	$(call SIGNOFF_VERDICT,build/signoff_block.log,PASS) || { echo "FAILED sign-off"; status=1; }; \
	for check in clock-report clock-report-bad power-report views; do \
	  $(MAKE) --no-print-directory $$check || { echo "FAILED $$check"; status=1; }; \
	done; \
	exit $$status
