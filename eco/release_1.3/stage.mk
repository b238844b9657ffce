# release 1.3: the four-lane unit interval, as a patch on release 1.1's RTL, and delay buffers on the
# SRAM clock branches, as an ECO on release 1.2's routed database; the Makefile includes this with
# ECO=3, where RESULTS, REPORTS and LOGS lie under $(BUILD)/eco3; at two lanes the patched RTL is the
# same logic as 1.1's, so 1.1's synthesized netlist stands

# release 1.0's layout, release 1.1's ECO on it and release 1.2's ECO on that
FROZEN_THREADS := 8
frozen-layout:
	$(MAKE) --no-print-directory ECO= NUM_CORES=$(FROZEN_THREADS) gds

PREVIOUS_RESULTS := $(abspath $(BUILD)/eco2/results)
previous-layout: frozen-layout
	$(MAKE) --no-print-directory ECO=2 gds

release-1.1-rtl:
	$(MAKE) --no-print-directory ECO=1 $(BUILD)/eco/rtl.done

.PHONY: previous-layout release-1.1-rtl

# the RTL of release 1.3: a copy of rtl/ with release 1.1's patch, then the four-lane patch
LANE_PATCH := eco/release_1.3/lane_interval.patch
$(STAGE_BUILD)/rtl.sha256: FORCE
	$(call input_hash,$(FROZEN_RTL_FILES) eco/reset_order.patch $(LANE_PATCH),)

$(STAGE_BUILD)/rtl.done: $(STAGE_BUILD)/rtl.sha256
	rm -rf $(STAGE_BUILD)/rtl
	mkdir -p $(STAGE_BUILD)/rtl
	cp $(FROZEN_RTL_FILES) $(STAGE_BUILD)/rtl/
	patch -p1 --no-backup-if-mismatch -d $(STAGE_BUILD) < eco/reset_order.patch
	patch -p1 --no-backup-if-mismatch -d $(STAGE_BUILD) < $(LANE_PATCH)
	@touch $@

# the delay buffers on the SRAM clock branches, placed in free sites beside each branch's clock
# gate, routing of the changed nets and fill, on a copy of release 1.2's final database; the SRAM
# arrivals come from the skew report of 1.2's layout in func at SS
export SRAM_SKEW_MARGIN := 8
export SRAM_FAST_STAGE_PS := 24
export SRAM_FIRST_STAGE_PS := 50
export SRAM_STAGE_PS := 23
START_CLOCKS := $(REPORTS)/start_clocks_func_SS.rpt
ECO_STAGE_INPUTS = $(PREVIOUS_RESULTS)/eco.odb $(PREVIOUS_RESULTS)/final.def $(PREVIOUS_RESULTS)/final.spef \
	$(PREVIOUS_RESULTS)/scan_chains.txt $(PREVIOUS_RESULTS)/spares.tsv $(STAGE_INPUTS) flow/libraries.tcl \
	scripts/clock_skew.tcl eco/release_1.3/sram_clocks.tcl
# the thread count is pinned, so that a check that asks for fewer threads builds the same layout
ECO_THREADS := 8
$(RESULTS)/eco.sha256 $(RESULTS)/eco.odb: override NUM_CORES := $(ECO_THREADS)
$(RESULTS)/eco.sha256: FORCE previous-layout
	$(call input_hash,$(ECO_STAGE_INPUTS),$(NUM_CORES) $(SRAM_SKEW_MARGIN) $(SRAM_FAST_STAGE_PS) $(SRAM_FIRST_STAGE_PS) \
		$(SRAM_STAGE_PS))

$(RESULTS)/eco.odb: $(RESULTS)/eco.sha256
	@mkdir -p $(REPORTS) $(LOGS)
	FLOW_HOME=$(FLOW_HOME) DEF=$(PREVIOUS_RESULTS)/final.def SPEF=$(PREVIOUS_RESULTS)/final.spef MODE=func CORNER=SS \
		SDC=$(abspath constraints/func.sdc) REPORT=$(START_CLOCKS) \
		$(call layout,scripts/clock_skew.tcl,$(LOGS)/start_clocks_func_SS.log)
	$(MODES_ENV) START_DB=$(PREVIOUS_RESULTS)/eco.odb START_SPEF=$(PREVIOUS_RESULTS)/final.spef \
		START_CHAINS=$(PREVIOUS_RESULTS)/scan_chains.txt START_SPARES=$(PREVIOUS_RESULTS)/spares.tsv \
		START_CLOCKS=$(START_CLOCKS) $(call layout,eco/release_1.3/sram_clocks.tcl,$(LOGS)/eco.log)
	@grep -h "^eco:" $(LOGS)/eco.log
	@cat $(REPORTS)/eco_sram_clocks.rpt $(REPORTS)/eco_summary.rpt
