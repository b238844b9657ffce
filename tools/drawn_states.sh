#!/bin/bash
# usage: drawn_states.sh rtl|netlist OUT BENCH FIRST LAST OPTION.. -- FILES..
# environment: DESIGN_TOP, THREADS (runs side by side), SIM_TIMEOUT (seconds a run)
# runs BENCH once for each seed from FIRST to LAST from a drawn power-up state, prints a line for
# each run that fails and a count, and exits 1 unless every run ends with its bench's PASS line
set -euo pipefail

kind=$1
out=$2
bench=$3
first=$4
last=$5
shift 5
options=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  options+=("$1")
  shift
done
[ "${1:-}" = "--" ] || { echo "FAIL drawn states: no -- before the files"; exit 5; }
shift
files=("$@")

command -v poppy > /dev/null || { echo "FAIL drawn states: poppy is not installed"; exit 5; }
for file in "${files[@]}"; do
  case $file in
    -I|-*) ;;
    *) [ -f "$file" ] || { echo "FAIL drawn states: no $file"; exit 5; } ;;
  esac
done

# the RTL draws every variable of the design in two states; the netlist draws the state of every
# flop's table, since two states run a netlist of this size at a hundredth of the speed
case $kind in
  rtl) mode=(--no-assert) ;;
  netlist) mode=(-nospecify) ;;
  *) echo "FAIL drawn states: kind $kind is neither rtl nor netlist"; exit 5 ;;
esac

rm -rf "$out"
mkdir -p "$out"
run() {
  local seed=$1
  local draw
  if [ "$kind" = rtl ]; then
    draw=(--two-state=random:$seed --two-state-module "$DESIGN_TOP")
  else
    draw=(-initreg random:$seed)
  fi
  timeout "$SIM_TIMEOUT" poppy sim --top "$bench" --seed "$seed" "${draw[@]}" --threads 1 --build-threads 1 \
    "${mode[@]}" "${options[@]}" "${files[@]}" > "$out/seed_$seed.log" 2>&1 || true
  if ! tail -1 "$out/seed_$seed.log" | grep -q "^$bench_name: PASS"; then
    echo "$seed" >> "$out/failed.txt"
  fi
}
bench_name=${bench%_tb}
export -f run
export kind bench bench_name out DESIGN_TOP SIM_TIMEOUT
export options_text="${options[*]}" files_text="${files[*]}"
seq "$first" "$last" | xargs -P "$THREADS" -I{} bash -c 'mode=('"${mode[*]}"'); options=($options_text); files=($files_text); run {}'

runs=$((last - first + 1))
failed=0
if [ -f "$out/failed.txt" ]; then
  sort -n "$out/failed.txt" -o "$out/failed.txt"
  failed=$(wc -l < "$out/failed.txt")
  while read -r seed; do
    echo "FAIL drawn state $seed: $(grep -h -m1 "^FAIL" "$out/seed_$seed.log" || tail -1 "$out/seed_$seed.log")"
  done < <(head -5 "$out/failed.txt")
fi
echo "drawn states: $((runs - failed)) of $runs runs of $bench ${options[*]} pass"
[ "$failed" = 0 ]
