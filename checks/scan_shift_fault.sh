#!/usr/bin/env bash
# the scan shift check must fail on a partition netlist in which two flops take each other's SI
set -uo pipefail
cd "$(dirname "$0")/.."

netlist=${GROUP_NETLIST:-build/dfa_group/6_final.v}
out=build/checks/faults/scan_shift
mkdir -p "$out"
[ -s "$netlist" ] || { echo "FAIL scan shift fault: missing input $netlist"; exit 1; }

# Flops 1000 and 1010 in netlist order swap their SI nets. In one chain this cuts out the flops
# between them, so the chain comes out shorter.
awk -v first=1000 -v second=1010 '
  function si_of(text) {
    return match(text, /\.SI\([^)]*\)/) ? substr(text, RSTART, RLENGTH) : ""
  }
  FNR == 1 { pass++; flop = 0; inside = 0 }
  /^[[:space:]]*SDFH[A-Za-z0-9_]*_ASAP7_75t_[A-Z]+[[:space:]]/ { flop++; inside = 1 }
  pass == 1 && inside && (flop == first || flop == second) && si_of($0) != "" { si[flop] = si_of($0) }
  pass == 2 && inside && flop == first && si_of($0) != "" { sub(/\.SI\([^)]*\)/, si[second]) }
  pass == 2 && inside && flop == second && si_of($0) != "" { sub(/\.SI\([^)]*\)/, si[first]) }
  pass == 2 { print }
  inside && /\);[[:space:]]*$/ { inside = 0 }
  END {
    if (si[first] == "" || si[second] == "") {
      print "no SI connection found on flops " first " and " second > "/dev/stderr"
      exit 1
    }
    print "swapped " si[first] " and " si[second] > "/dev/stderr"
  }
' "$netlist" "$netlist" > "$out/6_final.v" || { echo "FAIL scan shift fault: the netlist copy cannot be made"; exit 1; }

GROUP_NETLIST=$out/6_final.v checks/scan_shift.sh dfa_group "$out/dfa_group" > "$out/check.log" 2>&1
status=$?
cat "$out/check.log"
if [ $status -eq 0 ]; then
  echo "FAIL scan shift fault: the check passed a netlist with swapped scan inputs"
  exit 1
fi
grep -q '^FAIL port 0: ' "$out/check.log" || { echo "FAIL scan shift fault: the check failed for another reason"; exit 1; }
echo "SCAN-SHIFT-FAULT PASS: the check failed on swapped scan inputs"
