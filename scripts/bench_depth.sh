#!/bin/bash
# The tile bench at another window depth: builds tb/tile_tb.sv with Verilator (as the sign-off
# bench does: --binary --timing) against a copy of the tile's RTL whose katla_tile default of
# WINDOW_DEPTH is DEPTH, and runs every plusargs entry of designs/tile.json from the project's
# root with +period_ns=1.25. The sign-off bench runs the design as it stands (depth 8) and may
# not override parameters, so the other depths that the specification allows (8 to 16, a
# multiple of 4) are run here. An optional sed script is applied to the copy of the RTL first,
# for the check's bad input.
#   scripts/bench_depth.sh DEPTH WORK [SED_SCRIPT]
# Prints one line a run and 'BENCH_DEPTH PASS|FAIL depth DEPTH: N of M runs passed'; exits 1 on
# any failed run, build error, missing file or a sed script that changes nothing.
set -euo pipefail

depth=$1
work=$2
mutation=${3:-}
threads=${BENCH_DEPTH_THREADS:-2}

fail() { echo "BENCH_DEPTH FAIL depth $depth: $*"; exit 1; }

case $depth in
  8|12|16) ;;
  *) fail "depth must be 8, 12 or 16" ;;
esac

rm -rf "$work"
mkdir -p "$work/rtl"
files=$(python3 -c "import json; print(' '.join(json.load(open('designs/tile.json'))['files']))") \
  || fail "designs/tile.json not read"
copies=()
for file in $files; do
  [ -f "$file" ] || fail "missing $file"
  cp "$file" "$work/rtl/"
  copies+=("$work/rtl/$(basename "$file")")
done

top=$work/rtl/katla_tile.sv
sed -i -E "s/^(  parameter int WINDOW_DEPTH = )8$/\1$depth/" "$top"
[ "$(grep -c -E "^  parameter int WINDOW_DEPTH = $depth$" "$top")" = 1 ] \
  || fail "katla_tile's WINDOW_DEPTH default not found"

if [ -n "$mutation" ]; then
  [ -f "$mutation" ] || fail "missing $mutation"
  changed=0
  for copy in "${copies[@]}"; do
    before=$(md5sum < "$copy")
    sed -i -f "$mutation" "$copy"
    [ "$before" = "$(md5sum < "$copy")" ] || changed=$((changed + 1))
  done
  [ "$changed" -gt 0 ] || fail "$mutation changes no RTL file"
  echo "bench_depth: $mutation applied to $changed file(s)"
fi

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module tile_tb \
  -Mdir "$work/obj" -j "$threads" "${copies[@]}" tb/icg_cell_model.sv tb/tile_tb.sv \
  > "$work/build.log" 2>&1 || { tail -n 20 "$work/build.log"; fail "Verilator build failed"; }

mapfile -t runs < <(python3 -c "import json; print('\n'.join(json.load(open('designs/tile.json'))['bench']['plusargs']))")
[ "${#runs[@]}" -gt 0 ] || fail "no bench runs in designs/tile.json"
passed=0
index=0
for args in "${runs[@]}"; do
  index=$((index + 1))
  log=$work/run_$index.log
  # shellcheck disable=SC2086
  if timeout 60 "$work/obj/Vtile_tb" $args +period_ns=1.25 > "$log" 2>&1 \
     && [ "$(grep -v '^- ' "$log" | tail -n 1)" = "BENCH PASS" ] \
     && ! grep -q -E 'BENCH FAIL|%Error|Assertion failed' "$log"; then
    passed=$((passed + 1))
    echo "pass  $args"
  else
    echo "FAIL  $args: $(grep -m 1 -E 'ERROR|BENCH FAIL|%Error|Assertion' "$log" || tail -n 1 "$log")"
  fi
done

if [ "$passed" = "${#runs[@]}" ]; then
  echo "BENCH_DEPTH PASS depth $depth: $passed of ${#runs[@]} runs passed"
else
  echo "BENCH_DEPTH FAIL depth $depth: $passed of ${#runs[@]} runs passed"
  exit 1
fi
