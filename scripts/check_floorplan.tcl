# Floorplan and scan rules of the tile, on its placed database and its flow settings.
# openroad -exit scripts/check_floorplan.tcl, with TILE_ODB and TILE_CONFIG to name other inputs.

set odb_file build/tile/results/asap7/tile/base/3_place.odb
set config_file flow/tile/config.mk
if {[info exists ::env(TILE_ODB)]} { set odb_file $::env(TILE_ODB) }
if {[info exists ::env(TILE_CONFIG)]} { set config_file $::env(TILE_CONFIG) }

# Utilization (cells and taps over the core, fillers and decaps left out) is held to 60% within 4 points. The core is sized
# from the synthesized netlist and its scan growth, and placement repair moved the figure by
# under a point, so 4 points catch a core sized from a stale netlist without failing on repair.
set utilization {0.56 0.64}
set aspect {1.4 0.02}
set chains 12
set chain_spread 0.02
set top_layer M6

set failures {}
proc fail {message} {
  upvar #0 failures failures
  lappend failures $message
  puts "FAIL $message"
}

read_db $odb_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]

# utilization and aspect
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER" || [regexp {^(FILLER|DECAP)} [$master getName]]} continue
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
set core_area [expr {double([$core dx]) * [$core dy]}]
set used [expr {$cell_area / $core_area}]
lassign $utilization low high
if {$used < $low || $used > $high} {
  fail [format "utilization %.1f%% is outside %.0f%% to %.0f%%" [expr {100 * $used}] [expr {100 * $low}] [expr {100 * $high}]]
}
lassign $aspect ratio tolerance
set shape [expr {double([$core dx]) / [$core dy]}]
if {abs($shape - $ratio) > $tolerance} {
  fail [format "core is %.3f wide for 1 tall, not %.1f" $shape $ratio]
}
puts [format "core %.2f x %.2f um, utilization %.1f%%, aspect %.3f" \
  [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}] [expr {100 * $used}] $shape]

# pins by edge and layer
set rules {
  {^(clk|rst_n|in_valid|in_data\[\d+\]|ctl_\w+(\[\d+\])?|stat_\w+|scan_in\[\d+\]|scan_en|test_mode)$} west {M4 M6}
  {^(out_valid|out_data\[\d+\]|scan_out\[\d+\])$} east {M4 M6}
  {^halo_n_} north {M5}
  {^halo_s_} south {M5}
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne $top_layer} { fail "supply pin $name on [[$box getTechLayer] getName]" }
      }
    }
    continue
  }
  set rule {}
  foreach {pattern side layers} $rules {
    if {[regexp $pattern $name]} { set rule [list $side $layers]; break }
  }
  if {![llength $rule]} { fail "port $name has no edge"; continue }
  lassign $rule side layers
  set bpins [$bterm getBPins]
  if {![llength $bpins]} { fail "port $name is not placed"; continue }
  foreach bpin $bpins {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$layer ni $layers} { fail "port $name is on $layer, not [join $layers { or }]" }
      set at [dict create \
        west [expr {[$box xMin] == [$die xMin]}] east [expr {[$box xMax] == [$die xMax]}] \
        south [expr {[$box yMin] == [$die yMin]}] north [expr {[$box yMax] == [$die yMax]}]]
      if {![dict get $at $side]} { fail "port $name is not on the $side edge" }
    }
  }
}

# routing layers in the settings
set config [open $config_file]
set settings [read $config]
close $config
if {![regexp -line {^export MAX_ROUTING_LAYER\s*=\s*(\S+)} $settings -> max_layer]} {
  fail "$config_file sets no MAX_ROUTING_LAYER"
} elseif {$max_layer ne $top_layer} {
  fail "$config_file routes signals up to $max_layer, above $top_layer"
}

# scan chains, traced from each scan_in through the SI pins and any repair buffers
proc scan_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [$iterm getMTerm] eq "NULL"} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[regexp {^(BUF|HB)} $master]} {
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL"} { lappend found {*}[scan_loads $out] }
    } elseif {($pin eq "SI" && [string match SDFH* $master]) || ($pin eq "D" && [string match DLL* $master])} {
      lappend found $iterm
    }
  }
  return $found
}

# ports reached from a net through buffers and the AND that holds scan_out at 0 outside shift
proc output_ports {net} {
  if {$net eq "NULL"} { return {} }
  set ports [lmap b [$net getBTerms] { $b getName }]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set master [[[$iterm getInst] getMaster] getName]
    if {[regexp {^(BUF|HB)} $master] || ([regexp {^AND2} $master] && [[$iterm getMTerm] getName] eq "A")} {
      lappend ports {*}[output_ports [[[$iterm getInst] findITerm Y] getNet]]
    }
  }
  return $ports
}

set lengths {}
for {set c 0} {$c < $chains} {incr c} {
  set bterm [$block findBTerm "scan_in\[$c\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { fail "scan_in\[$c\] is missing or unconnected"; continue }
  set loads [scan_loads [$bterm getNet]]
  if {[llength $loads] != 1 || ![string match DLL* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    fail "scan_in\[$c\] does not enter a lockup latch"
    continue
  }
  set inst [[lindex $loads 0] getInst]
  set length 0
  while 1 {
    set output [expr {[string match DLL* [[$inst getMaster] getName]] ? "Q" : "QN"}]
    set net [[$inst findITerm $output] getNet]
    if {$net eq "NULL"} { set loads {} } else { set loads [scan_loads $net] }
    if {[llength $loads] != 1} break
    set inst [[lindex $loads 0] getInst]
    if {[string match DLL* [[$inst getMaster] getName]]} break
    incr length
  }
  if {[llength $loads] != 1} { fail "chain $c breaks after $length flops, at [$inst getName]"; continue }
  set ports [output_ports [[$inst findITerm Q] getNet]]
  if {"scan_out\[$c\]" ni $ports} {
    fail "chain $c does not leave its lockup latch on scan_out\[$c\]"
  }
  lappend lengths $length
}
if {[llength $lengths] == $chains} {
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  if {$shortest == 0 || ($longest - $shortest) > $chain_spread * $shortest} {
    fail "chain lengths $shortest to $longest differ by more than [expr {100 * $chain_spread}]%"
  }
  puts "chains $chains, $shortest to $longest flops"
}

# supply pins of every cell on a supply net
set unconnected {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} { lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]" }
  }
}
if {[llength $unconnected]} {
  fail "[llength $unconnected] supply pins are not on a supply net, first [lindex $unconnected 0]"
}

if {[llength $failures]} {
  puts "check_floorplan: [llength $failures] failures"
  exit 1
}
puts "check_floorplan: pass"
