#!/usr/bin/env bash
# scan shift through every chain of one level's final netlist (Verilator)
# usage: checks/scan_shift.sh dfa_group|dfa_top [output folder]
set -uo pipefail
cd "$(dirname "$0")/.."

level=${1:-}
out=${2:-build/checks/scan_shift/$level}
group_netlist=${GROUP_NETLIST:-build/dfa_group/6_final.v}
group_chains=${GROUP_CHAINS:-build/dfa_group/reports/scan_chains.txt}
top_netlist=${TOP_NETLIST:-build/dfa_top/6_final.v}
top_chains=${TOP_CHAINS:-build/dfa_top/reports/scan_chains.txt}
limit=${SCAN_TIMEOUT:-5400}

fail() {
  echo "FAIL scan shift $level: $*"
  exit 1
}

case $level in
  dfa_group)
    netlists=("$group_netlist")
    reports=("$group_chains")
    defines=()
    ;;
  dfa_top)
    netlists=("$top_netlist" "$group_netlist")
    reports=("$top_chains" "$group_chains")
    defines=(-DTOP_LEVEL)
    ;;
  *)
    fail "unknown level '$level'"
    ;;
esac
for file in "${netlists[@]}" "${reports[@]}" "$FLOW_HOME/platforms/asap7/verilog/fakeram_256x64.v"; do
  [ -s "$file" ] || fail "missing input $file"
done
command -v verilator > /dev/null || fail "verilator is not installed"
mkdir -p "$out/models"

# chain lengths as the flow stitched them
# A report line reads "chain SCAN_IN SCAN_OUT FLOPS". The partition has one chain, which the top
# reaches through scan_in[g] and scan_out[g] of u_group_g with no register of its own.
chain_lines() {
  awk '$1 == "chain" && NF == 4 && $4 ~ /^[0-9]+$/ {print $2, $3, $4}' "$1"
}
group_lines=$(chain_lines "$group_chains")
[ "$(echo "$group_lines" | grep -c .)" -eq 1 ] || fail "$group_chains does not hold exactly one chain"
group_length=$(echo "$group_lines" | awk '{print $3}')

declare -A length
if [ "$level" = dfa_group ]; then
  length[0]=$group_length
else
  for g in 0 1 2 3; do
    length[$g]=$group_length
  done
  top_lines=$(chain_lines "$top_chains")
  [ -n "$top_lines" ] || fail "no chain line in $top_chains"
  while read -r scan_in scan_out flops; do
    [[ $scan_in =~ ^scan_in\[([0-9]+)\]$ ]] || fail "unexpected chain input $scan_in in $top_chains"
    port=${BASH_REMATCH[1]}
    [ "$scan_out" = "scan_out[$port]" ] || fail "chain from $scan_in ends at $scan_out"
    length[$port]=$flops
  done <<< "$top_lines"
fi

# every scan flop of the level is on one of its chains
count_scan_flops() {
  grep -cE '^\s*SDFH[A-Za-z0-9]*_ASAP7_75t_(R|L|SL)\s' "$1"
}
group_flops=$(count_scan_flops "$group_netlist")
[ "$group_flops" -eq "$group_length" ] ||
  fail "$group_netlist has $group_flops scan flops, its chain report lists $group_length"
if [ "$level" = dfa_top ]; then
  top_flops=$(count_scan_flops "$top_netlist")
  top_listed=$(echo "$top_lines" | awk '{sum += $3} END {print sum}')
  [ "$top_flops" -eq "$top_listed" ] ||
    fail "$top_netlist has $top_flops scan flops, its chain report lists $top_listed"
fi

# The scan flops have QN only, so each one inverts, and a chain of odd length comes out inverted.
plusargs=()
for port in "${!length[@]}"; do
  plusargs+=("+length$port=${length[$port]}" "+invert$port=$((length[$port] % 2))")
done

# cell models
# The kit's combinational models are read at run time, less their timing part, and the LVT and SLVT
# cells get the RVT function under their own names. The sequential cells come from
# checks/scan_shift_cells.v, because Verilator reads no UDP.
stdcell=$FLOW_HOME/platforms/asap7/verilog/stdcell
for vt in R L SL; do
  for file in "$stdcell"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_TT_201020.v; do
    awk '/^primitive/,/^endprimitive/ {next} /^[[:space:]]*\/\/ Timing/ {skip = 1} /^endmodule/ {skip = 0} !skip' "$file"
  done | sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" > "$out/models/cells_$vt.v"
done
sed '/^[[:space:]]*specify/,/endspecify/d' "$FLOW_HOME/platforms/asap7/verilog/fakeram_256x64.v" \
  > "$out/models/fakeram_256x64.v"
models=("$out"/models/cells_{R,L,SL}.v checks/scan_shift_cells.v "$out/models/fakeram_256x64.v")
if [ "$level" = dfa_top ]; then
  models+=(rtl/models/fakeram7_64x256.sv)
fi

echo "level $level, netlists ${netlists[*]}"
for port in "${!length[@]}"; do
  echo "scan port $port: ${length[$port]} flops"
done

# Verilator keeps only the cone of the scan outputs, which holds every chain, clock gate and
# scan enable buffer, so the run takes seconds once built.
rm -rf "$out/obj"
timeout "$limit" verilator --binary --timing -j 1 -O1 -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-MULTIDRIVEN --top-module scan_shift_tb "${defines[@]}" --Mdir "$out/obj" \
  checks/scan_shift_tb.sv "${models[@]}" "${netlists[@]}" > "$out/build.log" 2>&1
status=$?
[ $status -eq 124 ] && fail "verilator timed out after $limit s"
[ $status -eq 0 ] || { grep -E '%Error' "$out/build.log" | head -20; fail "verilator exited with $status"; }

timeout "$limit" "$out/obj/Vscan_shift_tb" "${plusargs[@]}" > "$out/sim.log" 2>&1
status=$?
[ $status -eq 124 ] && fail "simulation timed out after $limit s"
[ $status -eq 0 ] || { tail -20 "$out/sim.log"; fail "simulation exited with $status"; }

grep -E '^(chain-pass|FAIL|  )' "$out/sim.log"
grep -q '^SCAN-SHIFT PASS' "$out/sim.log" || fail "$(grep -E '^SCAN-SHIFT' "$out/sim.log" || echo 'no verdict in the simulation log')"
grep '^SCAN-SHIFT PASS' "$out/sim.log"
