set top $::env(READBACK_TOP)
set corner $::env(READBACK_CORNER)
set failures 0

proc fail {message} {
  upvar #0 failures failures
  incr failures
  puts "handoff_readback: FAIL $message"
}

# platform
foreach lef $::env(READBACK_PLATFORM_LEFS) {
  read_lef $lef
}
foreach lib $::env(READBACK_PLATFORM_LIBERTY) {
  read_liberty $lib
}

# The make rule fails on any warning or error below this line, where only hand-off views are read.
puts "handoff_readback: views of $top at $corner"

# abstracts, the tile's first at the cluster
foreach lef $::env(READBACK_LEFS) {
  if {[catch {read_lef $lef} message]} { fail "read_lef $lef: $message" }
}
foreach lib $::env(READBACK_LIBERTY) {
  if {[catch {read_liberty $lib} message]} { fail "read_liberty $lib: $message" }
}

set master [[ord::get_db] findMaster $top]
if {$master eq "NULL"} {
  fail "no LEF macro $top"
} elseif {[$master getType] ne "BLOCK" || [$master getWidth] <= 0 || [$master getHeight] <= 0} {
  fail "LEF macro $top is [$master getType], [$master getWidth] by [$master getHeight]"
}
set lib_cell [lindex [get_lib_cells -quiet */$top] 0]
if {$lib_cell eq ""} { fail "no Liberty cell $top" }

# netlist and parasitics
if {[catch {read_verilog $::env(READBACK_NETLIST)} message]} {
  fail "read_verilog $::env(READBACK_NETLIST): $message"
} elseif {[catch {link_design $top} message]} {
  fail "link_design $top: $message"
} elseif {[catch {read_spef $::env(READBACK_SPEF)} message]} {
  fail "read_spef $::env(READBACK_SPEF): $message"
}

# the abstracts and the netlist must show the same ports
if {$master ne "NULL" && $lib_cell ne "" && [llength [get_ports -quiet *]]} {
  set supplies {}
  set lef_ports {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      lappend supplies [$mterm getName]
    } else {
      lappend lef_ports [$mterm getName]
    }
  }
  # The timing model lists the supplies as inputs without arcs, so they are left out here.
  set liberty_ports {}
  foreach pin [get_lib_pins -of_objects $lib_cell] {
    if {![$pin is_bus] && [get_full_name $pin] ni $supplies} { lappend liberty_ports [get_full_name $pin] }
  }
  set netlist_ports {}
  foreach port [get_ports *] {
    if {[get_full_name $port] ni $supplies} { lappend netlist_ports [get_full_name $port] }
  }
  set lef_ports [lsort -unique $lef_ports]
  set liberty_ports [lsort -unique $liberty_ports]
  set netlist_ports [lsort -unique $netlist_ports]
  if {$lef_ports ne $netlist_ports} {
    fail "LEF has [llength $lef_ports] signal pins and the netlist [llength $netlist_ports] ports, or other names"
  } elseif {$liberty_ports ne $netlist_ports} {
    fail "Liberty cell has [llength $liberty_ports] signal pins and the netlist [llength $netlist_ports] ports, or other names"
  } else {
    puts "handoff_readback: the same [llength $netlist_ports] signal ports in LEF, Liberty and netlist"
  }
}

if {$failures} {
  puts "handoff_readback: $top $corner: FAIL"
  exit 1
}
report_parasitic_annotation -report_unannotated
puts "handoff_readback: $top $corner: pass"
