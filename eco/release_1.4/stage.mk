# release 1.4: hold buffers at the internal endpoints that keep under the ECO's hold margin in
# sign-off's parasitics, as an ECO on release 1.3's routed database; the RTL and the synthesized
# netlist are 1.3's; the Makefile includes this with ECO=4, where RESULTS, REPORTS and LOGS lie under
# $(BUILD)/eco4

# release 1.3's layout, which builds 1.0's, 1.1's and 1.2's first, and 1.3's RTL
previous-layout:
	$(MAKE) --no-print-directory ECO=3 gds

release-1.3-rtl:
	$(MAKE) --no-print-directory ECO=3 $(BUILD)/eco3/rtl.done

release-1.1-rtl:
	$(MAKE) --no-print-directory ECO=1 $(BUILD)/eco/rtl.done

.PHONY: frozen-layout previous-layout release-1.3-rtl release-1.1-rtl

# release 1.0's layout, as the early check of make ci reads it
FROZEN_THREADS := 8
frozen-layout:
	$(MAKE) --no-print-directory ECO= NUM_CORES=$(FROZEN_THREADS) gds

PREVIOUS_RESULTS := $(abspath $(BUILD)/eco3/results)

# release 1.3's layout in sign-off's parasitics and timer: the kit's via resistance, extracted by
# openroad, then every internal hold path under 30 ps in openroad, one mode and corner a session, the
# four side by side, since each takes one core
START_SPEF := $(RESULTS)/start.spef
START_ENDS = $(foreach mode,func shift,$(foreach corner,$(CORNERS),$(REPORTS)/start_hold_$(mode)_$(corner).tsv))
# the hold that each internal endpoint is repaired to, in ps, over the 10 ps that the block keeps for
# the chip, and the cell of the repair
export ECO_HOLD_MARGIN := 12
export HOLD_BUFFER := BUFx2_ASAP7_75t_R
ECO_STAGE_INPUTS = $(PREVIOUS_RESULTS)/eco.odb $(PREVIOUS_RESULTS)/final.def $(PREVIOUS_RESULTS)/scan_chains.txt \
	$(PREVIOUS_RESULTS)/spares.tsv $(STAGE_INPUTS) scripts/extract.tcl scripts/via_resistance.tcl \
	scripts/margin_paths.tcl eco/release_1.4/hold_buffers.tcl
# the thread count is pinned, so that a check that asks for fewer threads builds the same layout
ECO_THREADS := 8
$(RESULTS)/eco.sha256 $(RESULTS)/eco.odb: override NUM_CORES := $(ECO_THREADS)
$(RESULTS)/eco.sha256: FORCE previous-layout
	$(call input_hash,$(ECO_STAGE_INPUTS),$(NUM_CORES) $(ECO_HOLD_MARGIN) $(HOLD_BUFFER))

$(RESULTS)/eco.odb: $(RESULTS)/eco.sha256
	@mkdir -p $(REPORTS) $(LOGS)
	$(call extract,$(PREVIOUS_RESULTS)/final.def,$(START_SPEF),$(LOGS)/start_extract.log)
	@pids=; for mode in func shift; do for corner in $(CORNERS); do \
		FLOW_HOME=$(FLOW_HOME) DEF=$(PREVIOUS_RESULTS)/final.def SPEF=$(START_SPEF) MODE=$$mode CORNER=$$corner \
		SDC=$(abspath constraints/$$mode.sdc) WIRES="$(KIT_WIRES)" REPORT=$(REPORTS)/start_margins_$${mode}_$$corner.rpt \
		ENDS=$(REPORTS)/start_hold_$${mode}_$$corner.tsv \
		$(call sign_off_timer,scripts/margin_paths.tcl,$(LOGS)/start_margins_$${mode}_$$corner.log) & \
		pids="$$pids $$!"; done; done; status=0; for pid in $$pids; do wait $$pid || status=1; done; \
		[ $$status = 0 ] || { echo "FAIL eco: a timing session failed, see $(LOGS)/start_margins_*.log"; exit 1; }
	$(MODES_ENV) START_DB=$(PREVIOUS_RESULTS)/eco.odb START_SPEF=$(START_SPEF) START_ENDS="$(START_ENDS)" \
		START_CHAINS=$(PREVIOUS_RESULTS)/scan_chains.txt START_SPARES=$(PREVIOUS_RESULTS)/spares.tsv \
		$(call layout,eco/release_1.4/hold_buffers.tcl,$(LOGS)/eco.log)
	$(call extract,$(RESULTS)/final.def,$(RESULTS)/final.spef,$(LOGS)/final_extract.log,$@)
	@grep -h "^eco:" $(LOGS)/eco.log
	@cat $(REPORTS)/eco_hold_buffers.rpt
