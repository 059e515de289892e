# Every flop becomes the scan flop of the same drive and Vt. scan_replace fails on ASAP7, and
# SDFHx<n> has two pins more than DFFHQNx<n>, so each flop is rebuilt under its own name.
# The tile has no synchronizer, so no flop is left out.

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} {
    lappend flops [list $inst SDFHx${drive}_ASAP7_75t_${vt}]
  }
}

foreach entry $flops {
  lassign $entry flop scan_name
  set scan_master [$db findMaster $scan_name]
  if {$scan_master eq "NULL"} { error "no scan flop $scan_name" }

  set name [$flop getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$flop findITerm $pin] getNet]
  }
  odb::dbInst_destroy $flop

  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$scan_flop findITerm $pin] connect $net }
  }
  [$scan_flop findITerm SE] connect $scan_enable
}

# no plain flop may remain
set left 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL|SDFL)} $master]} {
    puts "not a scan flop: [$inst getName] ($master)"
    incr left
  }
}
if {$left} { error "$left sequential cells have no scan twin" }
puts "scan: [llength $flops] flops swapped, SE on net [$scan_enable getName]"
