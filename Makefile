BUILD ?= build
# ECO=1 selects release 1.1, the reset-order ECO of eco/ on release 1.0's routed database, with a
# build folder, a sign-off configuration and RTL of its own; the frozen design keeps BUILD
# ECO=2 selects release 1.2, the port-buffer and spare-cell ECO of eco/release_1.2/ on release 1.1's
# routed database, with 1.1's RTL and synthesized netlist
# ECO=3 selects release 1.3, the four-lane interval patch of eco/release_1.3/ on 1.1's RTL, which
# leaves two lanes unchanged, so 1.1's synthesized netlist stands, and the SRAM clock delay ECO of
# eco/release_1.3/ on release 1.2's routed database
# ECO=4 selects release 1.4, the hold buffers of eco/release_1.4/ on release 1.3's routed database, with
# 1.3's RTL and 1.1's synthesized netlist
ifeq ($(ECO),1)
STAGE_BUILD := $(BUILD)/eco
SIGNOFF_CONFIG := signoff/platypus_pal_eco.toml
else ifeq ($(ECO),2)
STAGE_BUILD := $(BUILD)/eco2
SIGNOFF_CONFIG := signoff/platypus_pal_1.2.toml
else ifeq ($(ECO),3)
STAGE_BUILD := $(BUILD)/eco3
SIGNOFF_CONFIG := signoff/platypus_pal_1.3.toml
else ifeq ($(ECO),4)
STAGE_BUILD := $(BUILD)/eco4
SIGNOFF_CONFIG := signoff/platypus_pal_1.4.toml
else
STAGE_BUILD := $(BUILD)
SIGNOFF_CONFIG := signoff/platypus_pal.toml
endif
FROZEN_RESULTS := $(abspath $(BUILD)/results)
# a comma inside a $(call) argument
comma := ,
include flow/config.mk
include tools/flow.mk

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
export FLOW_DIR := $(CURDIR)/flow
SDC := constraints/func.sdc
SHIFT_SDC := constraints/shift.sdc

# the RTL that design.json lists
ifeq ($(wildcard design.json),)
$(error design.json is missing: it names the top and the RTL files)
endif
TOP := $(shell python3 -c 'import json; print(json.load(open("design.json"))["top"])')
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

ifneq ($(filter 2 3 4,$(ECO)),)
SYNTH_DIR := $(BUILD)/eco/synth
else
SYNTH_DIR := $(STAGE_BUILD)/synth
endif
RESULTS := $(abspath $(STAGE_BUILD)/results)
REPORTS := $(abspath $(STAGE_BUILD)/reports)
LOGS := $(abspath $(STAGE_BUILD)/logs)
export RESULTS REPORTS

# the ECO's RTL is a patched copy of rtl/, and its stage reads release 1.0's layout
ifeq ($(ECO),1)
FROZEN_RTL_FILES := $(RTL_FILES)
RTL_FILES := $(addprefix $(STAGE_BUILD)/,$(FROZEN_RTL_FILES))
RTL_READY := $(STAGE_BUILD)/rtl.done
PLACE_RESULTS := $(FROZEN_RESULTS)
PLACE_READY := frozen-layout
else ifeq ($(ECO),2)
FROZEN_RTL_FILES := $(RTL_FILES)
RTL_FILES := $(addprefix $(BUILD)/eco/,$(FROZEN_RTL_FILES))
RTL_READY := release-1.1-rtl
PLACE_RESULTS := $(FROZEN_RESULTS)
PLACE_READY := frozen-layout
else ifeq ($(ECO),3)
FROZEN_RTL_FILES := $(RTL_FILES)
RTL_FILES := $(addprefix $(STAGE_BUILD)/,$(FROZEN_RTL_FILES))
RTL_READY := $(STAGE_BUILD)/rtl.done
PLACE_RESULTS := $(FROZEN_RESULTS)
PLACE_READY := frozen-layout
else ifeq ($(ECO),4)
FROZEN_RTL_FILES := $(RTL_FILES)
RTL_FILES := $(addprefix $(BUILD)/eco3/,$(FROZEN_RTL_FILES))
RTL_READY := release-1.3-rtl
PLACE_RESULTS := $(FROZEN_RESULTS)
PLACE_READY := frozen-layout
else
RTL_READY :=
PLACE_RESULTS := $(RESULTS)
PLACE_READY := $(RESULTS)/place.odb
endif

.PHONY: all synth inverters inverters-routed floorplan place scan cts global-route route eco gds check-chains skew early signoff-timing \
	check-floorplan layout-checks margins power-sources macro-power equivalence-gate-case picture clean FORCE function ci signoff signoff-func signoff-shift check-route check-targets \
	views check-pins check-views release register-ack register-reset-order signoff-checks signoff-1.0 frozen-layout \
	x-check-netlist register-reset-order-netlist reset-cases eco-ci function-bench eco2-ci ci-1.0 signoff-1.1 check-spares \
	lane-interval eco3-ci signoff-1.2 eco4-ci signoff-1.3
all: gds

# a stage runs again when the hash of its inputs changes, not their dates;
# the hash file is rewritten only when it differs, so make sees its old time otherwise
define input_hash
	@mkdir -p $(dir $@)
	@{ sha256sum $(1) | sed 's| .*/| |'; echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# releases 1.3 and 1.4 keep 1.1's synthesized netlist, which their own check proves equal to the
# patched RTL
ifneq ($(filter 3 4,$(ECO)),)
SYNTH_RTL_FILES := $(addprefix $(BUILD)/eco/,$(FROZEN_RTL_FILES))
SYNTH_READY := release-1.1-rtl
else
SYNTH_RTL_FILES := $(RTL_FILES)
SYNTH_READY := $(RTL_READY)
endif
SYNTH_INPUTS := $(SYNTH_RTL_FILES) $(SDC) $(SYNTH_SCRIPTS) /opt/signoff/sdc.tcl
$(SYNTH_DIR)/inputs.sha256: FORCE $(SYNTH_READY)
	$(call input_hash,$(SYNTH_INPUTS),$(TOP) $(NUM_CORES))

$(SYNTH_DIR)/synth.v: $(SYNTH_DIR)/inputs.sha256
	$(call synthesize,$(abspath $(SYNTH_DIR)),$(TOP),$(SYNTH_RTL_FILES),$(SDC))
	@grep -h "FLOW-040" $(SYNTH_DIR)/synth.log

ifeq ($(ECO),)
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

SCAN_INPUTS := $(RESULTS)/place.odb $(SDC) $(RTL_FILES) flow/config.mk flow/libraries.tcl flow/parasitics.tcl flow/scan.tcl
$(RESULTS)/scan.sha256: FORCE $(RESULTS)/place.odb
	$(call input_hash,$(SCAN_INPUTS),)

$(RESULTS)/scan.odb: $(RESULTS)/scan.sha256
	SDC=$(abspath $(SDC)) RTL_FILES="$(abspath $(RTL_FILES))" $(call layout,flow/scan.tcl,$(LOGS)/scan.log)
	@grep -h "^scan:" $(LOGS)/scan.log

endif

# later stages time both modes at SS and FF
MODES_ENV = SDC=$(abspath $(SDC)) SHIFT_SDC=$(abspath $(SHIFT_SDC))
STAGE_INPUTS = $(SDC) $(SHIFT_SDC) flow/config.mk flow/corners.tcl flow/parasitics.tcl

# $(call extract,DEF,SPEF,LOG[,FILES]): parasitics of a routed layout with the kit's via resistance, in
# sign-off's extractor; the layout program's own extraction gives the cuts no resistance, which reads
# via-rich paths faster than sign-off does; a failed extraction removes FILES too, such as a stage's
# database that make would otherwise take as done
KIT_WIRES := extracted wires, kit via resistance
define extract
	FLOW_HOME=$(FLOW_HOME) DEF=$(1) OUT=$(2) $(call sign_off_timer,scripts/extract.tcl,$(3)) \
		&& grep -q "^extract: " $(3) || { rm -f $(2) $(4); echo "FAIL extraction of $(1), see $(3)"; exit 1; }
endef

# $(call clock_report,DEF,SPEF,NAME): latency and skew in each mode and corner
define clock_report
	@for mode in func shift; do for corner in $(CORNERS); do \
		FLOW_HOME=$(FLOW_HOME) DEF=$(1) SPEF=$(2) MODE=$$mode CORNER=$$corner \
		SDC=$(abspath constraints/$$mode.sdc) REPORT=$(REPORTS)/$(3)_clocks_$${mode}_$$corner.rpt \
		$(call layout,scripts/clock_skew.tcl,$(LOGS)/$(3)_clocks_$${mode}_$$corner.log) || exit 1; \
		cat $(REPORTS)/$(3)_clocks_$${mode}_$$corner.rpt; echo; done; done
endef

ifeq ($(ECO),)
CTS_INPUTS := $(RESULTS)/scan.odb $(STAGE_INPUTS) flow/cts.tcl scripts/clock_skew.tcl
$(RESULTS)/cts.sha256: FORCE $(RESULTS)/scan.odb
	$(call input_hash,$(CTS_INPUTS),$(CTS_TOOL_ARGS))

$(RESULTS)/cts.odb: $(RESULTS)/cts.sha256
	$(MODES_ENV) $(call layout,flow/cts.tcl,$(LOGS)/cts.log)
	@grep -h "^cts:" $(LOGS)/cts.log
	@cat $(REPORTS)/cts_sram_clocks.rpt $(REPORTS)/cts_summary.rpt
	$(call clock_report,$(RESULTS)/cts.def,,cts)

GLOBAL_ROUTE_INPUTS := $(RESULTS)/cts.odb $(STAGE_INPUTS) flow/global_route.tcl
$(RESULTS)/global_route.sha256: FORCE $(RESULTS)/cts.odb
	$(call input_hash,$(GLOBAL_ROUTE_INPUTS),)

$(RESULTS)/global_route.odb: $(RESULTS)/global_route.sha256
	$(MODES_ENV) $(call layout,flow/global_route.tcl,$(LOGS)/global_route.log)
	@grep -h "GRT-9010" $(LOGS)/global_route.log | tail -1
	@cat $(REPORTS)/global_route_summary.rpt

ROUTE_INPUTS := $(RESULTS)/global_route.odb $(STAGE_INPUTS) flow/route.tcl
$(RESULTS)/route.sha256: FORCE $(RESULTS)/global_route.odb
	$(call input_hash,$(ROUTE_INPUTS),)

$(RESULTS)/route.odb: $(RESULTS)/route.sha256
	$(MODES_ENV) $(call layout,flow/route.tcl,$(LOGS)/route.log)
	@grep -h "DRT-0199\|violations" $(LOGS)/route.log | tail -3
	@cat $(REPORTS)/route_summary.rpt
	$(route_copies)

# a repair by the ECO overwrites the final files, so route's own are kept as route.def, route.v
# and route.spef; a build routed before the ECO stage existed gets them once from its final files
route_copies = for kind in def v spef; do cp $(RESULTS)/final.$$kind $(RESULTS)/route.$$kind; done
$(RESULTS)/route.spef: | $(RESULTS)/route.odb
	$(route_copies)

# repairs on the routed layout when a margin is missed, else a copy of it; the margins are in ps
export ECO_SETUP_MARGIN ?= 10
export ECO_HOLD_MARGIN ?= 12
ECO_INPUTS := $(RESULTS)/route.odb $(RESULTS)/route.spef $(STAGE_INPUTS) flow/eco.tcl
$(RESULTS)/eco.sha256: FORCE $(RESULTS)/route.odb $(RESULTS)/route.spef
	$(call input_hash,$(ECO_INPUTS),$(ECO_SETUP_MARGIN) $(ECO_HOLD_MARGIN) $(NUM_CORES))

$(RESULTS)/eco.odb: $(RESULTS)/eco.sha256
	$(MODES_ENV) $(call layout,flow/eco.tcl,$(LOGS)/eco.log)
	@grep -h "^eco:" $(LOGS)/eco.log
	@touch $@
	@cat $(REPORTS)/eco_summary.rpt
else ifeq ($(ECO),1)
include eco/eco.mk
else ifeq ($(ECO),2)
include eco/release_1.2/stage.mk
else ifeq ($(ECO),3)
include eco/release_1.3/stage.mk
else
include eco/release_1.4/stage.mk
endif

# the GDS holds the dates of its writing, so what depends on it hashes the GDS's inputs instead
$(RESULTS)/gds.sha256: FORCE $(RESULTS)/eco.odb
	$(call input_hash,$(RESULTS)/final.def scripts/merge_gds.py,)

$(RESULTS)/final.gds: $(RESULTS)/gds.sha256
	python3 scripts/merge_gds.py $(RESULTS)/final.def $@ > $(LOGS)/gds.log 2>&1 || { cat $(LOGS)/gds.log; exit 1; }
	@tail -2 $(LOGS)/gds.log

synth: $(SYNTH_DIR)/synth.v

# the inverters whose input is a flop's output in the synthesized netlist, by what they drive
# and by fanout: a measurement for the run records, which fails on a netlist that it can't read
inverters: $(SYNTH_DIR)/synth.v
	@mkdir -p $(REPORTS)
	python3 scripts/inverter_census.py $(SYNTH_DIR)/synth.v $(TARGET_LEFS) --detail $(REPORTS)/synth_inverters.tsv
	@mkdir -p $(LOGS)
	@if python3 scripts/inverter_census.py tests/cases/census_unknown_cell.v $(TARGET_LEFS) > $(LOGS)/census_case.log 2>&1; then \
		$(call must_fail,tests/cases/census_unknown_cell.v,$(LOGS)/census_case.log,FAIL cells not in the LEF files)
floorplan: $(RESULTS)/floorplan.odb
place: $(RESULTS)/place.odb
scan: $(RESULTS)/scan.odb
cts: $(RESULTS)/cts.odb
global-route: $(RESULTS)/global_route.odb
route: $(RESULTS)/route.odb
eco: $(RESULTS)/eco.odb
gds: $(RESULTS)/final.gds

# the same count on the routed netlist, with the readers behind buffers in place of the buffers
inverters-routed: $(RESULTS)/eco.odb
	@mkdir -p $(REPORTS)
	python3 scripts/inverter_census.py $(RESULTS)/final.v $(TARGET_LEFS) --through-buffers \
		--detail $(REPORTS)/final_inverters.tsv

# chain rules on the scan netlist, and on a bad case that must fail
ifneq ($(filter 1 2 3 4,$(ECO)),)
CHAIN_NETLIST := $(RESULTS)/final.v
else
CHAIN_NETLIST := $(RESULTS)/scan.v
endif
check-chains: $(patsubst %.v,%.odb,$(subst final.v,eco.v,$(CHAIN_NETLIST)))
	python3 scripts/check_chains.py $(RESULTS)/scan_chains.txt $(CHAIN_NETLIST)
	@for case in tests/cases/chains_*.txt; do \
		if python3 scripts/check_chains.py $$case > $(LOGS)/$$(basename $$case).log 2>&1; then \
			echo "$$case passed but must fail"; exit 1; \
		else echo "$$case fails as it should: $$(grep FAIL $(LOGS)/$$(basename $$case).log | head -1)"; fi; \
	done

# routed slack and router markers against the pending list, where a miss stands in a row with its figure,
# and bad cases that must fail: a hold miss, unrouted nets, and a row whose figure is smaller than the miss
check-route: $(RESULTS)/eco.odb
	python3 scripts/check_route.py $(REPORTS)/eco_summary.rpt $(REPORTS)/eco_drc.rpt signoff/pending
	@if python3 scripts/check_route.py tests/cases/route_summary_hold_miss.rpt tests/cases/route_drc_clean.rpt \
		tests/cases/route_pending_empty.txt > $(LOGS)/route_case.log 2>&1; then \
		echo "tests/cases/route_summary_hold_miss.rpt passed but must fail"; exit 1; \
	else echo "tests/cases/route_summary_hold_miss.rpt fails as it should: $$(grep FAIL $(LOGS)/route_case.log | head -1)"; fi
	@if python3 scripts/check_route.py tests/cases/route_summary_unrouted.rpt tests/cases/route_drc_clean.rpt \
		tests/cases/route_pending_empty.txt > $(LOGS)/route_unrouted_case.log 2>&1; then \
		echo "tests/cases/route_summary_unrouted.rpt passed but must fail"; exit 1; \
	else echo "tests/cases/route_summary_unrouted.rpt fails as it should: $$(grep FAIL $(LOGS)/route_unrouted_case.log | head -1)"; fi
	@if python3 scripts/check_route.py tests/cases/route_summary_hold_miss.rpt tests/cases/route_drc_clean.rpt \
		tests/cases/pending_route_hold_smaller.txt > $(LOGS)/route_pending_case.log 2>&1; then \
		$(call must_fail,tests/cases/pending_route_hold_smaller.txt,$(LOGS)/route_pending_case.log,FAIL route_hold_func_FF is missed by -4.0 ps$(comma) more than its row)

# SLVT share and hold-buffer area of the routed design against the scan netlist's layout, where a miss
# stands in a row with its figure, and three bad cases that must fail: SLVT-heavy cells, added buffers
# that hold repair did not name, and a row whose SLVT figure is smaller than the share
TARGET_LEFS := $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef $(FLOW_HOME)/platforms/asap7/lef/fakeram7_256x32.lef
check-targets: $(RESULTS)/eco.odb
	python3 scripts/check_targets.py $(RESULTS)/final.def $(PLACE_RESULTS)/scan.def signoff/pending $(TARGET_LEFS)
	@if python3 scripts/check_targets.py tests/cases/targets_slvt_heavy.def tests/cases/targets_slvt_heavy.def \
		tests/cases/route_pending_empty.txt $(TARGET_LEFS) > $(LOGS)/targets_case.log 2>&1; then \
		$(call must_fail,tests/cases/targets_slvt_heavy.def,$(LOGS)/targets_case.log,FAIL slvt_share)
	@if python3 scripts/check_targets.py tests/cases/targets_hold_heavy.def tests/cases/targets_hold_reference.def \
		tests/cases/route_pending_empty.txt $(TARGET_LEFS) > $(LOGS)/targets_hold_case.log 2>&1; then \
		$(call must_fail,tests/cases/targets_hold_heavy.def,$(LOGS)/targets_hold_case.log,FAIL hold_buffer_area)
	@if python3 scripts/check_targets.py tests/cases/targets_slvt_heavy.def tests/cases/targets_slvt_heavy.def \
		tests/cases/pending_slvt_smaller.txt $(TARGET_LEFS) > $(LOGS)/targets_pending_case.log 2>&1; then \
		$(call must_fail,tests/cases/pending_slvt_smaller.txt,$(LOGS)/targets_pending_case.log,FAIL slvt_share is missed at 75.0 %$(comma) more than its row)

# the checks below read the results as they are and build nothing; their files go to CHECKS
CHECKS ?= $(STAGE_BUILD)/checks
CHECKS_DIR := $(abspath $(CHECKS))
CHECK_THREADS ?= 4
EQUIVALENCE_WALL ?= 1500
PLATFORM_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell

define need_files
	@for file in $(1); do test -f $$file || { echo "FAIL $@: no $$file"; exit 1; }; done
endef

# $(call must_fail,NAME,LOG,PATTERN): a bad case has to fail, and for the reason it was made for
define must_fail
	echo "$(1) passed but must fail"; exit 1; \
	else grep -q "$(3)" $(2) || { echo "$(1) failed without \"$(3)\", see $(2)"; exit 1; }; \
	echo "$(1) fails as it should: $$(grep -m1 "$(3)" $(2))"; fi
endef

# the routed netlist against the RTL, in function mode; EQUIVALENCE_NETLIST=$(SYNTH_DIR)/synth.v
# proves the synthesized netlist before any layout
EQUIVALENCE_NETLIST ?= $(RESULTS)/final.v
equivalence: $(RTL_READY)
	$(call need_files,$(EQUIVALENCE_NETLIST) $(RTL_FILES))
	TOP=$(TOP) SDC=$(SDC) THREADS=$(CHECK_THREADS) WALL=$(EQUIVALENCE_WALL) \
		$(EQUIVALENCE) $(CHECKS_DIR)/equivalence $(EQUIVALENCE_NETLIST) $(RTL_FILES)

# copies of the routed netlist that must be proved different (exit 1): one with the buffer of an
# output port turned into an inverter, and one with an AND2x2 in the data cone of the tile loader's
# pixel_ready flop turned into an OR2x2
equivalence-case:
	$(call need_files,$(RESULTS)/final.v $(RTL_FILES))
	@mkdir -p $(CHECKS_DIR)/cases
	python3 scripts/damage.py port $(RESULTS)/final.v summary_valid $(CHECKS_DIR)/cases/final_port.v
	@status=0; TOP=$(TOP) SDC=$(SDC) THREADS=$(CHECK_THREADS) WALL=$(EQUIVALENCE_WALL) \
		$(EQUIVALENCE) $(CHECKS_DIR)/equivalence_port $(CHECKS_DIR)/cases/final_port.v $(RTL_FILES) \
		> $(CHECKS_DIR)/equivalence_port.log 2>&1 || status=$$?; \
	tail -3 $(CHECKS_DIR)/equivalence_port.log; \
	if [ $$status = 1 ]; then echo "the damaged netlist fails as it should: not equivalent"; \
	else echo "FAIL: the damaged netlist gave exit $$status, not a proven difference"; exit 1; fi

equivalence-gate-case:
	$(call need_files,$(RESULTS)/final.v $(RTL_FILES))
	@mkdir -p $(CHECKS_DIR)/cases
	python3 scripts/damage.py gate $(RESULTS)/final.v u_tile_loader.pixel_ready $(CHECKS_DIR)/cases/final_gate.v
	@status=0; TOP=$(TOP) SDC=$(SDC) THREADS=$(CHECK_THREADS) WALL=$(EQUIVALENCE_WALL) \
		$(EQUIVALENCE) $(CHECKS_DIR)/equivalence_gate $(CHECKS_DIR)/cases/final_gate.v $(RTL_FILES) \
		> $(CHECKS_DIR)/equivalence_gate.log 2>&1 || status=$$?; \
	tail -3 $(CHECKS_DIR)/equivalence_gate.log; \
	if [ $$status = 1 ]; then echo "the damaged netlist fails as it should: not equivalent"; \
	else echo "FAIL: the damaged netlist gave exit $$status, not a proven difference"; exit 1; fi

# every chain shifted in shift mode on the routed netlist, then a chain description with two
# flops swapped and a netlist with a chain cut, which must fail
SCAN_SHIFT := $(CHECKS_DIR)/scan_shift
SCAN_SHIFT_MODELS = $(SCAN_SHIFT)/cells_R.v $(SCAN_SHIFT)/cells_L.v $(SCAN_SHIFT)/cells_SL.v tests/models/macros.v
scan-shift:
	$(call need_files,$(RESULTS)/final.v $(RESULTS)/scan_chains.txt)
	@mkdir -p $(SCAN_SHIFT)
	python3 scripts/cell_models.py $(PLATFORM_MODELS) $(SCAN_SHIFT)
	python3 scripts/netlist_copy.py $(RESULTS)/final.v $(SCAN_SHIFT)/final.v
	python3 scripts/scan_shift_bench.py $(RESULTS)/scan_chains.txt $(SCAN_SHIFT)/scan_shift_tb.sv
	@$(call simulate_netlist,scan_shift_tb,$(SCAN_SHIFT_MODELS) $(SCAN_SHIFT)/final.v $(SCAN_SHIFT)/scan_shift_tb.sv,$(SCAN_SHIFT)/sim.log) \
		|| { grep -h "FAIL\|rror" $(SCAN_SHIFT)/sim.log | head -20; echo "FAIL scan-shift, see $(SCAN_SHIFT)/sim.log"; exit 1; }
	@grep "^scan_shift: PASS" $(SCAN_SHIFT)/sim.log || { echo "FAIL scan-shift: no result in $(SCAN_SHIFT)/sim.log"; exit 1; }
	python3 scripts/damage.py swap $(RESULTS)/scan_chains.txt $(SCAN_SHIFT)/chains_swapped.txt
	python3 scripts/scan_shift_bench.py $(SCAN_SHIFT)/chains_swapped.txt $(SCAN_SHIFT)/swapped_tb.sv
	@if $(call simulate_netlist,scan_shift_tb,$(SCAN_SHIFT_MODELS) $(SCAN_SHIFT)/final.v $(SCAN_SHIFT)/swapped_tb.sv,$(SCAN_SHIFT)/swapped.log); then \
		$(call must_fail,swapped chain description,$(SCAN_SHIFT)/swapped.log,FAIL chain 3 position)
	python3 scripts/damage.py cut $(SCAN_SHIFT)/final.v $(RESULTS)/scan_chains.txt $(SCAN_SHIFT)/final_cut.v
	@if $(call simulate_netlist,scan_shift_tb,$(SCAN_SHIFT_MODELS) $(SCAN_SHIFT)/final_cut.v $(SCAN_SHIFT)/scan_shift_tb.sv,$(SCAN_SHIFT)/cut.log); then \
		$(call must_fail,netlist with chain 5 cut,$(SCAN_SHIFT)/cut.log,FAIL scan_out\[5\])

# no unknown control output after both resets, on the RTL, then on a copy with a reset removed
X_CHECK := $(CHECKS_DIR)/x_check
# the benches include the block's harness from tests/harness
HARNESS := tests/harness/platypus_pal_harness.svh
SIM_INCLUDES := -I $(dir $(HARNESS))
X_CHECK_FILES = tests/models/cells.v tests/models/macros.v tests/x_check/x_check_tb.sv
# the four-lane packer of releases 1.3 and 1.4 has ports that the committed case lacks, so their case
# is the patched packer with the same reset taken out
ifneq ($(filter 3 4,$(ECO)),)
X_CHECK_CASE := $(X_CHECK)/output_packer_summary_unreset.sv
X_CHECK_PACKER = $(filter %rtl/output_packer.sv,$(RTL_FILES))
else
X_CHECK_CASE := tests/cases/output_packer_summary_unreset.sv
endif
x-check: $(RTL_READY)
	@mkdir -p $(X_CHECK)
ifneq ($(filter 3 4,$(ECO)),)
	sed "/summary_valid <= 1'b0;/d" $(X_CHECK_PACKER) > $(X_CHECK_CASE)
	@! cmp -s $(X_CHECK_PACKER) $(X_CHECK_CASE) || { echo "FAIL x-check: the damaged copy equals the RTL"; exit 1; }
endif
	$(call need_files,$(RTL_FILES) $(X_CHECK_FILES) $(X_CHECK_CASE) $(HARNESS))
	@if $(call simulate_rtl,x_check_tb,$(patsubst %rtl/output_packer.sv,$(X_CHECK_CASE),$(RTL_FILES)) $(X_CHECK_FILES),$(X_CHECK)/case.log); then \
		$(call must_fail,$(X_CHECK_CASE),$(X_CHECK)/case.log,FAIL summary_valid)
	@$(call simulate_rtl,x_check_tb,$(RTL_FILES) $(X_CHECK_FILES),$(X_CHECK)/sim.log) \
		|| { grep -h "FAIL\|rror" $(X_CHECK)/sim.log | head -20; echo "FAIL x-check, see $(X_CHECK)/sim.log"; exit 1; }
	@grep "^x_check: PASS" $(X_CHECK)/sim.log || { echo "FAIL x-check: no result in $(X_CHECK)/sim.log"; exit 1; }

# the register port's write acknowledges and reset values on the RTL, with the control reset
# released no later than the core reset, then a copy that decodes the COMMIT write at STATUS,
# which must fail
REGISTER_ACK := $(CHECKS_DIR)/register_ack
REGISTER_ACK_FILES = tests/models/cells.v tests/models/macros.v tests/register_ack/register_ack_tb.sv
REGISTER_ACK_CASE := $(REGISTER_ACK)/register_bank_commit_at_status.sv
REGISTER_BANK = $(filter %rtl/register_bank.sv,$(RTL_FILES))
register-ack: $(RTL_READY)
	$(call need_files,$(RTL_FILES) $(REGISTER_ACK_FILES) $(HARNESS))
	@mkdir -p $(REGISTER_ACK)
	sed "/write_commit = /s/8'h02/8'h01/" $(REGISTER_BANK) > $(REGISTER_ACK_CASE)
	@! cmp -s $(REGISTER_BANK) $(REGISTER_ACK_CASE) || { echo "FAIL register-ack: the damaged copy equals the RTL"; exit 1; }
	@if $(call simulate_rtl,register_ack_tb,$(patsubst %rtl/register_bank.sv,$(REGISTER_ACK_CASE),$(RTL_FILES)) $(REGISTER_ACK_FILES),$(REGISTER_ACK)/case.log); then \
		$(call must_fail,$(REGISTER_ACK_CASE),$(REGISTER_ACK)/case.log,FAIL STATUS after a write to it)
	@$(call simulate_rtl,register_ack_tb,$(RTL_FILES) $(REGISTER_ACK_FILES),$(REGISTER_ACK)/sim.log) \
		|| { grep -h "FAIL\|rror" $(REGISTER_ACK)/sim.log | head -20; echo "FAIL register-ack, see $(REGISTER_ACK)/sim.log"; exit 1; }
	@grep "^register_ack: PASS" $(REGISTER_ACK)/sim.log || { echo "FAIL register-ack: no result in $(REGISTER_ACK)/sim.log"; exit 1; }

# the power-up reset order: both pins low from time zero, released core first, control first or
# together, each at its minimum length; each order from X in four states, then from drawn power-up
# states; release 1.0's RTL fails the core-first order, and with ECO=1 that run must fail too
RESET_ORDER := $(CHECKS_DIR)/reset_order
RESET_ORDER_FILES = tests/models/cells.v tests/models/macros.v tests/reset_order/reset_order_tb.sv
RESET_ORDER_SEEDS ?= 400
register-reset-order: $(RTL_READY)
	$(call need_files,$(RTL_FILES) $(RESET_ORDER_FILES) $(HARNESS))
	@mkdir -p $(RESET_ORDER)
	@status=0; for order in 0 1 2; do \
		$(call simulate_rtl_set,reset_order_tb,RELEASE_ORDER=$$order,$(RTL_FILES) $(RESET_ORDER_FILES),$(RESET_ORDER)/order_$$order.log) \
			|| status=1; \
		grep -h "^FAIL" $(RESET_ORDER)/order_$$order.log | head -3; \
		grep -q "^reset_order: PASS" $(RESET_ORDER)/order_$$order.log || status=1; \
		echo "order $$order from X: $$(grep -h "^reset_order" $(RESET_ORDER)/order_$$order.log || echo no result)"; \
		$(call drawn_states,rtl,$(RESET_ORDER)/drawn_$$order,reset_order_tb,1,$(RESET_ORDER_SEEDS),RELEASE_ORDER=$$order,,$(RTL_FILES) $(RESET_ORDER_FILES)) \
			|| status=1; \
	done; \
	if [ $$status = 0 ]; then echo "register_reset_order: PASS, 3 orders from X and $$((3 * $(RESET_ORDER_SEEDS))) drawn power-up states"; \
	else echo "register_reset_order: FAIL"; exit 1; fi
ifneq ($(filter 1 2 3 4,$(ECO)),)
	@if $(call simulate_rtl_set,reset_order_tb,RELEASE_ORDER=0,$(FROZEN_RTL_FILES) $(RESET_ORDER_FILES),$(RESET_ORDER)/frozen.log); then \
		$(call must_fail,release 1.0's RTL in the core-first order,$(RESET_ORDER)/frozen.log,FAIL register)
endif

# the same bench on the routed netlist with the platform's cell models: each order from X, then
# from drawn states of every flop; with ECO=1, release 1.0's netlist must fail the core-first order
RESET_ORDER_NETLIST := $(CHECKS_DIR)/reset_order_netlist
RESET_ORDER_NETLIST_SEEDS ?= 100
NETLIST_MODELS = $(RESET_ORDER_NETLIST)/cells_R.v $(RESET_ORDER_NETLIST)/cells_L.v $(RESET_ORDER_NETLIST)/cells_SL.v \
	tests/models/macros.v
register-reset-order-netlist:
	$(call need_files,$(RESULTS)/final.v tests/reset_order/reset_order_tb.sv $(HARNESS))
	@mkdir -p $(RESET_ORDER_NETLIST)
	python3 scripts/cell_models.py $(PLATFORM_MODELS) $(RESET_ORDER_NETLIST)
	python3 scripts/netlist_copy.py $(RESULTS)/final.v $(RESET_ORDER_NETLIST)/final.v
	@status=0; for order in 0 1 2; do \
		$(call simulate_netlist_set,reset_order_tb,RELEASE_ORDER=$$order,$(NETLIST_MODELS) $(RESET_ORDER_NETLIST)/final.v tests/reset_order/reset_order_tb.sv,$(RESET_ORDER_NETLIST)/order_$$order.log) \
			|| status=1; \
		grep -h "^FAIL" $(RESET_ORDER_NETLIST)/order_$$order.log | head -3; \
		grep -q "^reset_order: PASS" $(RESET_ORDER_NETLIST)/order_$$order.log || status=1; \
		echo "order $$order from X: $$(grep -h "^reset_order" $(RESET_ORDER_NETLIST)/order_$$order.log || echo no result)"; \
		$(call drawn_states,netlist,$(RESET_ORDER_NETLIST)/drawn_$$order,reset_order_tb,1,$(RESET_ORDER_NETLIST_SEEDS),RELEASE_ORDER=$$order,,$(NETLIST_MODELS) $(RESET_ORDER_NETLIST)/final.v tests/reset_order/reset_order_tb.sv) \
			|| status=1; \
	done; \
	if [ $$status = 0 ]; then echo "register_reset_order: PASS on $(RESULTS)/final.v, 3 orders from X and $$((3 * $(RESET_ORDER_NETLIST_SEEDS))) drawn power-up states"; \
	else echo "register_reset_order: FAIL on $(RESULTS)/final.v"; exit 1; fi
ifneq ($(filter 1 2 3 4,$(ECO)),)
	python3 scripts/netlist_copy.py $(FROZEN_RESULTS)/final.v $(RESET_ORDER_NETLIST)/frozen.v
	@if $(call simulate_netlist_set,reset_order_tb,RELEASE_ORDER=0,$(NETLIST_MODELS) $(RESET_ORDER_NETLIST)/frozen.v tests/reset_order/reset_order_tb.sv,$(RESET_ORDER_NETLIST)/frozen.log); then \
		$(call must_fail,release 1.0's netlist in the core-first order,$(RESET_ORDER_NETLIST)/frozen.log,FAIL register)
endif

# each reset alone in mid-traffic, an access in the first cycle after each reset, a reset in each
# cycle of a register transfer, then both resets at their minimum lengths from drawn start states;
# release 1.0's RTL fails the core reset in each core cycle of a transfer, which must show
RESET_CASES := $(CHECKS_DIR)/reset_cases
RESET_CASES_FILES = tests/models/cells.v tests/models/macros.v tests/reset_cases/reset_cases_tb.sv
RESET_CASES_SEEDS ?= 400
reset-cases: $(RTL_READY)
	$(call need_files,$(RTL_FILES) $(RESET_CASES_FILES) $(HARNESS))
	@mkdir -p $(RESET_CASES)
	@$(call simulate_rtl,reset_cases_tb,$(RTL_FILES) $(RESET_CASES_FILES),$(RESET_CASES)/sim.log) \
		|| { grep -h "^FAIL\|rror" $(RESET_CASES)/sim.log | head -20; echo "FAIL reset-cases, see $(RESET_CASES)/sim.log"; exit 1; }
	@grep "^reset_cases: PASS" $(RESET_CASES)/sim.log || { echo "FAIL reset-cases: no result in $(RESET_CASES)/sim.log"; exit 1; }
	@$(call drawn_states,rtl,$(RESET_CASES)/drawn,reset_cases_tb,1,$(RESET_CASES_SEEDS),,+case=minimum,$(RTL_FILES) $(RESET_CASES_FILES))
	@echo "reset_cases: PASS, every case and $(RESET_CASES_SEEDS) drawn start states at the minimum lengths"
ifneq ($(filter 1 2 3 4,$(ECO)),)
	@if $(call simulate_rtl,reset_cases_tb,+case=core_sweep $(FROZEN_RTL_FILES) $(RESET_CASES_FILES),$(RESET_CASES)/frozen.log); then \
		$(call must_fail,release 1.0's RTL with a core reset in each core cycle of a transfer,$(RESET_CASES)/frozen.log,FAIL core reset in each core cycle)
endif

# the unit interval at full rate, between consecutive header beats, on the RTL at four and at two
# lanes with the RTL's own assertions on; release 1.2's RTL at four lanes must fail
LANE_INTERVAL := $(CHECKS_DIR)/lane_interval
LANE_INTERVAL_FILES = tests/models/cells.v tests/models/macros.v tb/pal_model_pkg.sv tb/pal_stimulus_pkg.sv \
	tests/lane_interval/lane_interval_tb.sv
LANE_INTERVAL_RUNS := screen single escape_all escape_top escape_bottom unsuitable mix alternate bands
LANE_INTERVAL_SEEDS := 1 2
lane-interval: $(RTL_READY) $(if $(filter 3 4,$(ECO)),release-1.1-rtl)
	$(call need_files,$(RTL_FILES) $(LANE_INTERVAL_FILES))
	@mkdir -p $(LANE_INTERVAL)
	@status=0; runs=0; for lanes in 4 2; do for run in $(LANE_INTERVAL_RUNS); do for seed in $(LANE_INTERVAL_SEEDS); do \
		log=$(LANE_INTERVAL)/lanes$${lanes}_$${run}_$$seed.log; runs=$$((runs + 1)); \
		$(call simulate_rtl_asserted,lane_interval_tb,LANES=$$lanes,+test=$$run +seed=$$seed $(RTL_FILES) $(LANE_INTERVAL_FILES),$$log) \
			|| status=1; \
		tail -1 $$log | grep -q "^BENCH PASS" || status=1; \
		echo "lanes $$lanes $$run seed $$seed: $$(tail -1 $$log), $$(grep -h "^FIGURE" $$log | cut -d' ' -f2- | tr '\n' ' ')"; \
	done; done; done; \
	longest=$$(cat $(LANE_INTERVAL)/lanes4_*.log | grep -h "^FIGURE unit_interval_max" | cut -d' ' -f3 | sort -n | tail -1); \
	if [ $$status = 0 ]; then echo "lane_interval: PASS, $$runs runs, longest interval at four lanes $$longest cycles"; \
	else echo "lane_interval: FAIL"; exit 1; fi
ifneq ($(filter 3 4,$(ECO)),)
	@if $(call simulate_rtl_asserted,lane_interval_tb,LANES=4,+test=screen +seed=1 $(SYNTH_RTL_FILES) $(LANE_INTERVAL_FILES),$(LANE_INTERVAL)/release_1.2.log) \
		&& tail -1 $(LANE_INTERVAL)/release_1.2.log | grep -q "^BENCH PASS"; then \
		$(call must_fail,release 1.2's RTL at four lanes,$(LANE_INTERVAL)/release_1.2.log,header 296 cycles after)
endif

# no unknown control output after both resets, on the routed netlist with the platform's cell models
X_CHECK_NETLIST := $(CHECKS_DIR)/x_check_netlist
x-check-netlist:
	$(call need_files,$(RESULTS)/final.v tests/x_check/x_check_tb.sv $(HARNESS))
	@mkdir -p $(X_CHECK_NETLIST)
	python3 scripts/cell_models.py $(PLATFORM_MODELS) $(X_CHECK_NETLIST)
	python3 scripts/netlist_copy.py $(RESULTS)/final.v $(X_CHECK_NETLIST)/final.v
	@$(call simulate_netlist,x_check_tb,$(SIM_INCLUDES) $(X_CHECK_NETLIST)/cells_R.v $(X_CHECK_NETLIST)/cells_L.v $(X_CHECK_NETLIST)/cells_SL.v \
		tests/models/macros.v $(X_CHECK_NETLIST)/final.v tests/x_check/x_check_tb.sv,$(X_CHECK_NETLIST)/sim.log) \
		|| { grep -h "FAIL\|rror" $(X_CHECK_NETLIST)/sim.log | head -20; echo "FAIL x-check-netlist, see $(X_CHECK_NETLIST)/sim.log"; exit 1; }
	@grep "^x_check: PASS" $(X_CHECK_NETLIST)/sim.log || { echo "FAIL x-check-netlist: no result in $(X_CHECK_NETLIST)/sim.log"; exit 1; }

# skew of the routed trees at SS and FF, judged against the target, where a miss stands in a row with
# its figure, and bad cases that must fail: a group over the target, a row for a met group, and a row
# whose figure is smaller than the skew
SKEW_REPORTS = $(foreach mode,func shift,$(foreach corner,$(CORNERS),$(REPORTS)/route_clocks_$(mode)_$(corner).rpt))
SKEW_CASE := tests/cases/skew_shift_fall_over.rpt
skew: $(RESULTS)/eco.odb
	@rm -f $(SKEW_REPORTS)
	$(call clock_report,$(RESULTS)/final.def,$(RESULTS)/final.spef,route)
	python3 scripts/check_skew.py --pending signoff/pending $(SKEW_REPORTS)
	@if python3 scripts/check_skew.py --pending signoff/pending $(filter-out %shift_FF.rpt,$(SKEW_REPORTS)) $(SKEW_CASE) \
		> $(LOGS)/skew_case.log 2>&1; then \
		$(call must_fail,$(SKEW_CASE),$(LOGS)/skew_case.log,FAIL fall in shift at FF)
	@{ grep -v "^skew_func_core_SS " signoff/pending; echo "skew_func_core_SS  a row for a group that is met"; } \
		> $(LOGS)/pending_skew_met.txt
	@if python3 scripts/check_skew.py --pending $(LOGS)/pending_skew_met.txt $(SKEW_REPORTS) > $(LOGS)/skew_pending_case.log 2>&1; then \
		$(call must_fail,a pending row for the met core skew,$(LOGS)/skew_pending_case.log,FAIL skew_func_core_SS is pending but met)
	@if python3 scripts/check_skew.py --pending tests/cases/pending_skew_smaller.txt $(filter-out %shift_FF.rpt,$(SKEW_REPORTS)) \
		$(SKEW_CASE) > $(LOGS)/skew_figure_case.log 2>&1; then \
		$(call must_fail,tests/cases/pending_skew_smaller.txt,$(LOGS)/skew_figure_case.log,FAIL skew_shift_fall_FF: skew 61.3 ps$(comma) more than its row)

# the block's own margins for the chip's flat timing, on internal paths of the routed layout, with
# port paths listed beside them, in sign-off's parasitics and timer: an extraction of the final DEF of
# its own with the kit's via resistance, then openroad, one mode and corner a session, the four side
# by side, since each takes one core; then a bad case, a report of wires
# extracted otherwise and, from release 1.4 on, release 1.3's layout, whose SRAM input keeps 9.4 ps
# at func FF, each of which must fail
BLOCK_SETUP_MARGIN := 10
BLOCK_HOLD_MARGIN := 10
MARGIN_REPORTS = $(foreach mode,func shift,$(foreach corner,$(CORNERS),$(REPORTS)/route_margins_$(mode)_$(corner).rpt))
MARGIN_CASE := tests/cases/margins_shift_FF_hold_short.rpt
MARGINS := $(CHECKS_DIR)/margins
# $(call margin_report,DEF,SPEF,MODE,CORNER,REPORT,LOG)
margin_report = FLOW_HOME=$(FLOW_HOME) DEF=$(1) SPEF=$(2) MODE=$(3) CORNER=$(4) SDC=$(abspath constraints/$(3).sdc) \
	WIRES="$(KIT_WIRES)" REPORT=$(5) $(call sign_off_timer,scripts/margin_paths.tcl,$(6))
margins: $(RESULTS)/eco.odb
	@rm -f $(MARGIN_REPORTS)
	@mkdir -p $(MARGINS)
	$(call extract,$(RESULTS)/final.def,$(MARGINS)/final.spef,$(MARGINS)/extract.log)
	@pids=; for mode in func shift; do for corner in $(CORNERS); do \
		$(call margin_report,$(RESULTS)/final.def,$(MARGINS)/final.spef,$$mode,$$corner,$(REPORTS)/route_margins_$${mode}_$$corner.rpt,$(LOGS)/route_margins_$${mode}_$$corner.log) & \
		pids="$$pids $$!"; done; done; status=0; for pid in $$pids; do wait $$pid || status=1; done; \
		[ $$status = 0 ] || { echo "FAIL margins: a timing session failed, see $(LOGS)/route_margins_*.log"; exit 1; }
	python3 scripts/check_margins.py $(BLOCK_SETUP_MARGIN) $(BLOCK_HOLD_MARGIN) $(MARGIN_REPORTS)
	@if python3 scripts/check_margins.py $(BLOCK_SETUP_MARGIN) $(BLOCK_HOLD_MARGIN) \
		$(filter-out %shift_FF.rpt,$(MARGIN_REPORTS)) $(MARGIN_CASE) > $(LOGS)/margins_case.log 2>&1; then \
		$(call must_fail,$(MARGIN_CASE),$(LOGS)/margins_case.log,FAIL hold in shift at FF)
	@sed '1s/, kit via resistance$$//' $(REPORTS)/route_margins_func_FF.rpt > $(MARGINS)/func_FF_other_wires.rpt
	@! cmp -s $(REPORTS)/route_margins_func_FF.rpt $(MARGINS)/func_FF_other_wires.rpt \
		|| { echo "FAIL margins: the case's heading equals the report's"; exit 1; }
	@if python3 scripts/check_margins.py $(BLOCK_SETUP_MARGIN) $(BLOCK_HOLD_MARGIN) \
		$(filter-out %func_FF.rpt,$(MARGIN_REPORTS)) $(MARGINS)/func_FF_other_wires.rpt > $(MARGINS)/other_wires.log 2>&1; then \
		$(call must_fail,a report of wires without the kit's via resistance,$(MARGINS)/other_wires.log,not extracted with the kit's via resistance)
ifeq ($(ECO),4)
	$(call extract,$(BUILD)/eco3/results/final.def,$(MARGINS)/release_1.3.spef,$(MARGINS)/release_1.3_extract.log)
	@$(call margin_report,$(BUILD)/eco3/results/final.def,$(MARGINS)/release_1.3.spef,func,FF,$(MARGINS)/release_1.3_func_FF.rpt,$(MARGINS)/release_1.3_func_FF.log)
	@if python3 scripts/check_margins.py $(BLOCK_SETUP_MARGIN) $(BLOCK_HOLD_MARGIN) \
		$(filter-out %func_FF.rpt,$(MARGIN_REPORTS)) $(MARGINS)/release_1.3_func_FF.rpt > $(MARGINS)/release_1.3.log 2>&1; then \
		$(call must_fail,release 1.3's layout,$(MARGINS)/release_1.3.log,FAIL hold in func at FF)
endif

early: $(PLACE_READY)
	signoff run signoff/platypus_pal.toml --early $(PLACE_RESULTS)/place.def --out $(BUILD)/signoff-early

# supplies and macros of the routed layout, by the sign-off command's own checks
layout-checks: $(RESULTS)/final.gds
	signoff run $(SIGNOFF_CONFIG) --only grid,macros -j $(NUM_CORES) --out $(STAGE_BUILD)/signoff-layout

signoff-timing: $(RESULTS)/final.gds
	signoff run $(SIGNOFF_CONFIG) --only slack,electrical --out $(STAGE_BUILD)/signoff-timing

# floorplan check on the placed layout, and on a bad case that must fail
check-floorplan: $(PLACE_READY)
	python3 scripts/check_floorplan.py $(PLACE_RESULTS)/place.def flow/config.mk flow/pin_order.txt
	@grep -v '^#' signoff/power_sources.toml > $(LOGS)/power_sources.committed
	@grep -v '^#' $(PLACE_RESULTS)/power_sources.toml > $(LOGS)/power_sources.flow
	@if cmp -s $(LOGS)/power_sources.committed $(LOGS)/power_sources.flow; \
		then echo "signoff/power_sources.toml matches the floorplan's bumps"; \
		else echo "FAIL: signoff/power_sources.toml differs from $(PLACE_RESULTS)/power_sources.toml"; exit 1; fi
	@for case in tests/cases/floorplan_*.def; do \
		if python3 scripts/check_floorplan.py $$case flow/config.mk flow/pin_order.txt > $(LOGS)/$$(basename $$case).log 2>&1; then \
			echo "$$case passed but must fail"; exit 1; \
		else echo "$$case fails as it should: $$(grep FAIL $(LOGS)/$$(basename $$case).log | head -1)"; fi; \
	done

# each SRAM's counted power in the sign-off runs of both workloads, and a bad case that must fail
SIGNOFF_RUNS ?= $(STAGE_BUILD)
macro-power:
	python3 scripts/macro_power.py $(SIGNOFF_RUNS)/signoff-func/power/instances.tsv signoff/power_func.toml
	python3 scripts/macro_power.py $(SIGNOFF_RUNS)/signoff-shift/power/instances.tsv signoff/power_shift.toml
	@if python3 scripts/macro_power.py tests/cases/power_instances_short.tsv signoff/power_func.toml \
		> $(LOGS)/macro_power_case.log 2>&1; then \
		echo "tests/cases/power_instances_short.tsv passed but must fail"; exit 1; \
	else echo "tests/cases/power_instances_short.tsv fails as it should: $$(grep -m1 FAIL $(LOGS)/macro_power_case.log)"; fi

# the bump feed points for sign-off's IR check, committed in signoff/
power-sources: $(RESULTS)/floorplan.odb
	{ echo "# generated by flow/bump_sources.py from the floorplan DEF (make power-sources)"; \
		cat $(RESULTS)/power_sources.toml; } > signoff/power_sources.toml

# hand-off views of the routed layout; the LEF and the Liberty files are committed in views/
# and sign-off compares them with the ones built here
VIEWS := $(abspath $(STAGE_BUILD)/views)
TECH_LEF := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
VIEW_SCRIPTS := scripts/views_physical.tcl scripts/abstract_lef.py scripts/abstract_read.tcl \
	scripts/chain_description.py scripts/south_pins.py scripts/view_timing.tcl scripts/delivered_sdc.py \
	scripts/merge_liberty.py
VIEW_INPUTS = $(RESULTS)/eco.odb $(RESULTS)/final.def $(RESULTS)/final.v $(RESULTS)/final.spef \
	$(RESULTS)/gds.sha256 $(RESULTS)/scan_chains.txt $(SDC) $(SHIFT_SDC) flow/config.mk flow/libraries.tcl \
	flow/parasitics.tcl $(VIEW_SCRIPTS)
$(VIEWS)/inputs.sha256: FORCE $(RESULTS)/final.gds
	$(call input_hash,$(VIEW_INPUTS),$(TOP))

$(VIEWS)/views.done: $(VIEWS)/inputs.sha256
	@rm -f $@
	@mkdir -p $(VIEWS)/gds $(VIEWS)/lef $(VIEWS)/pins $(VIEWS)/scan $(LOGS)
	cp $(RESULTS)/final.gds $(VIEWS)/gds/platypus_pal.gds
	RESULTS=$(RESULTS) VIEWS=$(VIEWS) $(call layout,scripts/views_physical.tcl,$(LOGS)/views_physical.log)
	@grep -h "^views:" $(LOGS)/views_physical.log
	python3 scripts/abstract_lef.py $(RESULTS)/final.def $(TECH_LEF) flow/config.mk $(VIEWS)/lef/platypus_pal.lef
	LEF=$(VIEWS)/lef/platypus_pal.lef $(call layout,scripts/abstract_read.tcl,$(LOGS)/abstract_read.log)
	@! grep -h "WARNING\|ERROR" $(LOGS)/abstract_read.log
	@grep -h "^abstract_read:" $(LOGS)/abstract_read.log
	python3 scripts/chain_description.py $(RESULTS)/scan_chains.txt $(RESULTS)/final.v $(VIEWS)/scan/platypus_pal_chains.txt
	python3 scripts/south_pins.py $(RESULTS)/final.def $(VIEWS)/pins/platypus_pal_south_pins.txt
	$(view_timing)
	@touch $@

# the delivered constraints of each mode and corner, each proved against the project's SDC in its own
# session, and the Liberty models, one corner a session, read back by the open timer and by Yosys
define view_timing
	@mkdir -p $(VIEWS)/timing $(VIEWS)/lib $(VIEWS)/sdc
	@for step in sdc model; do for mode in func shift; do for corner in $(CORNERS); do \
		log=$(VIEWS)/timing/$${step}_$${mode}_$$corner.log; \
		FLOW_HOME=$(FLOW_HOME) STEP=$$step MODE=$$mode CORNER=$$corner DEF=$(RESULTS)/final.def \
		SPEF=$(RESULTS)/final.spef SDC=$(abspath constraints/$$mode.sdc) OUT=$(VIEWS)/timing \
		$(call layout,scripts/view_timing.tcl,$$log) || { grep -h "^FAIL\|rror" $$log; exit 1; }; \
		grep -h "^view_timing\|^reference" $$log; \
	done; done; done
	@for corner in $(CORNERS); do python3 scripts/merge_liberty.py $(VIEWS)/timing $$corner || exit 1; done
	@for corner in $(CORNERS); do lib=$(VIEWS)/timing/platypus_pal_$$corner.lib; log=$(VIEWS)/timing/read_$$corner.log; \
		printf 'read_liberty %s\nputs "sta read [llength [get_lib_cells */platypus_pal]] cell"\n' $$lib \
			| sta -no_init -no_splash > $$log 2>&1; \
		yosys -p "read_liberty -lib $$lib" >> $$log 2>&1; \
		grep -q "^sta read 1 cell" $$log && grep -q "Imported 1 cell types" $$log && ! grep -qi "warning\|error" $$log \
			|| { echo "FAIL views: $$lib is not read cleanly, see $$log"; exit 1; }; \
		echo "$$lib read by the open timer and by Yosys"; done
	cp $(VIEWS)/timing/platypus_pal_SS.lib $(VIEWS)/timing/platypus_pal_FF.lib $(VIEWS)/lib/
	cp $(foreach mode,func shift,$(foreach corner,$(CORNERS),$(VIEWS)/timing/platypus_pal_$(mode)_$(corner).sdc)) $(VIEWS)/sdc/
endef

$(VIEWS)/views.done: NUM_CORES := $(CHECK_THREADS)
views: $(VIEWS)/views.done

# the LEF, the netlist, the DEF and the pin-order file against each other, and a LEF with a
# pin moved by three tracks, which must fail
PIN_VIEWS = $(VIEWS)/netlist/platypus_pal.v $(RESULTS)/final.def $(VIEWS)/pins/platypus_pal_south_pins.txt
check-pins:
	$(call need_files,$(VIEWS)/views.done $(VIEWS)/lef/platypus_pal.lef $(PIN_VIEWS))
	@mkdir -p $(VIEWS)/cases $(LOGS)
	python3 scripts/check_pins.py $(VIEWS)/lef/platypus_pal.lef $(PIN_VIEWS)
	python3 scripts/damage_lef.py $(VIEWS)/lef/platypus_pal.lef index_valid 3 $(VIEWS)/cases/platypus_pal_moved_pin.lef
	@if python3 scripts/check_pins.py $(VIEWS)/cases/platypus_pal_moved_pin.lef $(PIN_VIEWS) > $(LOGS)/check_pins_case.log 2>&1; then \
		$(call must_fail,$(VIEWS)/cases/platypus_pal_moved_pin.lef,$(LOGS)/check_pins_case.log,FAIL pin index_valid)

# the models against flat timing of the routed netlist in a one-instance harness at SS and FF, judged
# with 60 ps edges at the inputs and reported with the BUFx4 of the block's constraints, then a model
# with one setup arc 30 ps too large, which must fail. From release 1.2 on the BUFx4 table is judged
# too: a port that misses stands in the release's rows with its figures, release 1.4's in
# signoff/pending and the earlier releases' in their ECO folders; with 1.4, release 1.2's rows and
# the list without scan_in[3] must fail
CHECK_VIEWS = $(CHECKS_DIR)/views
VIEW_ROWS_2 := eco/release_1.2/view_ports.pending
VIEW_ROWS_3 := eco/release_1.3/view_ports.pending
VIEW_ROWS_4 := signoff/pending
VIEW_ROWS = $(VIEW_ROWS_$(ECO))
HARNESS_ENV = FLOW_HOME=$(FLOW_HOME) HARNESS=$(CHECK_VIEWS)/harness.v NETLIST=$(RESULTS)/final.v \
	SPEF=$(RESULTS)/final.spef PORT_SPEF=$(CHECK_VIEWS)/harness_ports.spef
check-views: NUM_CORES := $(CHECK_THREADS)
check-views:
	$(call need_files,$(VIEWS)/views.done $(RESULTS)/final.v $(RESULTS)/final.spef $(foreach corner,$(CORNERS),$(VIEWS)/lib/platypus_pal_$(corner).lib))
	@rm -rf $(CHECK_VIEWS)
	@mkdir -p $(CHECK_VIEWS)/reports $(CHECK_VIEWS)/drivers $(CHECK_VIEWS)/case
	python3 scripts/check_views.py harness $(VIEWS)/timing $(RESULTS)/final.v $(RESULTS)/final.spef $(CHECK_VIEWS) constraints
	@for suffix in "" _drivers; do for mode in func shift; do for corner in $(CORNERS); do for view in model flat; do \
		run=$${mode}_$${corner}_$$view; folder=$$([ -z "$$suffix" ] && echo reports || echo drivers); \
		$(HARNESS_ENV) MODE=$$mode CORNER=$$corner VIEW=$$view SDC=$(CHECK_VIEWS)/harness_$$run$$suffix.sdc \
		LIB=$(VIEWS)/lib/platypus_pal_$$corner.lib REPORT=$(CHECK_VIEWS)/$$folder/$$run.txt \
		$(call layout,scripts/view_harness.tcl,$(CHECK_VIEWS)/$$folder/$$run.log) \
		|| { echo "FAIL check-views: no report of $$run$$suffix, see $(CHECK_VIEWS)/$$folder/$$run.log"; exit 1; }; \
	done; done; done; done
	python3 scripts/check_views.py $(if $(filter 2 3 4,$(ECO)),judge $(CHECK_VIEWS)/check_views_drivers.txt $(VIEW_ROWS),report \
		$(CHECK_VIEWS)/check_views_drivers.txt) $(CHECK_VIEWS)/drivers/*.txt
ifneq ($(filter 2 3 4,$(ECO)),)
	@grep -v "^view_port_scan_in\[3\] " $(VIEW_ROWS) > $(CHECK_VIEWS)/case/pending_without_scan_in_3
	@if python3 scripts/check_views.py judge $(CHECK_VIEWS)/case/check_views_drivers.txt $(CHECK_VIEWS)/case/pending_without_scan_in_3 \
		$(CHECK_VIEWS)/drivers/*.txt > $(CHECK_VIEWS)/case/judge.log 2>&1; then \
		$(call must_fail,the pending list without scan_in[3],$(CHECK_VIEWS)/case/judge.log,FAIL scan in func at SS: scan_in\[3\])
endif
ifeq ($(ECO),4)
	@if python3 scripts/check_views.py judge $(CHECK_VIEWS)/case/check_views_drivers.txt $(VIEW_ROWS_2) \
		$(CHECK_VIEWS)/drivers/*.txt > $(CHECK_VIEWS)/case/judge_rows_1.2.log 2>&1; then \
		$(call must_fail,the pending list of release 1.2,$(CHECK_VIEWS)/case/judge_rows_1.2.log,FAIL view_port_reg_wdata\[14\]: setup misses by -15.49 ps (func SS)$(comma) more than its row)
endif
	python3 scripts/damage_liberty.py $(VIEWS)/lib/platypus_pal_SS.lib pixel_valid 30 $(CHECK_VIEWS)/case/platypus_pal_SS.lib
	@$(HARNESS_ENV) MODE=func CORNER=SS VIEW=model SDC=$(CHECK_VIEWS)/harness_func_SS_model.sdc \
		LIB=$(CHECK_VIEWS)/case/platypus_pal_SS.lib REPORT=$(CHECK_VIEWS)/case/func_SS_model.txt \
		$(call layout,scripts/view_harness.tcl,$(CHECK_VIEWS)/case/func_SS_model.log)
	@if python3 scripts/check_views.py compare $(CHECK_VIEWS)/case/check_views.txt $(CHECK_VIEWS)/case/func_SS_model.txt \
		$(CHECK_VIEWS)/reports/func_SS_flat.txt $(CHECK_VIEWS)/reports/func_FF_*.txt $(CHECK_VIEWS)/reports/shift_*.txt \
		> $(CHECK_VIEWS)/case/compare.log 2>&1; then \
		$(call must_fail,the damaged platypus_pal_SS.lib,$(CHECK_VIEWS)/case/compare.log,FAIL pixel in func at SS: pixel_valid setup)
	python3 scripts/check_views.py compare $(CHECK_VIEWS)/check_views.txt $(CHECK_VIEWS)/reports/*.txt

# release 1.2's spare groups against the plan, then a copy of the layout with one spare input
# untied and one without a group, which must fail, and the committed spare map against the built one
CHECK_SPARES = $(CHECKS_DIR)/spares
check-spares:
	$(call need_files,$(RESULTS)/final.def $(RESULTS)/scan_chains.txt)
	@mkdir -p $(CHECK_SPARES)
	@python3 scripts/check_spares.py $(RESULTS)/final.def $(RESULTS)/scan_chains.txt $(TARGET_LEFS) \
		> $(CHECK_SPARES)/check.log 2>&1; status=$$?; cat $(CHECK_SPARES)/check.log; exit $$status
	python3 scripts/damage.py untie $(RESULTS)/final.def spare_005_nand2 B $(CHECK_SPARES)/untied.def
	@if python3 scripts/check_spares.py $(CHECK_SPARES)/untied.def $(RESULTS)/scan_chains.txt $(TARGET_LEFS) \
		> $(CHECK_SPARES)/untied.log 2>&1; then \
		$(call must_fail,a spare input untied,$(CHECK_SPARES)/untied.log,FAIL spare_005_nand2/B is not tied)
	python3 scripts/damage.py drop-group $(RESULTS)/final.def 050 $(CHECK_SPARES)/no_group.def
	@if python3 scripts/check_spares.py $(CHECK_SPARES)/no_group.def $(RESULTS)/scan_chains.txt $(TARGET_LEFS) \
		> $(CHECK_SPARES)/no_group.log 2>&1; then \
		$(call must_fail,a layout without group 050,$(CHECK_SPARES)/no_group.log,FAIL spacing)
	@cmp -s eco/release_1.2/spares.tsv $(RESULTS)/spares.tsv \
		|| { echo "FAIL check-spares: eco/release_1.2/spares.tsv differs from $(RESULTS)/spares.tsv"; exit 1; }
	@echo "eco/release_1.2/spares.tsv equals the built spare map"
	@tail -1 $(CHECK_SPARES)/check.log

# the routed layout, as committed in doc/layout.png
picture: $(RESULTS)/eco.odb
	QT_QPA_PLATFORM=offscreen DEF=$(RESULTS)/final.def PNG=$(REPORTS)/layout.png \
		openroad -no_init -exit scripts/layout_picture.tcl > $(LOGS)/picture.log 2>&1
	@echo "picture in $(REPORTS)/layout.png"

# the testbench, its mutants and the lock, from the sources alone
function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out $(STAGE_BUILD)/signoff-function

function: $(RTL_READY)

# release 1.0's RTL and testbench are frozen and locked, so CI runs its bench alone and leaves its
# coverage and mutants, which cannot change, to make function and the whole runs
function-bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(STAGE_BUILD)/signoff-function

# continuous integration builds the newest release's chain through detailed routing: release 1.0's
# layout, 1.1's ECO on it, 1.2's ECO on that, 1.3's on 1.2's and 1.4's on 1.3's, and runs 1.4's checks
# with the proof of its netlist (make ci); the checks that only the earlier releases need stay as
# make ci-1.0, make ECO=1 eco-ci, make ECO=2 eco2-ci and make ECO=3 eco3-ci
ifeq ($(ECO),1)
eco-ci: function check-chains check-route check-targets skew margins layout-checks x-check register-ack \
	register-reset-order reset-cases scan-shift x-check-netlist register-reset-order-netlist views check-pins check-views equivalence
else ifeq ($(ECO),2)
eco2-ci: function check-chains check-route check-targets skew margins layout-checks x-check register-ack \
	register-reset-order reset-cases scan-shift x-check-netlist register-reset-order-netlist views check-pins check-views \
	check-spares equivalence
else ifeq ($(ECO),3)
eco3-ci: function lane-interval check-chains check-route check-targets skew margins layout-checks x-check register-ack \
	register-reset-order reset-cases scan-shift x-check-netlist register-reset-order-netlist views check-pins check-views \
	check-spares equivalence
else ifeq ($(ECO),4)
eco4-ci: function lane-interval check-chains check-route check-targets skew margins layout-checks x-check register-ack \
	register-reset-order reset-cases scan-shift x-check-netlist register-reset-order-netlist views check-pins check-views \
	check-spares equivalence
else
ci: check-floorplan early
	$(MAKE) --no-print-directory ECO=4 eco4-ci

ci-1.0: function-bench inverters check-floorplan early check-chains check-route check-targets skew margins layout-checks x-check \
	register-ack scan-shift views check-pins check-views equivalence
endif

# the whole sign-off run of each workload
# RELEASE=1 applies the release bars, which compare the figures with runs/signoff.csv in place of
# recording them, since the sign-off command refuses both in one run
signoff-func signoff-shift: signoff-%: $(SYNTH_DIR)/synth.v $(RESULTS)/final.gds $(VIEWS)/views.done
	signoff run $(SIGNOFF_CONFIG) -D workload=$* -j $(SIGNOFF_THREADS) $(if $(RELEASE),--release,--record) \
		--out $(STAGE_BUILD)/signoff-$*

# both whole runs, then every project check that stands for a target or a requirement, each ending
# in one line; a check's figure is the last line of its log that matches its pattern
SIGNOFF_THREADS ?= 12
SIGNOFF_STEPS := signoff-func=^SIGNOFF signoff-shift=^SIGNOFF check-floorplan=^utilization \
	check-chains=^chains check-route=^check_route: check-targets=^hold_buffer_area skew=^check_skew: \
	margins=^check_margins: scan-shift=^scan_shift:.PASS x-check=^x_check:.PASS register-ack=^register_ack:.PASS \
	macro-power=^macro_power: \
	equivalence=equals.the.RTL equivalence-case=fails.as.it.should \
	equivalence-gate-case=fails.as.it.should check-pins=^check_pins: check-views=^check_views:
ifneq ($(filter 2 3 4,$(ECO)),)
SIGNOFF_STEPS += check-spares=^check_spares:
endif
ifneq ($(filter 3 4,$(ECO)),)
SIGNOFF_STEPS += lane-interval=^lane_interval:.PASS
endif
ifneq ($(filter 1 2 3 4,$(ECO)),)
SIGNOFF_STEPS += register-reset-order=^register_reset_order:.PASS register-reset-order-netlist=^register_reset_order:.PASS \
	reset-cases=^reset_cases:.PASS x-check-netlist=^x_check:.PASS
endif
signoff-checks: $(RESULTS)/final.gds $(VIEWS)/views.done
	@mkdir -p $(LOGS)
	@rm -f $(LOGS)/signoff_summary.txt
	@for step in $(SIGNOFF_STEPS); do \
		name=$${step%%=*}; pattern=$${step#*=}; log=$(LOGS)/signoff_$$name.log; \
		echo "make $$name, log in $$log"; \
		if $(MAKE) --no-print-directory $$name > $$log 2>&1; then verdict=pass; else verdict=FAIL; fi; \
		figure=$$(grep -h "$$pattern" $$log | tail -1 | cut -c1-200); \
		[ -n "$$figure" ] || { [ $$verdict = pass ] && verdict=FAIL; figure="no line matching $$pattern"; }; \
		echo "$$verdict $$name: $$figure" >> $(LOGS)/signoff_summary.txt; \
	done
	@cat $(LOGS)/signoff_summary.txt
	@! grep -q "^FAIL" $(LOGS)/signoff_summary.txt

# release 1.4 is the one signed off; its ECO starts from release 1.3's database, which starts from
# 1.2's, 1.1's and 1.0's, and all are built first; make signoff-1.3, signoff-1.2, signoff-1.1 and
# signoff-1.0 sign off the earlier ones
ifneq ($(ECO),)
signoff: signoff-checks
else
signoff:
	$(MAKE) --no-print-directory ECO=4 signoff-checks

signoff-1.3:
	$(MAKE) --no-print-directory ECO=3 signoff-checks

signoff-1.2:
	$(MAKE) --no-print-directory ECO=2 signoff-checks

signoff-1.1:
	$(MAKE) --no-print-directory ECO=1 signoff-checks

signoff-1.0: signoff-checks
endif

# the release run: make signoff with the release bars on both whole runs
release:
	$(MAKE) --no-print-directory signoff RELEASE=1

clean:
	rm -rf $(SYNTH_DIR) $(RESULTS) $(REPORTS) $(LOGS)
