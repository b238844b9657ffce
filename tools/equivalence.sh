#!/bin/bash
# usage: equivalence.sh FOLDER NETLIST RTL_FILES..
# environment: TOP, SDC, FLOW_HOME, THREADS, WALL (seconds)
# exits with the checker's code: 0 equivalent, 1 not, 2 and up no answer
set -euo pipefail

out=$1
netlist=$(realpath "$2")
shift 2
rtl_files=$(realpath "$@" | tr '\n' ' ')
sdc=$(realpath "$SDC")
project=$(cd -P "$(dirname "$0")/.." && pwd)
platform=$FLOW_HOME/platforms/asap7

for program in gatesyn eqcheck python3 timeout; do
  command -v $program > /dev/null || { echo "FAIL equivalence: $program is not installed"; exit 5; }
done
[ -f "$netlist" ] || { echo "FAIL equivalence: no netlist $netlist"; exit 5; }

# the checker refuses symbolic links, and inputs beside its job
rm -rf "$out"
mkdir -p "$out/inputs" "$out/synth"
cd -P "$out"

# libraries as synthesis reads them, the SRAMs last
libraries=()
for vt in LVT RVT SLVT; do
  for group in SEQ AO INVBUF OA SIMPLE; do
    libraries+=("$(ls $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib* | sort | head -1)")
  done
done
libraries+=("$platform/lib/NLDM/fakeram_256x128.lib" "$platform/lib/NLDM/fakeram7_256x32.lib")

# synthesis again for its stages, which guide the search
TOP=$TOP RTL_FILES="$rtl_files" SDC=$sdc OUT=$PWD/synth THREADS=$THREADS STAGES=$PWD/inputs/st \
  gatesyn "$project/tools/equivalence_stages.tcl" > synth/synth.log 2>&1 \
  || { tail -5 synth/synth.log; echo "FAIL equivalence: synthesis for the stages failed"; exit 5; }

# reference without the scan outputs
gatesyn ref --top "$TOP" $(printf -- '--lib %s ' "${libraries[@]}") --remove-port scan_out \
  --findings inputs/findings.txt -o inputs/ref.v $rtl_files > ref.log 2>&1 \
  || { tail -5 ref.log; echo "FAIL equivalence: the reference was not written"; exit 5; }

# netlist without fill, decap and tap cells, and with scan_out internal
python3 "$project/scripts/netlist_copy.py" "$netlist" inputs/net.v --remove-port scan_out

# an x of the reference (an index past an end, say) may take any value in the netlist
golden_x=free
if grep -q "^\(x\|undriven\|full_case\|parallel_case\) " inputs/findings.txt; then
  golden_x=dont_care
  echo "equivalence: the reference holds x, so golden_x is dont_care:"
  grep "^\(x\|undriven\|full_case\|parallel_case\) " inputs/findings.txt | sort -u | sed 's/^/  /'
fi

quoted=$(printf "'%s', " "${libraries[@]}")
sed -e "s|@TOP@|$TOP|g" -e "s|@LIBERTY@|${quoted%, }|" -e "s|@THREADS@|$THREADS|" -e "s|@WALL@|$WALL|" -e "s|@GOLDEN_X@|$golden_x|" \
  "$project/tools/equivalence_job.yaml" > job.yaml

# the checker keeps to its budget; the time-out is for a hang
status=0
timeout $((WALL + 300)) eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$?
grep -h "Verdict\|diagnosis" eqcheck.out | sed 's/^\[[^]]*\] \[[^]]*\] \[[^]]*\] //' | cut -c1-300 || true
if [ $status -eq 124 ]; then
  echo "FAIL equivalence: no answer within $((WALL + 300)) s"
  exit 2
fi
if ! grep -q "Verdict: .*(exit $status)" eqcheck.out; then
  echo "FAIL equivalence: exit $status without a verdict that says so"
  exit 5
fi
[ $status -eq 0 ] && echo "equivalence: $netlist equals the RTL"
exit $status
