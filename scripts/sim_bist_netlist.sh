#!/bin/bash
# sim_bist_netlist.sh CLUSTER_NETLIST TILE_NETLIST RUN...
# A run is NAME or NAME:PLUSARGS, for example
#   fault:"+sram_stuck_inst=g_bank[6].g_macro[0] +sram_stuck_bit=50 +sram_stuck_value=0 +expect_macro=12"
set -euo pipefail

cluster=$1
tile=$2
shift 2
work=${BIST_DIR:-build/bist}
jobs=${BIST_JOBS:-2}
limit=${BIST_SECONDS:-1800}

fail() {
  echo "bist_netlist: $1"
  echo "bist_netlist: FAIL"
  exit 1
}

[ $# -gt 0 ] || fail "no run given"
for file in "$cluster" "$tile" tb/cluster_bist_netlist_tb.sv tb/fakeram_256x64.sv; do
  [ -f "$file" ] || fail "missing file $file"
done
rm -rf "$work"
mkdir -p "$work"
cp "$cluster" "$work/katla_cluster.v"
cp "$tile" "$work/katla_tile.v"

# kit models without their timing sections
# Icarus evaluates the gates behind the timing checks although it skips the checks,
# so they are removed and the delayed copies of the pins become the pins. Each
# flip-flop's primitive that remembers the clock's value before it went unknown is
# tied off too. Together this makes a run about 1.5 times faster, and only a clock
# that goes from 1 to unknown and back to 1 is treated differently.
scripts/sim_cells.sh "$work/cells_kit.v"
awk '/\/\/ Timing/ { skip = 1 } /^endmodule/ { skip = 0 } !skip' "$work/cells_kit.v" \
  | sed -e '/^\s*wire delayed_/d' \
        -e 's/\bdelayed_\([A-Za-z0-9_]*\)/\1/g' \
        -e "s/^\(\s*\)altos_dff_err (\(xcr_[0-9]*\), .*;/\1assign \2 = 1'b0;/" \
  > "$work/cells.v"

# Icarus warns on every timing check it skips and on constant selects in always blocks
start=$SECONDS
iverilog -g2012 -s cluster_bist_netlist_tb -o "$work/sim.vvp" \
  tb/cluster_bist_netlist_tb.sv "$work/katla_cluster.v" "$work/katla_tile.v" \
  tb/fakeram_256x64.sv "$work/cells.v" > "$work/compile.log" 2>&1 || true
grep -v 'sorry: ifnone with an edge-sensitive path\|sorry: constant selects in always_' \
  "$work/compile.log" | head -40 || true
[ -f "$work/sim.vvp" ] || fail "the netlist does not compile with the bench"
echo "bist_netlist: compiled in $((SECONDS - start)) s"

# runs, at most $jobs at a time
names=()
for run in "$@"; do
  name=${run%%:*}
  plusargs=
  [ "$name" = "$run" ] || plusargs=${run#*:}
  read -ra arguments <<< "$plusargs"
  names+=("$name")
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n || true
  done
  (
    begin=$SECONDS
    code=0
    timeout "$limit" vvp -n "$work/sim.vvp" "${arguments[@]}" > "$work/$name.log" 2>&1 || code=$?
    echo "$((SECONDS - begin)) $code" > "$work/$name.result"
  ) &
done
wait

status=0
for name in "${names[@]}"; do
  read -r seconds code < "$work/$name.result"
  echo "bist_netlist: run $name, $seconds s"
  grep -v '\$finish called' "$work/$name.log" || true
  if [ "$code" = 124 ]; then
    echo "bist_netlist: timeout: run $name stopped after $limit s"
  elif [ "$code" != 0 ]; then
    echo "bist_netlist: vvp ended with exit code $code"
  fi
  if [ "$code" != 0 ] || ! grep -q '^bist_netlist: PASS$' "$work/$name.log"; then
    grep -q '^bist_netlist: FAIL$' "$work/$name.log" || echo "bist_netlist: FAIL"
    status=1
  fi
done
exit $status
