# Every plain flop of the top becomes the scan flop of the same drive and Vt,
# rebuilt under its own name, since scan_replace fails on ASAP7 and SDFHx<n>
# has two pins more than DFFHQNx<n>. The TAP, the test-mode register and the
# synchronizers stay off the chains; their flops have asynchronous resets and
# no scan twin, and the name check below keeps them out even if one did not.

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set off_chain {^(u_tap|u_test_mode_sync|u_mbist_start_sync|u_mbist_done_sync|u_reset_sync)/}

set flops {}
set kept 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp $off_chain [$inst getName]]} {
    if {[regexp {^(DFF|SDF)} $master]} { incr kept }
    continue
  }
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive vt]} {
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

# outside the TAP and the synchronizers no plain flop or latch may remain
set left 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL|SDFL)} $master] && ![regexp $off_chain [$inst getName]]} {
    puts "not a scan flop: [$inst getName] ($master)"
    incr left
  }
}
if {$left} { error "$left sequential cells outside the test logic have no scan twin" }
puts "scan: [llength $flops] flops swapped, $kept left off the chains, SE on net [$scan_enable getName]"
