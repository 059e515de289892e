# Timing ECO on a routed database, run through the flow's 'run' target so that the level's
# Liberty, layers and settings are loaded. ECO_SDC is the level's flow SDC, ECO_RESULTS the
# variant folder that receives 6_1_fill.odb, and ECO_PRE_TCL an optional level script that
# edits the netlist first (the tile's dropped clock pins, the cluster's clock-tree ECO).
# The repairs read the SPEF of the routed wires; a net that a repair makes has none until it is
# routed (EST-0027), so setup repair keeps a margin at the cluster (ECO_SETUP_MARGIN in its
# Makefile). Repairs on the global router's estimate were tried and stop with EST-0104 once the
# level script has edited the database.
# ECO_HOLD_CELLS names delay cells that only hold repair may use: design and setup repair run
# without them, since a delay cell that repair_design takes for a wire buffer costs a setup path
# over 100 ps (cluster-signoff-2).

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set block [ord::get_db_block]

# parasitics of the routed wires at each corner, then the constraints against the built tree:
# the port budgets count from the register nearest the mean clock arrival, which the SDC picks
# when it is read, so the wires come first (read before them, the tile's ECO picked another
# register, and the final report of its variant read hold -17.6 ps at scan_en against it)
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set ::clock_tree_built 1
source $::env(ECO_SDC)

# netlist and placement before the edits
# (in variables of its own: the level scripts are sourced in this scope, and one that set
# 'pins' made every net count as touched)
set ::eco_masters {}
set ::eco_locations {}
foreach inst [$block getInsts] {
  dict set ::eco_masters [$inst getName] [[$inst getMaster] getName]
  dict set ::eco_locations [$inst getName] [$inst getLocation]
}
set ::eco_net_pins {}
foreach net [$block getNets] {
  dict set ::eco_net_pins [$net getName] [llength [$net getITerms]]
}

# the router follows every edit from here; fillers leave room for new cells
source_env_var_if_exists FASTROUTE_TCL
if {![env_var_exists_and_non_empty FASTROUTE_TCL]} {
  source $::env(PLATFORM_DIR)/fastroute.tcl
}
remove_fillers
global_route -start_incremental

# edits
set_dont_use $::env(DONT_USE_CELLS)
if {[info exists ::env(ECO_PRE_TCL)] && $::env(ECO_PRE_TCL) ne ""} {
  source $::env(ECO_PRE_TCL)
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
# design repair; ECO_MAX_WIRE_UM, which a level script may set, also buffers every longer wire
# (the cluster's read-back had a 223 um wire from one BUFx16f at 414 ps of slew, which
# repair_design left)
proc eco_repair_design {} {
  if {[info exists ::env(ECO_MAX_WIRE_UM)] && $::env(ECO_MAX_WIRE_UM) ne ""} {
    set args [list -verbose -max_wire_length $::env(ECO_MAX_WIRE_UM)]
    append_env_var args CAP_MARGIN -cap_margin 1
    append_env_var args SLEW_MARGIN -slew_margin 1
    log_cmd repair_design {*}$args
  } else {
    repair_design_helper
  }
}
# ECO_REPAIR=0: the level script's edits alone (the cluster's clock-tree ECO, which runs as a
# stage of its own so that the repairs then read the moved wires from the SPEF)
# Setup repair runs where setup fails, or after design repair changed the netlist: its margin is
# for the nets that the repairs make, which have no wires yet (EST-0027), and is no reason to edit
# a routed database that meets setup, whose edits the router then takes the whole die to redraw
# (the cluster's ECO stage on the routed database of cluster-density-1: 62 min for the router's
# first round on six threads).
proc eco_netlist {} {
  return [lmap inst [[ord::get_db_block] getInsts] { [$inst getMaster] getName }]
}
proc eco_repair_setup {before} {
  set worst [worst_slack -max]
  if {$worst >= 0 && [eco_netlist] eq $before} {
    puts "eco: setup met (worst slack [format %.1f $worst]) and design repair changed nothing; no setup repair"
    return
  }
  repair_timing_helper -setup
}
# Buffers at macro inputs (ECO_MACRO_INPUT_SLEW, ps): a database read with SPEF leaves
# repair_design on its own estimate (EST-0027), so it left two tile inputs 1% and 6% over the
# tile views' 120 ps (make-signoff-4). Every macro input whose slew on the routed wires is over
# the bar gets a buffer beside it, which takes the long wire off the pin.
proc eco_macro_input_buffers {} {
  if {![env_var_exists_and_non_empty ECO_MACRO_INPUT_SLEW]} return
  set buffered 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
      set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
      set slew [get_property $pin slew_max]
      if {$slew <= $::env(ECO_MACRO_INPUT_SLEW)} continue
      lassign [$iterm getAvgXY] ok x y
      insert_buffer -buffer_cell $::env(ECO_MACRO_INPUT_BUFFER) -load_pins $pin -buffer_name macro_input_buffer \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
      puts "eco: buffer at [get_full_name $pin], [format %.1f $slew] ps on the routed wire"
      incr buffered
    }
  }
  puts "eco: $buffered macro inputs over $::env(ECO_MACRO_INPUT_SLEW) ps buffered"
}

if {[info exists ::env(ECO_REPAIR)] && $::env(ECO_REPAIR) == 0} {
  puts "eco: no repair"
} elseif {[info exists ::env(ECO_HOLD_CELLS)] && $::env(ECO_HOLD_CELLS) ne ""} {
  set hold_cells [get_lib_cells $::env(ECO_HOLD_CELLS)]
  set_dont_use $hold_cells
  set before [eco_netlist]
  eco_macro_input_buffers
  eco_repair_design
  eco_repair_setup $before
  unset_dont_use $hold_cells
  repair_timing_helper -hold
} else {
  set before [eco_netlist]
  eco_macro_input_buffers
  eco_repair_design
  eco_repair_setup $before
  repair_timing_helper -hold
}
# an optional level script after the repairs (the cluster's delay cells for hold)
if {[info exists ::env(ECO_POST_TCL)] && $::env(ECO_POST_TCL) ne "" && !([info exists ::env(ECO_REPAIR)] && $::env(ECO_REPAIR) == 0)} {
  source $::env(ECO_POST_TCL)
}

# Hold cells at their loads (ECO_HOLD_AT_LOAD_UM): a hold cell (holdN) with one load pin more
# than this far away moves beside that pin, old ones too, so that the long wire stays with the
# stronger driver that design repair judged on the routed wires. A delay cell is weak (HB4xp67
# drives 0.67 of a unit): on the eco2 database 33 of 1,043 hold cells stood 31 to 62 um from
# their load, and behind them sign-off read up to 495 ps of slew against 320. The repairs read
# no wire on the nets that the move makes, as on any net that they make, so the move changes
# nothing in this session's timing.
if {[info exists ::env(ECO_HOLD_AT_LOAD_UM)] && $::env(ECO_HOLD_AT_LOAD_UM) ne ""} {
  set reach [expr {$::env(ECO_HOLD_AT_LOAD_UM) * [$block getDbUnitsPerMicron]}]
  set moved_hold 0
  set hold_cells 0
  foreach inst [$block getInsts] {
    if {![regexp {(^|/)hold[0-9]+$} [$inst getName]]} continue
    incr hold_cells
    set out [[$inst findITerm Y] getNet]
    if {$out eq "NULL" || [llength [$out getBTerms]]} continue
    set loads [lmap iterm [$out getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }]
    if {[llength $loads] != 1} continue
    lassign [[lindex $loads 0] getAvgXY] ok lx ly
    if {!$ok} continue
    set box [$inst getBBox]
    set cx [expr {([$box xMin] + [$box xMax]) / 2}]
    set cy [expr {([$box yMin] + [$box yMax]) / 2}]
    if {abs($lx - $cx) + abs($ly - $cy) <= $reach} continue
    $inst setLocation [expr {$lx - [$box getDX] / 2}] [expr {$ly - [$box getDY] / 2}]
    $inst setPlacementStatus PLACED
    incr moved_hold
  }
  puts "eco: $moved_hold of $hold_cells hold cells moved beside their one load, which stood over $::env(ECO_HOLD_AT_LOAD_UM) um away"
}

# derates that a level script set for the repairs alone (the second clock ECO's) go before the
# SDC is written
if {[info exists ::eco_session_derates] && $::eco_session_derates} {
  unset_timing_derate
  puts "eco: the level script's derates removed"
}

# what changed: new cells, resized or moved cells, and nets whose pins differ
# With ECO_KEEP_VT_SWAPS=1, a cell that only took another threshold voltage of the same cell
# (the same footprint and pin shapes) keeps its place and its nets are not routed again. That
# does not keep their wires: in make-signoff-2 seven flops swapped to SLVT in this session left
# the 30 nets on their pins without wires (sign-off: 30 open nets), so the setting stops the
# stage until the swap is made to keep them. No level sets it.
if {[info exists ::env(ECO_KEEP_VT_SWAPS)] && $::env(ECO_KEEP_VT_SWAPS) == 1} {
  error "eco: ECO_KEEP_VT_SWAPS=1 leaves the swapped cells' nets without wires (make-signoff-2)"
}
proc eco_footprint {master} {
  set shapes [list [$master getWidth] [$master getHeight]]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [$mterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
  return $shapes
}
proc eco_vt_swap {before master} {
  if {![info exists ::env(ECO_KEEP_VT_SWAPS)] || $::env(ECO_KEEP_VT_SWAPS) != 1} { return 0 }
  regsub {_ASAP7_75t_(L|R|SL)$} $before {} base_before
  regsub {_ASAP7_75t_(L|R|SL)$} [$master getName] {} base_after
  if {$base_before ne $base_after} { return 0 }
  set old [[ord::get_db] findMaster $before]
  return [expr {$old ne "NULL" && [eco_footprint $old] eq [eco_footprint $master]}]
}
set added {}
set resized {}
set vt_swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $::eco_masters $name]} {
    lappend added $inst
  } elseif {[dict get $::eco_locations $name] ne [$inst getLocation]} {
    lappend resized $inst
  } elseif {[dict get $::eco_masters $name] ne [[$inst getMaster] getName]} {
    if {[eco_vt_swap [dict get $::eco_masters $name] [$inst getMaster]]} {
      incr vt_swapped
    } else {
      lappend resized $inst
    }
  }
}
if {$vt_swapped} { puts "eco: $vt_swapped cells changed threshold voltage only and keep their wires" }
set touched {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {![dict exists $::eco_net_pins $name] || [dict get $::eco_net_pins $name] != [llength [$net getITerms]]} {
    lappend touched $net
  }
}
foreach inst $resized {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { lappend touched $net }
  }
}
set touched [lsort -unique $touched]
puts "eco: [llength $added] cells added, [llength $resized] resized or moved, [llength $touched] nets touched"

# nets that the routed database's detailed route left with markers (ECO_DRC_REPORT) go again too
set marked 0
if {[info exists ::env(ECO_DRC_REPORT)] && [file exists $::env(ECO_DRC_REPORT)]} {
  set stream [open $::env(ECO_DRC_REPORT)]
  foreach line [split [read $stream] \n] {
    if {![regexp {^\s*srcs:} $line]} continue
    foreach {- name} [regexp -all -inline {net:(\S+)} $line] {
      set net [$block findNet [string map {\\ {}} $name]]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend touched $net
        incr marked
      }
    }
  }
  close $stream
}
set touched [lsort -unique $touched]

# nets named like an instance are renamed before either write (scripts/unique_net_names.tcl)
source scripts/unique_net_names.tcl
set out $::env(ECO_RESULTS)
if {[llength $added] == 0 && [llength $resized] == 0 && [llength $touched] == 0} {
  puts "eco: nothing to change, the routed database is kept"
  unique_net_names
  filler_placement $::env(FILL_CELLS)
  write_db $out/6_1_fill.odb
  write_sdc -no_timestamp $out/6_1_fill.sdc
  exit
}

# place only the new and resized cells, every other cell locked
set moved [concat $added $resized]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $moved} { $inst setPlacementStatus LOCKED }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}
foreach inst $moved {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { lappend touched $net }
  }
}

# A new cell beside an old pin can take that pin's access point, and the router then stops on a
# net that was not touched (DRT-1231, seen on the tile). So the nets of every cell in the same
# row within 1 um of a moved cell are routed again too. Cells are binned by 5 um squares.
set bin [expr {5 * [$block getDbUnitsPerMicron]}]
set reach [$block getDbUnitsPerMicron]
set bins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP}} continue
  set box [$inst getBBox]
  for {set x [expr {[$box xMin] / $bin}]} {$x <= [$box xMax] / $bin} {incr x} {
    for {set y [expr {[$box yMin] / $bin}]} {$y <= [$box yMax] / $bin} {incr y} {
      dict lappend bins "$x $y" $inst
    }
  }
}
set neighbours {}
foreach inst $moved {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $reach}]
  set x1 [expr {[$box xMax] + $reach}]
  set y0 [$box yMin]
  set y1 [$box yMax]
  for {set x [expr {$x0 / $bin}]} {$x <= $x1 / $bin} {incr x} {
    for {set y [expr {$y0 / $bin}]} {$y <= $y1 / $bin} {incr y} {
      if {![dict exists $bins "$x $y"]} continue
      foreach other [dict get $bins "$x $y"] {
        set b [$other getBBox]
        if {[$b xMax] >= $x0 && [$b xMin] <= $x1 && [$b yMax] > $y0 && [$b yMin] < $y1} {
          dict set neighbours $other 1
        }
      }
    }
  }
}
# A long clock net of a neighbour keeps its wires: routed again, the cluster's net to the clock
# pins of tiles 4 and 6 took a detour (48 to 60 fF) and clocked tile 4 29 ps later at FF, which
# broke hold into the tile (cluster-route-6).
set kept_clock_nets 0
set direct [dict create]
foreach net $touched { dict set direct $net 1 }
foreach inst [dict keys $neighbours] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [dict exists $direct $net]} continue
    if {[$net getSigType] eq "CLOCK"} {
      set box [$net getTermBBox]
      if {[$box dx] + [$box dy] > 50 * [$block getDbUnitsPerMicron]} {
        dict set direct $net 0
        continue
      }
    }
    lappend touched $net
  }
}
dict for {net how} $direct { if {$how == 0} { incr kept_clock_nets } }
puts "eco: $kept_clock_nets clock nets of neighbours over 50 um kept their wires"

set touched [lsort -unique $touched]
puts "eco: [dict size $neighbours] cells in a row within 1 um of a moved cell, $marked marker sources,\
  [llength $touched] nets routed again"

# route the touched nets again
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
# ECO_ROUTE_END_ITERATION bounds the router's rounds as the level's own detailed route does
set route_end 64
if {[env_var_exists_and_non_empty ECO_ROUTE_END_ITERATION]} { set route_end $::env(ECO_ROUTE_END_ITERATION) }
set route_args [list -output_drc $::env(ECO_REPORTS)/6_eco_drc.rpt -droute_end_iter $route_end -verbose 1]

# A pin beside a new cell can lose its access point on a net that was not touched (DRT-1231).
# The nets of the named pin's cell and of every cell within 3 um of it are then routed again, up
# to five times; routing every signal net again from its guide (the last resort) took as long
# as the first detailed route (the tile's ECO in tile-route-3).
set attempt 0
while {[catch {detailed_route {*}$route_args} message]} {
  if {![regexp {DRT-1231\] Pin (\S+) does not have access point} $message -> pin_name] &&
      ![regexp {Pin (\S+) does not have access point} $message -> pin_name]} { error $message }
  incr attempt
  set owner [$block findInst [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]]
  if {$owner eq "NULL" || $attempt > 5} {
    puts "eco: $message, every signal net is routed again from its guide"
    foreach net [$block getNets] {
      if {[$net getSigType] in {POWER GROUND}} continue
      set wire [$net getWire]
      if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    detailed_route {*}$route_args
    break
  }
  set box [$owner getBBox]
  set margin [expr {3 * [$block getDbUnitsPerMicron]}]
  set freed 0
  foreach inst [$block getInsts] {
    set other [$inst getBBox]
    if {[$other xMax] < [$box xMin] - $margin || [$other xMin] > [$box xMax] + $margin ||
        [$other yMax] < [$box yMin] - $margin || [$other yMin] > [$box yMax] + $margin} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      set wire [$net getWire]
      if {$wire ne "NULL"} { odb::dbWire_destroy $wire; incr freed }
    }
  }
  puts "eco: $pin_name has no access point; $freed nets within 3 um of it routed again (attempt $attempt)"
}
unique_net_names
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $out/6_1_fill.odb
# the constraints that the ECO ran with, for the variant's final report
write_sdc -no_timestamp $out/6_1_fill.sdc
