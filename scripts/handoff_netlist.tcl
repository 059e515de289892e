read_db $::env(NETLIST_ODB)
set block [ord::get_db_block]

# Fillers, decaps and taps have no signal pin. The flow's own netlist leaves them out, and so
# does this one, so that both netlists hold the same instances.
set masters {}
foreach inst [$block getInsts] {
  dict set masters [[$inst getMaster] getName] [$inst getMaster]
}
set physical {}
dict for {name master} $masters {
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} { incr signals }
  }
  if {!$signals} { lappend physical $name }
}

write_verilog -include_pwr_gnd -remove_cells $physical $::env(NETLIST_PG)
puts "handoff_netlist: [$block getName] with supplies, [llength $physical] physical-only masters left out"
