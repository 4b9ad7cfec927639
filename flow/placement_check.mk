# -----------------------------------------------------------------------------
# placement_check.mk  placement check of the ECO on a bad placement
# -----------------------------------------------------------------------------

.PHONY: placement-check placement-check-bad

# A changed check redoes the ECO stage.
$(PNR_DIR)/stamps/6_1_fill: $(PNR_FLOW)/placement_check.tcl

PLACEMENT_CHECK_ODB ?= $(PNR_RESULTS)/4_cts.odb
PLACEMENT_CHECK_DIR := $(PNR_DIR)/placement_check
PLACEMENT_BAD       := $(PNR_ROOT)/tests/cases/bad_padding_site

# The ECO's check alone on a database: log name, then extra settings
PLACEMENT_CHECK = CHECK_ODB=$(PLACEMENT_CHECK_ODB) LAYOUT_DIR=$(PNR_FLOW)/ $(2) \
  $(OPENROAD_EXE) -exit -no_splash -threads 1 $(PNR_FLOW)/placement_check.tcl \
  > $(PLACEMENT_CHECK_DIR)/$(1).log 2>&1

placement-check: $(PNR_DIR)/settings.env
	mkdir -p $(PLACEMENT_CHECK_DIR)
	$(PNR_CHECK_ENV) && $(call PLACEMENT_CHECK,good) || { tail -20 $(PLACEMENT_CHECK_DIR)/good.log; exit 1; }
	grep "FLW-0978" $(PLACEMENT_CHECK_DIR)/good.log

# One cell moved into a padded neighbour's padding site must stop the check,
# which must name that cell, while the same database unchanged passes.
placement-check-bad: placement-check
	$(PNR_CHECK_ENV) && ! $(call PLACEMENT_CHECK,bad,CHECK_EDIT=$(PLACEMENT_BAD)/move_cell.tcl)
	while read -r line; do grep -q -F "$$line" $(PLACEMENT_CHECK_DIR)/bad.log || \
	  { echo "bad_padding_site: no '$$line'"; exit 1; }; done < $(PLACEMENT_BAD)/expected.txt
	moved=$$(sed -n 's/.*FLW-0979\] moved \([^ ]*\) .*/\1/p' $(PLACEMENT_CHECK_DIR)/bad.log); \
	test -n "$$moved" && grep "FLW-0977" $(PLACEMENT_CHECK_DIR)/bad.log | tr ' ()' '\n\n\n' | grep -q -x -F "$$moved" || \
	  { echo "bad_padding_site: the error does not name the moved cell '$$moved'"; exit 1; }
