# A final tile with one buffer under a name that no step of the flow gives, spliced into the
# net of the first scan_in lockup latch.

read_db $::env(GOOD_ODB)
set block [ord::get_db_block]

set latch [$block findInst scan_in_lockup_0]
set data [$latch findITerm D]
set net [$data getNet]
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] stray_buffer_1]
$buffer setLocation {*}[$latch getLocation]
$buffer setPlacementStatus PLACED
set spliced [odb::dbNet_create $block stray_buffer_1_out]
$data disconnect
$data connect $spliced
[$buffer findITerm A] connect $net
[$buffer findITerm Y] connect $spliced
puts "stray_buffer_1 between [$net getName] and [$latch getName]/D"

write_db $::env(BAD_ODB)
