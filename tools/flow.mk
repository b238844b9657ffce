# synthesis and layout programs; the Makefile names only these variables
SYNTH_TOOL ?= gatesyn
PNR_TOOL ?= laypnr
SYNTH_SCRIPT := tools/synth.tcl
# every file that the synthesis runs read, for the hash of its inputs
SYNTH_SCRIPTS := $(SYNTH_SCRIPT) tools/synth_libraries.tcl

# $(call synthesize,OUT,TOP,FILES,SDC)
synthesize = TOP=$(2) RTL_FILES="$(abspath $(3))" SDC=$(abspath $(4)) OUT=$(1) THREADS=$(NUM_CORES) \
	$(SYNTH_TOOL) $(SYNTH_SCRIPT) > $(1)/synth.log 2>&1

# $(call layout,SCRIPT,LOG)
layout = $(PNR_TOOL) -no_init -no_splash -threads $(NUM_CORES) -exit -log $(2) $(1) > /dev/null

# extractor and timer of the sign-off command, for figures that stand for sign-off's; it reads the
# DEF that the layout program writes
SIGNOFF_TIMER ?= openroad
# $(call sign_off_timer,SCRIPT,LOG)
sign_off_timer = $(SIGNOFF_TIMER) -no_init -no_splash -threads $(NUM_CORES) -exit -log $(2) $(1) > /dev/null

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
	--no-assert $(SIM_INCLUDES) $(2) > $(3) 2>&1

# $(call simulate_netlist,TOP,FILES,LOG): cells without their timing
simulate_netlist = timeout $(SIM_TIMEOUT) $(SIM_TOOL) sim --top $(1) --seed 1 --threads $(CHECK_THREADS) \
	-nospecify $(2) > $(3) 2>&1

# $(call simulate_rtl_set,TOP,PARAMETER=VALUE,FILES,LOG): the same with a parameter of the bench
simulate_rtl_set = timeout $(SIM_TIMEOUT) $(SIM_TOOL) sim --top $(1) -G $(2) --seed 1 --threads $(CHECK_THREADS) \
	--no-assert $(SIM_INCLUDES) $(3) > $(4) 2>&1

# $(call simulate_rtl_asserted,TOP,PARAMETER=VALUE,FILES,LOG): registers start at zero in place of X,
# so that the RTL's own assertions can stay on from time zero
simulate_rtl_asserted = timeout $(SIM_TIMEOUT) $(SIM_TOOL) sim --top $(1) -G $(2) --seed 1 --threads $(CHECK_THREADS) \
	--x-initial 0 $(SIM_INCLUDES) $(3) > $(4) 2>&1

# $(call simulate_netlist_set,TOP,PARAMETER=VALUE,FILES,LOG)
simulate_netlist_set = timeout $(SIM_TIMEOUT) $(SIM_TOOL) sim --top $(1) -G $(2) --seed 1 --threads $(CHECK_THREADS) \
	-nospecify $(SIM_INCLUDES) $(3) > $(4) 2>&1

# $(call drawn_states,rtl|netlist,OUT,TOP,FIRST,LAST,PARAMETER=VALUE,PLUSARGS,FILES): a bench from
# drawn power-up states, each seed a run
drawn_states = DESIGN_TOP=$(TOP) THREADS=$(CHECK_THREADS) SIM_TIMEOUT=$(SIM_TIMEOUT) tools/drawn_states.sh \
	$(1) $(2) $(3) $(4) $(5) $(if $(6),-G $(6)) $(7) $(SIM_INCLUDES) -- $(8)
