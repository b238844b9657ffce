# release 1.1: the reset-order fix as an ECO on release 1.0's routed database; the Makefile includes
# this with ECO=1, where RESULTS, REPORTS and LOGS lie under $(BUILD)/eco

# release 1.0's layout, as the frozen flow builds it at its own thread count
FROZEN_THREADS := 8
frozen-layout:
	$(MAKE) --no-print-directory ECO= NUM_CORES=$(FROZEN_THREADS) gds

# the RTL of release 1.1: a copy of rtl/ with the fix's patch
ECO_PATCH := eco/reset_order.patch
$(STAGE_BUILD)/rtl.sha256: FORCE
	$(call input_hash,$(FROZEN_RTL_FILES) $(ECO_PATCH),)

$(STAGE_BUILD)/rtl.done: $(STAGE_BUILD)/rtl.sha256
	rm -rf $(STAGE_BUILD)/rtl
	mkdir -p $(STAGE_BUILD)/rtl
	cp $(FROZEN_RTL_FILES) $(STAGE_BUILD)/rtl/
	patch -p1 --no-backup-if-mismatch -d $(STAGE_BUILD) < $(ECO_PATCH)
	@touch $@

# the netlist change, placement in free sites, routing of the changed nets and fill, on a copy of
# release 1.0's final database
ECO_STAGE_INPUTS = $(FROZEN_RESULTS)/eco.odb $(FROZEN_RESULTS)/final.spef $(FROZEN_RESULTS)/scan_chains.txt \
	$(STAGE_INPUTS) flow/libraries.tcl eco/reset_order.tcl
# the thread count is pinned, so that a check that asks for fewer threads builds the same layout
ECO_THREADS := 8
$(RESULTS)/eco.sha256 $(RESULTS)/eco.odb: override NUM_CORES := $(ECO_THREADS)
$(RESULTS)/eco.sha256: FORCE frozen-layout
	$(call input_hash,$(ECO_STAGE_INPUTS),$(NUM_CORES))

$(RESULTS)/eco.odb: $(RESULTS)/eco.sha256
	@mkdir -p $(REPORTS) $(LOGS)
	$(MODES_ENV) START_DB=$(FROZEN_RESULTS)/eco.odb START_SPEF=$(FROZEN_RESULTS)/final.spef \
		START_CHAINS=$(FROZEN_RESULTS)/scan_chains.txt $(call layout,eco/reset_order.tcl,$(LOGS)/eco.log)
	@grep -h "^eco:" $(LOGS)/eco.log
	@cat $(REPORTS)/eco_summary.rpt
