# -----------------------------------------------------------------------------
# spares.mk  spare-cell report and its bad cases
# -----------------------------------------------------------------------------

.PHONY: spare-report spare-report-bad spare-report-used-bad

ROUTED_DEF      ?= $(PNR_RESULTS)/6_final.def
SPARE_BAD_DEF   ?= $(ROUTED_DEF)
SPARE_CHAINS    ?= $(PNR_DIR)/reports/ihp-sg13g2/cumin_mrx/base/scan_chains.txt
SPARE_BAD_GROUP ?= spare_west_00
SPARE_USED      ?=
SPARE_FIX_GROUP ?= spare_west_03
SPARE_REPORT    := $(PNR_DIR)/spare_report.txt
SPARE_LIST      := $(PNR_DIR)/spare_cells.csv
SPARE_BAD       := $(PNR_ROOT)/tests/cases/bad_spares
SPARE_BAD_DIR   := $(PNR_DIR)/spare_bad
SPARE_USED_BAD  := $(PNR_ROOT)/tests/cases/bad_used_spares
SPARE_USED_DIR  := $(PNR_DIR)/spare_used_bad
SPARE_CHECK      = openroad -python -exit -no_splash $(PNR_ROOT)/scripts/spare_report.py --lef $(PNR_LEFS)

# Connections, counts and reach of the spare groups on the routed DEF.
# SPARE_CHAINS may be set empty for a DEF of another run, whose chains the
# report then takes from the netlist alone. SPARE_USED names the list of
# spares that an ECO has taken into use, empty for the layout as inserted.
# The bad cases edit SPARE_BAD_DEF, which for an ECO must be its start,
# since the test fix leaves the ECO's own spares out of its list.
spare-report: spare-report-bad spare-report-used-bad $(PNR_DIR)/settings.env
	$(PNR_CHECK_ENV) && $(SPARE_CHECK) --def $(ROUTED_DEF) --list $(SPARE_LIST) \
	  $(if $(SPARE_CHAINS),--chains $(SPARE_CHAINS)) $(if $(SPARE_USED),--used $(SPARE_USED)) \
	  > $(SPARE_REPORT) 2>&1 || { grep -v '^\[' $(SPARE_REPORT); exit 1; }
	grep -v '^\[' $(SPARE_REPORT)

# A copy of the same DEF with one spare flip-flop's scan enable tied and one
# spare gate's output loaded must fail, naming both.
spare-report-bad: $(PNR_DIR)/settings.env
	mkdir -p $(SPARE_BAD_DIR)
	$(PNR_CHECK_ENV) && $(SPARE_CHECK) --def $(SPARE_BAD_DEF) --bad-out $(SPARE_BAD_DIR)/cumin_mrx.def \
	  --bad-group $(SPARE_BAD_GROUP) > $(SPARE_BAD_DIR)/edit.log 2>&1 || { tail -5 $(SPARE_BAD_DIR)/edit.log; exit 1; }
	$(PNR_CHECK_ENV) && ! $(SPARE_CHECK) --def $(SPARE_BAD_DIR)/cumin_mrx.def > $(SPARE_BAD_DIR)/report.txt 2>&1
	while read -r line; do grep -q -F "$$line" $(SPARE_BAD_DIR)/report.txt || \
	  { echo "bad_spares: no '$$line'"; exit 1; }; done < $(SPARE_BAD)/expected.txt
	grep "^EDIT" $(SPARE_BAD_DIR)/edit.log
	rm $(SPARE_BAD_DIR)/cumin_mrx.def

# A test fix on one group must pass: its NAND2 on two nearby nets, driving
# its inverter, which drives the D of its first flip-flop, all three listed
# as used. A copy with the NAND2's B input open and an unlisted buffer put
# ahead of the flip-flop must fail, naming both.
spare-report-used-bad: $(PNR_DIR)/settings.env
	mkdir -p $(SPARE_USED_DIR)
	$(PNR_CHECK_ENV) && $(SPARE_CHECK) --def $(SPARE_BAD_DEF) --used-test $(SPARE_USED_DIR) \
	  --bad-group $(SPARE_FIX_GROUP) > $(SPARE_USED_DIR)/edit.log 2>&1 || { tail -5 $(SPARE_USED_DIR)/edit.log; exit 1; }
	$(PNR_CHECK_ENV) && $(SPARE_CHECK) --def $(SPARE_USED_DIR)/patched.def --used $(SPARE_USED_DIR)/used_spares.csv \
	  $(if $(SPARE_CHAINS),--chains $(SPARE_CHAINS)) > $(SPARE_USED_DIR)/patched.txt 2>&1 \
	  || { grep -E "^(FAIL|VERDICT|      )" $(SPARE_USED_DIR)/patched.txt; exit 1; }
	$(PNR_CHECK_ENV) && ! $(SPARE_CHECK) --def $(SPARE_USED_DIR)/bad.def --used $(SPARE_USED_DIR)/used_spares.csv \
	  > $(SPARE_USED_DIR)/report.txt 2>&1
	while read -r line; do grep -q -F "$$line" $(SPARE_USED_DIR)/report.txt || \
	  { echo "bad_used_spares: no '$$line'"; exit 1; }; done < $(SPARE_USED_BAD)/expected.txt
	grep "^EDIT" $(SPARE_USED_DIR)/edit.log
	grep -E "^(PASS  used|VERDICT)" $(SPARE_USED_DIR)/patched.txt
	rm $(SPARE_USED_DIR)/patched.def $(SPARE_USED_DIR)/bad.def
