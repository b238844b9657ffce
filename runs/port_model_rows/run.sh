#!/bin/bash
# The experiment of runs/port_model_rows.rst, not part of the build: release 1.4's models and harness
# (as make ECO=4 views and check-views write and time them, BUFx4 case) from a SPEF given as SPEF,
# in the folder OUT. With SPEF=build/eco4/results/final.spef it gives 1.4's figures again; with the
# SPEF that splice_port_nets.py writes from 1.4's and 1.3's final.spef, those of 1.3's port nets.
# Run from the project's root after make ECO=4 check-views; uses 8 cores.
set -euo pipefail
: "${SPEF:?}" "${OUT:?}"
B=$(pwd)/build/eco4
SPEF=$(realpath "$SPEF")
mkdir -p "$OUT/timing" "$OUT/checks/drivers"
OUT=$(realpath "$OUT")
T=$OUT/timing C=$OUT/checks
cp "$B"/views/timing/ports_*.txt "$B"/views/timing/platypus_pal_*_*.sdc "$T"/
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
for mode in func shift; do for corner in SS FF; do
  STEP=model MODE=$mode CORNER=$corner DEF=$B/results/final.def SPEF=$SPEF SDC=$(pwd)/constraints/$mode.sdc OUT=$T \
    laypnr -no_init -no_splash -threads 2 -exit -log "$T/model_${mode}_$corner.log" scripts/view_timing.tcl > /dev/null &
done; done; wait
for corner in SS FF; do python3 scripts/merge_liberty.py "$T" $corner; done
python3 scripts/check_views.py harness "$T" "$B/results/final.v" "$SPEF" "$C" constraints
for mode in func shift; do for corner in SS FF; do for view in model flat; do run=${mode}_${corner}_$view
  HARNESS=$C/harness.v NETLIST=$B/results/final.v SPEF=$SPEF PORT_SPEF=$C/harness_ports.spef \
  MODE=$mode CORNER=$corner VIEW=$view SDC=$C/harness_${run}_drivers.sdc LIB=$T/platypus_pal_$corner.lib \
  REPORT=$C/drivers/$run.txt laypnr -no_init -no_splash -threads 1 -exit -log "$C/drivers/$run.log" \
    scripts/view_harness.tcl > /dev/null &
done; done; done; wait
python3 scripts/check_views.py report "$C/table.txt" "$C"/drivers/*.txt
