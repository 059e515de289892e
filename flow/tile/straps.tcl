# strap layout for the grid and the pins
# Each offset is to the centre of the first strap of a pair, which pdngen gives to VSS.
# M5 pairs stand every 4.32 um, one for each M6 pair. At 2.16 um the M2-to-M5 via stacks of the
# grid stood in every eighth M3 and M4 column, the tile's detailed route took 92 minutes
# (tile-route-1) with its last markers on M3 beside those stacks, and the static drop was 0.095%
# against the tile's 0.3% (tile-signoff-6).
set straps {
  M5 {width 0.120 spacing 0.072 pitch 4.320 offset 1.500}
  M6 {width 0.288 spacing 0.096 pitch 4.320 offset 1.504}
}
