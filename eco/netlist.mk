# ---------------------------------------------------------------------------
# netlist.mk  pause_tb runs on a netlist in the simulator
# ---------------------------------------------------------------------------
# make -f eco/netlist.mk NETLIST=FILE WORK=DIR [RUNS="race_first cut_no_hold"] [PLUSARGS=+report_all]

include tools/tools.mk

KIT        := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM       := RM_IHPSG13_1P_512x64_c2_bm_bist
KIT_MODELS := $(KIT)/sg13g2_sram/verilog/$(SRAM).v \
              $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
              $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
              $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v

NETLIST  ?= build/pnr/results/ihp-sg13g2/cumin_mrx/base/6_final.v
WORK     ?= build/netlist
RUNS     ?= race_first
PLUSARGS ?=

.PHONY: netlist-runs
netlist-runs:
	mkdir -p $(WORK)
	printf '%s\n' eco/tb/pause_tb.sv $(NETLIST) $(KIT_MODELS) > $(WORK)/files.f
	status=0; for run in $(RUNS); do \
	  start=$$(date +%s.%N); \
	  $(call BENCH_SIM,$(WORK)/files.f,pause_tb,+test=$$run $(PLUSARGS) +period_ns=8.680) > $(WORK)/$$run.log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  if grep -q '^BENCH PASS' $(WORK)/$$run.log && ! grep -q 'BENCH FAIL' $(WORK)/$$run.log; then \
	    printf '%-18s BENCH PASS  %6.1f s\n' $$run $$seconds; \
	  else \
	    printf '%-18s BENCH FAIL  %6.1f s  (%s)\n' $$run $$seconds $(WORK)/$$run.log; status=1; \
	  fi; \
	done; exit $$status
