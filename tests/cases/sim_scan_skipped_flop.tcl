# Chain 5 with its 100th flop left out: the next flop's SI is moved to the net ahead of it,
# so the chain is one flop short of scan_chains.txt and its parity is inverted.

read_db $::env(GOOD_ODB)
set block [ord::get_db_block]

proc scan_load {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} { return [$iterm getInst] }
  }
  error "no scan load on [$net getName]"
}

set latch_net [[[$block findInst scan_in_lockup_5] findITerm Q] getNet]
set flop [scan_load $latch_net]
set ahead $latch_net
for {set position 1} {$position < 100} {incr position} {
  set ahead [[$flop findITerm QN] getNet]
  set flop [scan_load $ahead]
}
set next [scan_load [[$flop findITerm QN] getNet]]
set si [$next findITerm SI]
$si disconnect
$si connect $ahead
puts "chain 5: [$flop getName] left out, SI of [$next getName] moved to [$ahead getName]"

write_db $::env(BAD_ODB)
