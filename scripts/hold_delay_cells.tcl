# Hold endpoints that repair_timing leaves (it can stop on a few, RSZ-0064): a delay cell
# (ECO_HOLD_CELL) goes in front of each failing input pin whose setup slack can take it, for up
# to four rounds, since one cell may not cover a deficit. Sourced by the ECO stage after its
# repairs (ECO_POST_TCL), inside the stage's session with the routed parasitics read. New cells
# stand on their load pin and are legalized by the stage's placement.

set block [ord::get_db_block]
set hold_master [[ord::get_db] findMaster $::env(ECO_HOLD_CELL)]
if {$hold_master eq "NULL"} { error "hold_delay_cells: no cell $::env(ECO_HOLD_CELL)" }
# setup slack, in the SDC's unit (ps), that a pin must keep with the cell in front of it
set setup_reserve 150
# hold slack to reach, in ps (ECO_HOLD_TARGET, 0 unless set)
set hold_target [expr {[info exists ::env(ECO_HOLD_TARGET)] ? $::env(ECO_HOLD_TARGET) : 0}]
set inserted 0
set refused 0
for {set round 0} {$round < 4} {incr round} {
  set paths [find_timing_paths -path_delay min -group_path_count 5000 -endpoint_path_count 1 \
    -slack_max $hold_target]
  if {[llength $paths] == 0} break
  # the endpoints first: a later timing query frees the path objects
  set pins {}
  foreach path $paths {
    lappend pins [get_property $path endpoint]
  }
  set changed 0
  foreach pin $pins {
    set iterm [sta::sta_to_db_pin $pin]
    # output ports and pins that are not cell inputs are left to the report
    if {$iterm eq "NULL" || [catch {$iterm isInputSignal} input] || !$input} {
      incr refused
      continue
    }
    if {[get_property $pin slack_max] < $setup_reserve} {
      incr refused
      continue
    }
    set net [$iterm getNet]
    set load [$iterm getInst]
    set cell [odb::dbInst_create $block $hold_master "eco_hold_$inserted"]
    set cell_net [odb::dbNet_create $block "eco_hold_net_$inserted"]
    $iterm disconnect
    $iterm connect $cell_net
    [$cell findITerm A] connect $net
    [$cell findITerm Y] connect $cell_net
    lassign [$iterm getAvgXY] found x y
    if {!$found} { lassign [$load getLocation] x y }
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    incr inserted
    incr changed
  }
  puts "hold_delay_cells: round $round, [llength $paths] endpoints under $hold_target ps, $changed cells added"
  if {$changed == 0} break
}
puts "hold_delay_cells: $inserted delay cells ($::env(ECO_HOLD_CELL)), $refused endpoints left\
  (setup under $setup_reserve ps, or not a cell input)"
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1
