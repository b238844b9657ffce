BUILD ?= build
include flow/config.mk
include tools/flow.mk

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
export FLOW_DIR := $(CURDIR)/flow
SDC := constraints/func.sdc

# the real RTL once design.json lists it, else a stand-in in the build folder
ifneq ($(wildcard design.json),)
TOP := $(shell python3 -c 'import json; print(json.load(open("design.json"))["top"])')
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
else
TOP := $(DESIGN_NAME)
RTL_FILES ?= $(BUILD)/stub/stub.sv
endif

SYNTH_DIR := $(BUILD)/synth
RESULTS := $(abspath $(BUILD)/results)
REPORTS := $(abspath $(BUILD)/reports)
LOGS := $(abspath $(BUILD)/logs)
export RESULTS REPORTS

.PHONY: all synth floorplan place check-floorplan picture clean FORCE
all: place

# a stage runs again when the hash of its inputs changes, not their dates;
# the hash file is rewritten only when it differs, so make sees its old time otherwise
define input_hash
	@mkdir -p $(dir $@)
	@{ sha256sum $(1) | sed 's| .*/| |'; echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

SYNTH_INPUTS := $(RTL_FILES) $(SDC) $(SYNTH_SCRIPT) /opt/signoff/sdc.tcl
$(SYNTH_DIR)/inputs.sha256: FORCE
	$(call input_hash,$(SYNTH_INPUTS),$(TOP) $(NUM_CORES))

$(SYNTH_DIR)/synth.v: $(SYNTH_DIR)/inputs.sha256
	$(call synthesize,$(abspath $(SYNTH_DIR)),$(TOP),$(RTL_FILES),$(SDC))
	@grep -h "FLOW-040" $(SYNTH_DIR)/synth.log

FLOORPLAN_INPUTS := $(SYNTH_DIR)/synth.v $(SDC) flow/config.mk flow/libraries.tcl flow/parasitics.tcl \
	flow/floorplan.tcl flow/pins.tcl flow/pin_order.txt flow/pdn.tcl flow/scan_swap.tcl flow/bump_sources.py
$(RESULTS)/floorplan.sha256: FORCE $(SYNTH_DIR)/synth.v
	$(call input_hash,$(FLOORPLAN_INPUTS),$(TOP))

$(RESULTS)/floorplan.odb: $(RESULTS)/floorplan.sha256
	@mkdir -p $(REPORTS) $(LOGS)
	NETLIST=$(abspath $(SYNTH_DIR)/synth.v) SDC=$(abspath $(SDC)) DESIGN_NAME=$(TOP) \
		$(call layout,flow/floorplan.tcl,$(LOGS)/floorplan.log)
	@grep -h "^floorplan:" $(LOGS)/floorplan.log
	python3 flow/bump_sources.py $(RESULTS)/floorplan.def > $(RESULTS)/power_sources.toml

PLACE_INPUTS := $(RESULTS)/floorplan.odb $(SDC) flow/config.mk flow/libraries.tcl flow/parasitics.tcl flow/place.tcl
$(RESULTS)/place.sha256: FORCE $(RESULTS)/floorplan.odb
	$(call input_hash,$(PLACE_INPUTS),)

$(RESULTS)/place.odb: $(RESULTS)/place.sha256
	SDC=$(abspath $(SDC)) $(call layout,flow/place.tcl,$(LOGS)/place.log)
	@cat $(REPORTS)/place_summary.rpt

synth: $(SYNTH_DIR)/synth.v
floorplan: $(RESULTS)/floorplan.odb
place: $(RESULTS)/place.odb

# floorplan check on the placed layout, and on a bad case that must fail
check-floorplan: $(RESULTS)/place.odb
	python3 scripts/check_floorplan.py $(RESULTS)/place.def flow/config.mk flow/pin_order.txt
	@for case in tests/cases/floorplan_*.def; do \
		if python3 scripts/check_floorplan.py $$case flow/config.mk flow/pin_order.txt > $(LOGS)/$$(basename $$case).log 2>&1; then \
			echo "$$case passed but must fail"; exit 1; \
		else echo "$$case fails as it should: $$(grep FAIL $(LOGS)/$$(basename $$case).log | head -1)"; fi; \
	done

picture: $(RESULTS)/place.odb
	QT_QPA_PLATFORM=offscreen DEF=$(RESULTS)/place.def PNG=$(REPORTS)/place.png \
		openroad -no_init -exit scripts/layout_picture.tcl > $(LOGS)/picture.log 2>&1
	@echo "picture in $(REPORTS)/place.png"

clean:
	rm -rf $(SYNTH_DIR) $(RESULTS) $(REPORTS) $(LOGS)
