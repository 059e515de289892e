# Reconnect clock pins left unconnected by the tree builder. On the depth-8 tile it dropped the
# clock pin of one clock gate (g_row[0].g_column[0].u_pe/g_entry[1].u_gate) without a message,
# which left 32 flops unclocked and untimed. Each such pin is joined to the clock net of the
# nearest clock gate, since every gate hangs on a leaf of the free tree.

set block [ord::get_db_block]
set gates {}
set floating {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(ICG|SDFH|DFF|DLL|DHL)} $master]} continue
  set pin [$inst findITerm CLK]
  if {$pin eq "NULL"} continue
  if {[$pin getNet] eq "NULL"} {
    lappend floating $pin
  } elseif {[string match ICG* $master]} {
    lappend gates $inst
  }
}

foreach pin $floating {
  set inst [$pin getInst]
  lassign [$inst getLocation] x y
  set nearest ""
  foreach gate $gates {
    lassign [$gate getLocation] gx gy
    set distance [expr {abs($gx - $x) + abs($gy - $y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $gate
      set best $distance
    }
  }
  if {$nearest eq ""} { error "no clock net for [$inst getName]/CLK" }
  set net [[$nearest findITerm CLK] getNet]
  $pin connect $net
  puts "clock pins: [$inst getName]/CLK joined to [$net getName]"
}
puts "clock pins: [llength $floating] reconnected"
