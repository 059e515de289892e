# A placed cluster with one fault per chain rule: 90 flops of chain 11's second top segment
# moved into chain 3's first, so the lengths differ by 5.3%; chain 6 through the tiles in the
# order 0 1 3 2 7 6 5 4; and the first stage of the test-mode synchronizer rebuilt as a scan flop
# at the end of chain 2.
read_db $::env(GOOD_ODB)
set block [ord::get_db_block]

# the scan flop whose SI is on a net, through buffers
proc next_flop {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB)} $master]} {
      set found [next_flop [[$inst findITerm Y] getNet]]
      if {$found ne ""} { return $found }
    } elseif {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      return $inst
    }
  }
  return ""
}

# chain 11 gives flops 11 to 100 after tile 4, chain 3 takes them before its tenth flop
set tile [$block findInst {g_tile\[4\].u_tile}]
set flop [next_flop [[$tile findITerm {scan_out[11]}] getNet]]
for {set position 1} {$position < 11} {incr position} { set flop [next_flop [[$flop findITerm QN] getNet]] }
set run_first $flop
for {} {$position < 100} {incr position} { set flop [next_flop [[$flop findITerm QN] getNet]] }
set run_last $flop
set after [next_flop [[$run_last findITerm QN] getNet]]
set ahead [[$run_first findITerm SI] getNet]
[$after findITerm SI] disconnect
[$after findITerm SI] connect $ahead

set target [next_flop [[$block findBTerm {scan_in[3]}] getNet]]
for {set position 1} {$position < 10} {incr position} { set target [next_flop [[$target findITerm QN] getNet]] }
set target_net [[$target findITerm SI] getNet]
[$run_first findITerm SI] disconnect
[$run_first findITerm SI] connect $target_net
[$target findITerm SI] disconnect
[$target findITerm SI] connect [[$run_last findITerm QN] getNet]
puts "chain 11: [$run_first getName] to [$run_last getName] moved into chain 3 before [$target getName]"

# chain 6 from tile 1 to tile 3, back to tile 2 and up to tile 7
proc scan_in_net {t} {
  upvar block block
  return [[[$block findInst "g_tile\\\[$t\\\].u_tile"] findITerm {scan_in[6]}] getNet]
}
set from_1 [scan_in_net 2]
set from_2 [scan_in_net 3]
set from_3 [scan_in_net 7]
foreach {t net} [list 3 $from_1 2 $from_3 7 $from_2] {
  set pin [[$block findInst "g_tile\\\[$t\\\].u_tile"] findITerm {scan_in[6]}]
  $pin disconnect
  $pin connect $net
}

# the synchronizer's first stage as the last flop of chain 2
set first [$block findInst {u_test_mode_sync/first$_DFF_PN0_}]
set name [$first getName]
set box [$first getBBox]
set nets {}
foreach pin {CLK D QN} { dict set nets $pin [[$first findITerm $pin] getNet] }
odb::dbInst_destroy $first
set scan_flop [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx1_ASAP7_75t_L] $name]
dict for {pin net} $nets { [$scan_flop findITerm $pin] connect $net }
[$scan_flop findITerm SE] connect [[$block findBTerm scan_en] getNet]
$scan_flop setLocation [$box xMin] [$box yMin]
$scan_flop setPlacementStatus PLACED

set port [$block findBTerm {scan_out[2]}]
set last_net [$port getNet]
foreach iterm [$last_net getITerms] {
  if {[$iterm isOutputSignal] && [regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
    set last_net [[[$iterm getInst] findITerm A] getNet]
  }
}
[$scan_flop findITerm SI] connect $last_net
$port disconnect
$port connect [dict get $nets QN]

write_db $::env(BAD_ODB)
