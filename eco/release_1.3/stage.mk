# release 1.3: the four-lane unit interval, as a patch on release 1.1's RTL; the Makefile includes this
# with ECO=3, where RESULTS, REPORTS and LOGS lie under $(BUILD)/eco3; at two lanes the patched RTL
# is the same logic, so release 1.2's routed layout and 1.1's synthesized netlist stand

# release 1.0's layout, release 1.1's ECO on it and release 1.2's ECO on that
FROZEN_THREADS := 8
frozen-layout:
	$(MAKE) --no-print-directory ECO= NUM_CORES=$(FROZEN_THREADS) gds

PREVIOUS_RESULTS := $(abspath $(BUILD)/eco2/results)
PREVIOUS_REPORTS := $(abspath $(BUILD)/eco2/reports)
previous-layout: frozen-layout
	$(MAKE) --no-print-directory ECO=1 gds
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

# the layout stands: release 1.2's results and reports, copied with their times so that the
# later stages see them up to date
$(RESULTS)/eco.sha256: FORCE previous-layout
	$(call input_hash,$(PREVIOUS_RESULTS)/final.def $(PREVIOUS_RESULTS)/final.v $(PREVIOUS_RESULTS)/final.spef \
		$(PREVIOUS_RESULTS)/scan_chains.txt $(PREVIOUS_RESULTS)/spares.tsv,)

$(RESULTS)/eco.odb: $(RESULTS)/eco.sha256
	@mkdir -p $(REPORTS) $(LOGS)
	for file in $(PREVIOUS_RESULTS)/*; do [ $$(basename $$file) = eco.sha256 ] || cp -rp $$file $(RESULTS)/ || exit 1; done
	cp -rp $(PREVIOUS_REPORTS)/. $(REPORTS)/
	@touch $@
	@echo "eco: release 1.2's layout, $$(md5sum < $(RESULTS)/final.def | cut -c1-8) as final DEF"
