# A tile database for check_cluster_floorplan with the lockup latch at scan_in[3] removed and
# the first flop of chain 3 fed from the port's net.
read_db $::env(GOOD_ODB)
set block [ord::get_db_block]

set latch [$block findInst scan_in_lockup_3]
set port_net [[$latch findITerm D] getNet]
set loads {}
foreach iterm [[[$latch findITerm Q] getNet] getITerms] {
  if {![$iterm isOutputSignal]} { lappend loads $iterm }
}
odb::dbInst_destroy $latch
foreach iterm $loads {
  $iterm disconnect
  $iterm connect $port_net
}

write_db $::env(BAD_ODB)
