# the tile stands as a black box, and slang leaves parameters (inner ones too)
# on each instance; a macro instance must carry none, or the netlist won't read
set dump [tee -q -s result.string dump t:katla_tile]
set names {}
foreach {line name} [regexp -all -inline -line {^\s*parameter \\(\S+)} $dump] {
  lappend names $name
}
foreach name [lsort -unique $names] {
  setparam -unset $name t:katla_tile
}
