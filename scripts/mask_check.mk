# -----------------------------------------------------------------------------
# mask_check.mk  mask comparison of the ECO with release 1.3
# -----------------------------------------------------------------------------

.PHONY: mask-check mask-check-bad

START_GDS      ?= build/pnr/results/ihp-sg13g2/cumin_mrx/base/6_final.gds
ECO_GDS        ?= build/eco/pnr/results/ihp-sg13g2/cumin_mrx/base/6_final.gds
START_DIGEST   ?= $(shell awk '$$2 == "6_final.gds" {print $$1}' eco/release13.sha256)
MASK_CHECK_OUT ?= build/eco/mask_check.txt
MASK_BAD_DIR   ?= build/mask_check
MASK_PYTHON    ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)
MASK_SCRIPTS   := $(dir $(lastword $(MAKEFILE_LIST)))
MASK_CHECK      = $(MASK_PYTHON) $(MASK_SCRIPTS)mask_check.py
GDS_DIGEST      = python3 $(MASK_SCRIPTS)gds_digest.py

# Every logic cell of the kit holds these base layers.
MASK_BAD_LAYERS := Activ.drawing GatPoly.drawing Cont.drawing pSD.drawing NWell.drawing

# The ECO may change Metal1 to Metal5 and Via1 to Via4 alone. START_DIGEST,
# when set, must be the digest of the taped-out GDS, so that the ECO is not
# compared with a rebuild that differs from it.
mask-check:
	mkdir -p $(dir $(MASK_CHECK_OUT))
	{ $(GDS_DIGEST) $(START_GDS) $(if $(START_DIGEST),--check $(START_DIGEST)) && $(GDS_DIGEST) $(ECO_GDS) && echo \
	  && $(MASK_CHECK) compare $(START_GDS) $(ECO_GDS); } > $(MASK_CHECK_OUT) 2>&1; \
	status=$$?; cat $(MASK_CHECK_OUT); exit $$status

# A copy of START_GDS with one logic cell moved by one site must fail on the
# base layers of that cell, and the report must name the cell.
mask-check-bad:
	mkdir -p $(MASK_BAD_DIR)
	$(MASK_CHECK) move-cell $(START_GDS) $(MASK_BAD_DIR)/moved_cell.gds > $(MASK_BAD_DIR)/move.log 2>&1 \
	  || { cat $(MASK_BAD_DIR)/move.log; exit 1; }
	! $(MASK_CHECK) compare $(START_GDS) $(MASK_BAD_DIR)/moved_cell.gds > $(MASK_BAD_DIR)/mask_check.txt 2>&1
	for layer in $(MASK_BAD_LAYERS); do \
	  grep "^FAIL  mask check: held layers differ" $(MASK_BAD_DIR)/mask_check.txt | grep -q -F "$$layer " \
	    || { echo "mask-check-bad: the check does not fail on $$layer, see $(MASK_BAD_DIR)/mask_check.txt"; exit 1; }; \
	done
	moved=$$(sed -n 's/^moved \([^ ]*\) .*/\1/p' $(MASK_BAD_DIR)/move.log); \
	test -n "$$moved" && grep -q -F " $$moved " $(MASK_BAD_DIR)/mask_check.txt \
	  || { echo "mask-check-bad: the report does not name the moved cell '$$moved'"; exit 1; }; \
	echo "mask-check-bad: $$moved moved by one site fails on $(MASK_BAD_LAYERS)"
