# Cells of a final database by where they came from, against the synthesized netlist of the
# same level. openroad -exit scripts/cell_classes.tcl, with CELLS_SYNTH (1_2_yosys.v or
# 1_synth.odb), CELLS_FINAL (6_final.odb) and CELLS_REPORT.

set label cell_classes
proc fail {reason} {
  puts "$::label: $reason"
  puts "$::label: FAIL"
  exit 1
}

# inputs
foreach name {CELLS_SYNTH CELLS_FINAL CELLS_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
set synth_file $::env(CELLS_SYNTH)
set final_file $::env(CELLS_FINAL)
set report_file $::env(CELLS_REPORT)
foreach file [list $synth_file $final_file] {
  if {![file readable $file]} { fail "missing $file" }
}
if {[file extension $synth_file] ni {.v .odb}} { fail "$synth_file is neither a netlist nor a database" }

suppress_message ORD 2011

# synthesized cells
# A netlist is linked against the libraries of the final database, with its chip taken out.
set synth {}
if {[file extension $synth_file] eq ".odb"} {
  set synth_db [odb::dbDatabase_create]
  odb::read_db $synth_db $synth_file
  set synth_block [[$synth_db getChip] getBlock]
} else {
  read_db $final_file
  set top [[ord::get_db_block] getName]
  odb::dbChip_destroy [[ord::get_db] getChip]
  read_verilog $synth_file
  if {[catch {link_design $top} message]} { fail "$synth_file does not link as $top: $message" }
  set synth_block [ord::get_db_block]
}
foreach inst [$synth_block getInsts] {
  dict set synth [$inst getName] [$inst getMaster]
}
if {![dict size $synth]} { fail "$synth_file holds no instances" }

set final_db [odb::dbDatabase_create]
odb::read_db $final_db $final_file
set block [[$final_db getChip] getBlock]
set top [$block getName]
set label "cell_classes $top"
set dbu [$block getDbUnitsPerMicron]

proc lookup {values key {default 0}} {
  if {[dict exists $values $key]} { return [dict get $values $key] }
  return $default
}

proc area {master} {
  expr {double([$master getWidth]) * [$master getHeight] / ($::dbu * $::dbu)}
}

# The part after the last hierarchy divider. Names that the tools make from a net name keep
# that net's dividers escaped (clkbuf_0_u_halo_north\/edge_clock), which are not dividers.
proc leaf {name} {
  set plain [string map [list "\\/" "\x01"] $name]
  return [string map [list "\x01" "\\/"] [lindex [split $plain /] end]]
}

proc vt_free {master_name} {
  regsub {_ASAP7_75t_(L|R|SL)$} $master_name {} stem
  return $stem
}

proc function {master_name} {
  regsub {x[0-9p]+f?$} [vt_free $master_name] {} base
  return $base
}

proc is_buffer {master_name} {
  regexp {^(BUF|INV|CKINV|HB)} $master_name
}

proc is_sequential {master_name} {
  regexp {^(DFF|SDF|DLL|DHL|ICG|ASYNC)} $master_name
}

# final cells
set final {}
foreach inst [$block getInsts] {
  dict set final [$inst getName] $inst
}
if {![dict size $final]} { fail "$final_file holds no instances" }

# clock nets: from the clock ports through buffers, inverters and clock gates
set clock_ports {clk tck}
set clock_nets {}
set queue {}
foreach port $clock_ports {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} continue
  lappend queue [$bterm getNet]
}
if {![llength $queue]} { fail "none of the clock ports $clock_ports is in $top" }
for {set next 0} {$next < [llength $queue]} {incr next} {
  set net [lindex $queue $next]
  if {[dict exists $clock_nets $net]} continue
  dict set clock_nets $net 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set through [is_buffer $master]
    if {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} { set through 1 }
    if {!$through} continue
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
    }
  }
}

proc on_clock_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [dict exists $::clock_nets [$iterm getNet]]} {
      return 1
    }
  }
  return 0
}

# physical cells by their master, the cells that the flow adds by the leaf of their name
set physical_patterns {
  tap {^TAPCELL}
  filler {^FILLER}
  decap {^DECAP}
  tie {^TIE(HI|LO)}
  antenna {^ANTENNA}
}
set scan_patterns {
  {lockup latches} {^scan_(in|out)_lockup_\d+$}
  {scan_out gates} {^scan_out_gate_\d+$}
  {scan_out port buffers} {^scan_out_buffer_\d+$}
  {scan_out enable buffer} {^scan_out_enable_buffer$}
}
set clock_patterns {
  {split tree buffers (_twin)} {^clkbuf_.*_twin$}
  {tree buffers (clkbuf_)} {^clkbuf_}
  {tree inverters (clkinv)} {^clkinv}
  {dummy loads (clkload)} {^clkload\d+$}
  {delay buffers (delaybuf_)} {^delaybuf_\d+_}
  {designed distribution (clk_spine_, clk_band_)} {^clk_(spine|band)_}
  {tile clock pin buffers (tile_clk_buf_)} {^tile_clk_buf_\d+$}
}
set hold_patterns {
  {hold repair (hold)} {^hold\d+$}
  {ECO hold cells (eco_hold_)} {^eco_hold_\d+$}
  {scan enable delay (scan_en_hold_delay)} {^scan_en_hold_delay$}
}
set repair_patterns {
  {input port buffers (input)} {^input\d+$}
  {output port buffers (output)} {^output\d+$}
  {placement repair (place)} {^place\d+$}
  {long wires (wire)} {^wire\d+$}
  {slew (load_slew)} {^load_slew\d+$}
  {capacitance (max_cap)} {^max_cap\d+$}
  {wire length (max_length)} {^max_length\d+$}
  {fanout (fanout)} {^fanout\d+$}
  {split loads (split)} {^split\d*$}
  {rebuffering (rebuffer)} {^rebuffer\d+$}
  {gate clones (clone)} {^clone_?\d+$}
  {ECO macro input buffers (macro_input_buffer)} {^macro_input_buffer\d+$}
}

proc match {patterns name} {
  foreach {group pattern} $patterns {
    if {[regexp $pattern $name]} { return $group }
  }
  return ""
}

# tallies of cells and area, by class and group
proc count {class group inst} {
  set cell_area [area [$inst getMaster]]
  dict incr ::tally_cells $class
  dict set ::tally_area $class [expr {[lookup $::tally_area $class 0.0] + $cell_area}]
  if {$group ne ""} {
    dict incr ::tally_cells "$class\t$group"
    dict set ::tally_area "$class\t$group" [expr {[lookup $::tally_area "$class\t$group" 0.0] + $cell_area}]
  }
}
set tally_cells {}
set tally_area {}
set unclassified {}
set hold_cells {}
set clock_others {}
set named 0

dict for {name inst} $final {
  set master [$inst getMaster]
  set master_name [$master getName]
  set short [leaf $name]
  if {[dict exists $synth $name]} { incr named }

  if {[$master isBlock]} {
    count macros $master_name $inst
    continue
  }
  set group [match $physical_patterns $master_name]
  if {$group ne ""} {
    if {$group eq "tap" && [string match PHY_EDGE_ROW_* $short]} { set group endcap }
    count physical $group $inst
    continue
  }

  if {[dict exists $synth $name]} {
    set before [[dict get $synth $name] getName]
    if {$before eq $master_name} {
      count kept "" $inst
    } elseif {[string match DFFHQN* $before] && [string match SDFH* $master_name]} {
      set same [expr {[regsub {^DFFHQN} [vt_free $before] {}] eq [regsub {^SDFH} [vt_free $master_name] {}]}]
      count scan [expr {$same ? "flops swapped to SDFH" : "flops swapped to SDFH, other drive"}] $inst
    } elseif {[vt_free $before] eq [vt_free $master_name]} {
      count resized "threshold voltage only" $inst
    } elseif {[function $before] eq [function $master_name]} {
      set group [expr {[regexp {_(L|R|SL)$} $before -> vt] && [string match *_$vt $master_name] ?
        "drive strength" : "drive strength and threshold voltage"}]
      count resized $group $inst
    } else {
      count resized "other function" $inst
    }
    continue
  }

  if {[set group [match $scan_patterns $short]] ne ""} {
    count scan $group $inst
  } elseif {[set group [match $clock_patterns $short]] ne ""} {
    count clock $group $inst
  } elseif {[is_buffer $master_name] && [on_clock_net $inst]} {
    count clock "other buffers and inverters on clock nets" $inst
    lappend clock_others "$name ($master_name)"
  } elseif {[set group [match $hold_patterns $short]] ne ""} {
    count hold $group $inst
    lappend hold_cells $inst
  } elseif {[set group [match $repair_patterns $short]] ne ""} {
    count repair $group $inst
  } elseif {[string match HB* $master_name]} {
    count hold "other delay cells (HB)" $inst
    lappend hold_cells $inst
  } else {
    count unclassified "" $inst
    lappend unclassified "$name ($master_name)"
  }
}

# synthesized cells that the flow removed
set removed_cells {}
set removed_area 0.0
set removed_count 0
dict for {name master} $synth {
  if {[dict exists $final $name]} continue
  incr removed_count
  set removed_area [expr {$removed_area + [area $master]}]
  dict incr removed_cells [function [$master getName]]
}

# Endpoints behind each hold cell: its output is followed through combinational cells to
# register, macro and port pins.
set hold_groups {}
set hold_area {}
set pin_groups {}
foreach inst $hold_cells {
  set kinds {}
  set pins {}
  set queue {}
  set seen {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend queue [$iterm getNet] }
  }
  for {set next 0} {$next < [llength $queue]} {incr next} {
    set net [lindex $queue $next]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        dict set kinds port 1
        dict set pins "output port" 1
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set load [$iterm getInst]
      set master [$load getMaster]
      set pin [[$iterm getMTerm] getName]
      regsub {\[\d+\]$} $pin {} pin_group
      if {[$master isBlock]} {
        set kind [expr {[$master getName] eq "katla_tile" ? "tile" : "sram"}]
        dict set kinds $kind 1
        dict set pins "$kind $pin_group" 1
      } elseif {[is_sequential [$master getName]]} {
        set kind [expr {$pin eq "SI" ? "scan" : "register"}]
        dict set kinds $kind 1
        dict set pins "$kind $pin" 1
      } else {
        foreach output [$load getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
        }
      }
    }
  }
  set kinds [lsort [dict keys $kinds]]
  if {"tile" in $kinds} {
    set group [expr {$kinds eq "tile" ? "into tile pins only" : "into tile pins and elsewhere"}]
  } elseif {"sram" in $kinds} {
    set group [expr {$kinds eq "sram" ? "into SRAM pins only" : "into SRAM pins and elsewhere"}]
  } elseif {$kinds eq "scan"} {
    set group "into scan inputs (SI) only"
  } elseif {[llength $kinds]} {
    set group "elsewhere (register data pins, output ports)"
  } else {
    set group "driving no endpoint"
  }
  dict incr hold_groups $group
  dict set hold_area $group [expr {[lookup $hold_area $group 0.0] + [area [$inst getMaster]]}]
  foreach pin [dict keys $pins] { dict incr pin_groups $pin }
}

# report
set stream [open $report_file w]
proc line {args} { puts $::stream [join $args] }
proc row {name cells cell_area} {
  puts $::stream [format "%-52s %8d %12.1f" $name $cells $cell_area]
}
set synth_count [dict size $synth]
line "cells of $top by class"
line "synthesized: $synth_file ($synth_count cells)"
line "final: $final_file ([dict size $final] instances)"
line ""
line [format "%-52s %8s %12s" class cells area_um2]
set logic 0
set logic_area 0.0
set titles {
  kept {synthesized, unchanged}
  resized {synthesized, other master}
  scan {scan insertion}
  clock {clock tree}
  repair {design and timing repair}
  hold {hold repair}
  unclassified {unclassified}
}
foreach group {"threshold voltage only" "drive strength" "drive strength and threshold voltage" "other function"} {
  dict incr tally_cells "resized\t$group" 0
  dict set tally_area "resized\t$group" [lookup $tally_area "resized\t$group" 0.0]
}
foreach {class title} $titles {
  set cells [lookup $tally_cells $class 0]
  set class_area [lookup $tally_area $class 0.0]
  row $title $cells $class_area
  incr logic $cells
  set logic_area [expr {$logic_area + $class_area}]
  foreach key [lsort [dict keys $tally_cells "$class\t*"]] {
    row "  [lindex [split $key \t] 1]" [dict get $tally_cells $key] [dict get $tally_area $key]
  }
}
row "logic cells" $logic $logic_area
row "macros" [lookup $tally_cells macros 0] [lookup $tally_area macros 0.0]
foreach key [lsort [dict keys $tally_cells "macros\t*"]] {
  row "  [lindex [split $key \t] 1]" [dict get $tally_cells $key] [dict get $tally_area $key]
}
row "physical only (left out of the logic cells)" [lookup $tally_cells physical 0] [lookup $tally_area physical 0.0]
foreach key [lsort [dict keys $tally_cells "physical\t*"]] {
  row "  [lindex [split $key \t] 1]" [dict get $tally_cells $key] [dict get $tally_area $key]
}
row "synthesized cells removed" $removed_count $removed_area
foreach {base cells} [lsort -stride 2 -index 1 -integer -decreasing $removed_cells] {
  line [format "  %-50s %8d" $base $cells]
}

line ""
line "balance: $synth_count synthesized = $named in the final database under their names + $removed_count removed"
set ties [lookup $tally_cells "physical\ttie" 0]
line "logic cells and ties: [expr {$logic + $ties}]"
if {[llength $clock_others]} {
  line "other buffers and inverters on clock nets, by name:"
  foreach name [lrange [lsort $clock_others] 0 19] { line "  $name" }
}

line ""
line "hold cells by the endpoints behind them"
dict for {group cells} $hold_groups {
  line [format "  %-50s %8d %12.1f" $group $cells [dict get $hold_area $group]]
}
line "hold cells by endpoint pin (a cell counts once under each pin that it reaches)"
foreach {pin cells} [lsort -stride 2 -index 1 -integer -decreasing $pin_groups] {
  line [format "  %-50s %8d" $pin $cells]
}

set verdict PASS
if {[llength $unclassified]} {
  line ""
  line "unclassified cells, first of [llength $unclassified]:"
  foreach name [lrange [lsort $unclassified] 0 19] { line "  $name" }
  set verdict FAIL
}
close $stream

puts "$label: $synth_count synthesized, $logic logic cells, [lookup $tally_cells physical 0] physical only,\
  [llength $unclassified] unclassified, report $report_file"
foreach name [lrange [lsort $unclassified] 0 19] { puts "$label: unclassified $name" }
puts "$label: $verdict"
if {$verdict ne "PASS"} { exit 1 }
