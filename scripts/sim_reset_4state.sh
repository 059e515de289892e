#!/bin/bash
# sim_reset_4state.sh tile|cluster rtl [RTL_DIR]
# sim_reset_4state.sh tile|cluster netlist NETLIST...
set -euo pipefail

level=$1
kind=$2
shift 2
top=sim_reset_4state_$level
work=${CHECKS_DIR:-build/checks}/reset4/${level}_$kind
rm -rf "$work"
mkdir -p "$work"

# concurrent assertions are left out, since Icarus does not support them
if [ "$kind" = rtl ]; then
  rtl_dir=${1:-rtl}
  python3 scripts/sim_enum_to_logic.py "$work/rtl" "$rtl_dir"/*.sv
  sources=("$work"/rtl/*.sv tb/fakeram_256x64.sv
           "$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v")
else
  for netlist in "$@"; do
    [ -f "$netlist" ] || { echo "RESET4 FAIL $level: no netlist $netlist"; exit 1; }
  done
  scripts/sim_cells.sh "$work/cells.v"
  sources=("$@" tb/fakeram_256x64.sv "$work/cells.v")
fi

# Icarus warns on every timing check it skips and on constant selects in always blocks
iverilog -g2012 -gsupported-assertions -s "$top" -o "$work/sim.vvp" \
  "scripts/$top.sv" "${sources[@]}" 2>&1 \
  | grep -v 'sorry: ifnone with an edge-sensitive path\|sorry: constant selects in always_' \
  | tee "$work/compile.log" || true
[ -f "$work/sim.vvp" ] || { echo "RESET4 FAIL $level: $kind does not compile"; exit 1; }

vvp -n "$work/sim.vvp" | tee "$work/sim.log"
grep -q "^RESET4 PASS" "$work/sim.log"
