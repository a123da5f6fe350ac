#!/usr/bin/env bash
# four-state check: no control output of dfa_top is unknown after reset (Icarus)
set -euo pipefail
cd "$(dirname "$0")/.."

out=build/checks/reset_x
mkdir -p "$out"

# icarus reads no specify block of the kit's models: use run-time copies without them
kit=$FLOW_HOME/platforms/asap7/verilog
sed '/^[[:space:]]*specify/,/endspecify/d' "$kit/fakeram_256x64.v" > "$out/fakeram_256x64.v"
awk '/^primitive altos_latch/,/^endprimitive/; /^module ICGx1_ASAP7_75t_R/,/^endmodule/' \
  "$kit/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
  | sed -e '/^[[:space:]]*specify/,/endspecify/d' -e 's/delayed_//g' > "$out/asap7_seq.v"

iverilog -g2012 -gno-assertions -o "$out/sim.vvp" -s reset_x_tb \
  checks/reset_x_tb.sv "$out/fakeram_256x64.v" "$out/asap7_seq.v" \
  rtl/models/fakeram7_64x256.sv rtl/common/*.sv rtl/group/*.sv rtl/top/*.sv

vvp -n "$out/sim.vvp" | tee "$out/sim.log"
grep -q "^RESET-X PASS" "$out/sim.log"
