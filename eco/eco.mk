# -----------------------------------------------------------------------------
# eco.mk  functional ECO on the routed release database
# -----------------------------------------------------------------------------

# The routed database of the previous release is the start. The patched RTL
# is synthesized with the project's own script, and the changed registers'
# cones of that netlist are copied into the start database.
ECO_DIR       ?= build/eco
ECO_PATCH     ?= eco/rtl.patch
ECO_START_DIR ?= $(PNR_DIR)
ECO_START     := $(ECO_START_DIR)/results/ihp-sg13g2/cumin_mrx/base/6_final.odb
ECO_RTL       := $(ECO_DIR)/rtl
ECO_SYNTH     := $(ECO_DIR)/synth
ECO_NETLIST   := $(ECO_SYNTH)/cumin_mrx.v
ECO_WORK      := $(abspath $(ECO_DIR))/work
ECO_PNR       := $(abspath $(ECO_DIR))/pnr
ECO_RESULTS   := $(ECO_PNR)/results/ihp-sg13g2/cumin_mrx/base
ECO_SCRIPTS   := $(PNR_ROOT)/eco

.PHONY: eco-rtl eco-synth eco-layout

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

eco-synth: eco-rtl
	$(MAKE) --no-print-directory synth RTL_DIR=$(ECO_RTL) SYNTH_DIR=$(ECO_SYNTH)
