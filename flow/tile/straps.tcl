# strap layout for the grid and the pins
# Each offset is to the centre of the first strap of a pair, which pdngen gives to VSS.
set straps {
  M5 {width 0.120 spacing 0.072 pitch 2.160 offset 1.500}
  M6 {width 0.288 spacing 0.096 pitch 4.320 offset 1.504}
}
