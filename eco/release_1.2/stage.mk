# release 1.2: port buffers at their pins and spare groups, as an ECO on release 1.1's routed
# database; the Makefile includes this with ECO=2, where RESULTS, REPORTS and LOGS lie under
# $(BUILD)/eco2, and the RTL and synthesized netlist are release 1.1's under $(BUILD)/eco

# release 1.0's layout, as the frozen flow builds it at its own thread count, and release 1.1's ECO on it
FROZEN_THREADS := 8
frozen-layout:
	$(MAKE) --no-print-directory ECO= NUM_CORES=$(FROZEN_THREADS) gds

PREVIOUS_RESULTS := $(abspath $(BUILD)/eco/results)
previous-layout: frozen-layout
	$(MAKE) --no-print-directory ECO=1 gds

# release 1.1's patched RTL, which stays the function of 1.2
release-1.1-rtl:
	$(MAKE) --no-print-directory ECO=1 $(BUILD)/eco/rtl.done

.PHONY: previous-layout release-1.1-rtl check-spares

# the moves, the spares, routing of the changed nets and fill, on a copy of release 1.1's final database
ECO_STAGE_INPUTS = $(PREVIOUS_RESULTS)/eco.odb $(PREVIOUS_RESULTS)/final.spef $(PREVIOUS_RESULTS)/scan_chains.txt \
	$(STAGE_INPUTS) flow/libraries.tcl eco/release_1.2/ports_spares.tcl eco/release_1.2/plan.py
# the thread count is pinned, so that a check that asks for fewer threads builds the same layout
ECO_THREADS := 8
$(RESULTS)/eco.sha256 $(RESULTS)/eco.odb: override NUM_CORES := $(ECO_THREADS)
$(RESULTS)/eco.sha256: FORCE previous-layout
	$(call input_hash,$(ECO_STAGE_INPUTS),$(NUM_CORES))

$(RESULTS)/eco.odb: $(RESULTS)/eco.sha256
	@mkdir -p $(REPORTS) $(LOGS)
	$(MODES_ENV) START_DB=$(PREVIOUS_RESULTS)/eco.odb START_SPEF=$(PREVIOUS_RESULTS)/final.spef \
		START_CHAINS=$(PREVIOUS_RESULTS)/scan_chains.txt PLAN_SCRIPT=$(abspath eco/release_1.2/plan.py) \
		$(call layout,eco/release_1.2/ports_spares.tcl,$(LOGS)/eco.log)
	@grep -h "^eco:" $(LOGS)/eco.log
	@cat $(REPORTS)/eco_summary.rpt
