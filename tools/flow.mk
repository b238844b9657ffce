# synthesis and layout programs; the Makefile names only these variables
SYNTH_TOOL ?= gatesyn
PNR_TOOL ?= laypnr
SYNTH_SCRIPT := tools/synth.tcl
# a second run that builds the logic anew around the flops of the first run's netlist, if named
# (tools/synth_rebuild.tcl); with SYNTH_ZONE it builds anew only the inverters behind flops that
# drive logic alone and the cells that read them (attempts 1 and 3 of runs/inverter_recovery.rst)
SYNTH_REBUILD_SCRIPT := tools/synth_rebuild.tcl
SYNTH_ZONE := 1
# every file that the synthesis runs read, for the hash of its inputs
SYNTH_SCRIPTS := $(SYNTH_SCRIPT) tools/synth_libraries.tcl $(SYNTH_REBUILD_SCRIPT) \
	$(if $(SYNTH_ZONE),scripts/inverter_census.py)

# $(call synthesize,OUT,TOP,FILES,SDC): the first run's netlist is kept as synth_first.v, and its
# log as synth.log, to which the second run's log is added
synthesize = TOP=$(2) RTL_FILES="$(abspath $(3))" SDC=$(abspath $(4)) OUT=$(1) THREADS=$(NUM_CORES) \
	$(SYNTH_TOOL) $(SYNTH_SCRIPT) > $(1)/synth.log 2>&1 \
	$(if $(SYNTH_REBUILD_SCRIPT),&& mv $(1)/synth.v $(1)/synth_first.v && echo "second run: $(SYNTH_REBUILD_SCRIPT)" >> $(1)/synth.log \
	$(if $(SYNTH_ZONE),&& python3 scripts/inverter_census.py $(1)/synth_first.v $(TARGET_LEFS) --zone $(1)/zone.txt >> $(1)/synth.log) \
	&& TOP=$(2) NETLIST=$(1)/synth_first.v SDC=$(abspath $(4)) OUT=$(1) THREADS=$(NUM_CORES) \
	$(if $(SYNTH_ZONE),ZONE=$(1)/zone.txt) $(SYNTH_TOOL) $(SYNTH_REBUILD_SCRIPT) >> $(1)/synth.log 2>&1)

# $(call layout,SCRIPT,LOG)
layout = $(PNR_TOOL) -no_init -no_splash -threads $(NUM_CORES) -exit -log $(2) $(1) > /dev/null

# options of the tree builder beyond OpenROAD's: a bound on skew, and no copies of the clock muxes,
# which would bypass the root delays
export CTS_TOOL_ARGS = -max_skew $(CTS_MAX_SKEW) -no_gate_clones

# simulator and equivalence checker of the checks
SIM_TOOL ?= poppy
SIM_TIMEOUT ?= 1200
EQUIVALENCE := tools/equivalence.sh

# $(call simulate_rtl,TOP,FILES,LOG): four states from X; the RTL's own assertions are left
# to the testbench, since they fire on the unknowns before reset
simulate_rtl = timeout $(SIM_TIMEOUT) $(SIM_TOOL) sim --top $(1) --seed 1 --threads $(CHECK_THREADS) \
	--no-assert $(2) > $(3) 2>&1

# $(call simulate_netlist,TOP,FILES,LOG): cells without their timing
simulate_netlist = timeout $(SIM_TIMEOUT) $(SIM_TOOL) sim --top $(1) --seed 1 --threads $(CHECK_THREADS) \
	-nospecify $(2) > $(3) 2>&1
