# Renames every net that shares its name with an instance, which Verilog forbids in one module
# (Yosys stops on the written netlist: "Cannot add cell `\clk_band' because a signal with the same
# name was already created", make-signoff-2). The cluster's designed clock distribution
# (clock_tree.tcl) names each buffer's output net after the buffer. A renamed net takes the
# suffix _net (then _net2 and so on where that is taken). Only names change: cells, pins and
# wires stay as they are. The ECO stage sources this file and calls unique_net_names before it
# writes its database; run alone, it reads UNIQUE_IN and writes UNIQUE_OUT.
proc unique_net_names {} {
  set block [ord::get_db_block]
  set renamed 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] eq "NULL"} continue
    set new ${name}_net
    set k 2
    while {[$block findNet $new] ne "NULL" || [$block findInst $new] ne "NULL"} {
      set new ${name}_net$k
      incr k
    }
    if {![$net rename $new]} { error "unique_net_names: could not rename $name to $new" }
    incr renamed
  }
  foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
      error "unique_net_names: net [$net getName] still names an instance"
    }
  }
  puts "unique_net_names: $renamed nets renamed"
}
if {[info exists ::env(UNIQUE_IN)] && [info exists ::env(UNIQUE_OUT)]} {
  read_db $::env(UNIQUE_IN)
  unique_net_names
  write_db $::env(UNIQUE_OUT)
}
