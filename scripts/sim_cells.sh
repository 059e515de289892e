#!/bin/bash
# Run-time copy of the kit's cell models for simulation, in every threshold voltage the flow
# uses. The kit ships only the RVT models, and the LVT and SLVT cells have the same function,
# so each is the RVT model under its own name. Flip-flop and latch outputs get 10 ps, because
# with no delay a flop behind a clock gate sees its edge a delta later than one on the ungated
# clock and can take its neighbour's new value.
set -euo pipefail

out=$1
models=$FLOW_HOME/platforms/asap7/verilog/stdcell
mkdir -p "$(dirname "$out")"

for vt in R L SL; do
  for file in "$models"/asap7sc7p5t_*.v "$models"/empty.v; do
    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" \
        -e 's/^\(\s*\)buf (\(QN\?\), \(int_fwire_IQN\?\));/\1buf #0.01 (\2, \3);/' "$file"
  done
done > "$out.tmp"
mv "$out.tmp" "$out"
