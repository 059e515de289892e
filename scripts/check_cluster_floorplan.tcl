# Floorplan and scan rules of the cluster, on its placed or final database, the tile's database
# and scan chain list, and the flow settings.
# CLUSTER_ODB=... openroad -no_splash -no_init -threads 1 -exit scripts/check_cluster_floorplan.tcl,
# with CLUSTER_CONFIG, TILE_ODB and TILE_CHAINS to name other inputs.

set odb_file build/cluster/results/asap7/cluster/base/3_place.odb
set config_file flow/cluster/config.mk
set tile_odb_file build/tile/results/asap7/tile/base/6_final.odb
set tile_chains_file build/tile/results/asap7/tile/base/scan_chains.txt
foreach {variable name} {CLUSTER_ODB odb_file CLUSTER_CONFIG config_file TILE_ODB tile_odb_file \
    TILE_CHAINS tile_chains_file} {
  if {[info exists ::env($variable)]} { set $name $::env($variable) }
}

set channel_limit 12.0
set tile_order {0 1 2 3 7 6 5 4}
set chains 12
set chain_spread 0.02
set top_layer M7
set macro_orientations {R0 MX MY R180}

set failures {}
proc fail {message} {
  upvar #0 failures failures
  lappend failures $message
  puts "FAIL $message"
}

proc finish {} {
  upvar #0 failures failures
  if {[llength $failures]} {
    puts "[llength $failures] failures"
    puts "check_cluster_floorplan: FAIL"
    exit 1
  }
  puts "check_cluster_floorplan: PASS"
  exit 0
}

proc um {value} {
  return [format %.3f [expr {$value / 1000.0}]]
}

# inputs
foreach file [list $odb_file $tile_odb_file $tile_chains_file $config_file] {
  if {![file readable $file]} { fail "cannot read $file" }
}
if {[llength $failures]} finish
if {[catch {read_db $odb_file} message]} {
  fail "cannot read $odb_file: $message"
  finish
}
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
if {[$block getDbUnitsPerMicron] != 1000} { fail "database units are not nanometres" }
set tile_db [odb::dbDatabase_create]
if {[catch {odb::read_db $tile_db $tile_odb_file} message] || [$tile_db getChip] eq "NULL"} {
  fail "cannot read $tile_odb_file: $message"
  finish
}
set tile_block [[$tile_db getChip] getBlock]
puts "cluster $odb_file, tile $tile_odb_file"

# tiles: two rows of four, numbered 4 * row + column from the south-west
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "katla_tile"} { lappend tiles $inst }
}
if {[llength $tiles] != 8} { fail "[llength $tiles] katla_tile instances, not 8" }
if {![llength $tiles]} finish
foreach inst $tiles {
  if {[$inst getOrient] ne "R0"} { fail "[$inst getName] is in [$inst getOrient], not R0" }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "[$inst getName] is [$inst getPlacementStatus], not fixed"
  }
}

# a tile that starts above the tops of the row below starts a new row
set rows {}
set row_top ""
foreach inst [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $tiles] {
  set box [$inst getBBox]
  if {$row_top eq "" || [$box yMin] >= $row_top} { lappend rows {} }
  lset rows end [concat [lindex $rows end] [list $inst]]
  set row_top [expr {$row_top eq "" ? [$box yMax] : max($row_top, [$box yMax])}]
}
if {[llength $rows] != 2} { fail "tiles stand in [llength $rows] rows, not 2" }

set tile_of {}
set channels {}
set row 0
set previous_top ""
foreach members $rows {
  set members [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $members]
  if {[llength $members] != 4} { fail "row $row holds [llength $members] tiles, not 4" }
  set y [tcl::mathfunc::min {*}[lmap inst $members { [$inst getBBox] yMin }]]
  if {[llength [lsort -unique [lmap inst $members { [$inst getBBox] yMin }]]] != 1} {
    fail "the tiles of row $row do not stand on one line"
  }
  set edge [$die xMin]
  set column 0
  foreach inst $members {
    set box [$inst getBBox]
    lappend channels [list "row $row column $column west" [expr {[$box xMin] - $edge}]]
    set edge [$box xMax]
    dict set tile_of $inst [list $row $column]
    if {[regexp {g_tile\\?\[(\d+)\\?\]} [$inst getName] -> number] && $number != 4 * $row + $column} {
      fail "[$inst getName] is placed at row $row column $column, the place of tile [expr {4 * $row + $column}]"
    }
    incr column
  }
  lappend channels [list "row $row east" [expr {[$die xMax] - $edge}]]
  set top [tcl::mathfunc::max {*}[lmap inst $members { [$inst getBBox] yMax }]]
  if {$previous_top ne ""} {
    lappend channels [list "between rows [expr {$row - 1}] and $row" [expr {$y - $previous_top}]]
  }
  set previous_top $top
  incr row
}
foreach entry $channels {
  lassign $entry where width
  if {$width > 1000 * $channel_limit} { fail "channel $where is [um $width] um, over $channel_limit um" }
  if {$width < 0} { fail "tiles overlap at $where" }
}
set column_x [dict create]
dict for {inst place} $tile_of { dict lappend column_x [lindex $place 1] [[$inst getBBox] xMin] }
dict for {column xs} $column_x {
  if {[llength [lsort -unique $xs]] != 1} { fail "tile column $column is not aligned between the rows" }
}
lassign [lindex [lsort -integer -decreasing -index 1 $channels] 0] widest_place widest
puts "tiles: [llength $tiles] in [join [lsort -unique [lmap inst $tiles { $inst getOrient }]] { and }],\
  widest channel [um $widest] um ($widest_place), channels [join [lmap entry $channels { um [lindex $entry 1] }] { }] um"

# bands below and above the tile rows
set south_top [tcl::mathfunc::min {*}[lmap inst $tiles { [$inst getBBox] yMin }]]
set north_bottom [tcl::mathfunc::max {*}[lmap inst $tiles { [$inst getBBox] yMax }]]
puts "bands: south [um [$die yMin]] to [um $south_top] um, north [um $north_bottom] to [um [$die yMax]] um"

# macros, two under or over each tile with their pins facing each other across the bank logic
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] ne "katla_tile"} { lappend macros $inst }
}
if {[llength $macros] != 16} { fail "[llength $macros] macros, not 16" }
set band_count {south 0 north 0}
set pin_sides {}
set bank_macros {}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getOrient] ni $macro_orientations} { fail "macro $name is in [$inst getOrient]" }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { fail "macro $name is [$inst getPlacementStatus], not fixed" }
  if {![regexp {g_bank\\?\[(\d+)\\?\]} $name -> bank]} { fail "macro $name belongs to no bank"; continue }
  dict lappend bank_macros $bank $inst
  set tile [$block findInst "g_tile\\\[$bank\\\].u_tile"]
  if {$tile eq "NULL" || ![dict exists $tile_of $tile]} { fail "macro $name has no tile $bank"; continue }
  set tile_box [$tile getBBox]
  if {[$box xMin] < [$tile_box xMin] || [$box xMax] > [$tile_box xMax]} {
    fail "macro $name is not under or over tile $bank"
  }
  if {[lindex [dict get $tile_of $tile] 0] == 0} {
    set band south
    set inside [expr {[$box yMin] >= [$die yMin] && [$box yMax] <= $south_top}]
  } else {
    set band north
    set inside [expr {[$box yMin] >= $north_bottom && [$box yMax] <= [$die yMax]}]
  }
  if {!$inside} { fail "macro $name of tile $bank is outside the $band band" } else { dict incr band_count $band }
}
dict for {bank pair} $bank_macros {
  if {[llength $pair] != 2} { fail "bank $bank has [llength $pair] macros, not 2"; continue }
  foreach inst $pair other [lreverse $pair] {
    set box [$inst getBBox]
    set sides {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} continue
      set pin [$iterm getBBox]
      set gaps [dict create west [expr {[$pin xMin] - [$box xMin]}] east [expr {[$box xMax] - [$pin xMax]}] \
        south [expr {[$pin yMin] - [$box yMin]}] north [expr {[$box yMax] - [$pin yMax]}]]
      lappend sides [lindex [lsort -integer -stride 2 -index 1 $gaps] 0]
    }
    set sides [lsort -unique $sides]
    set facing [expr {[[$other getBBox] xMin] > [$box xMax] ? "east" : "west"}]
    if {$sides ne $facing} {
      fail "macro [$inst getName] has its pins on the [join $sides { and }] side, not facing its bank logic on the $facing"
    }
    dict lappend pin_sides "[$inst getOrient] [join $sides { and }]" [$inst getName]
  }
}

# macros clear of each other and of the tiles
set blocks [concat $macros $tiles]
foreach first $macros {
  foreach second [lrange $blocks [expr {[lsearch -exact $blocks $first] + 1}] end] {
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "macro [$first getName] overlaps [$second getName]"
    }
  }
}
puts "macros: [llength $macros], [dict get $band_count south] in the south band, [dict get $band_count north] in the north band,\
  [join [lmap {key names} $pin_sides { format "%d %s with pins %s" [llength $names] {*}$key }] {, }]"

# Channels carry repeaters only: every cell of the top's logic stands in a band. Cells that the
# flow adds after placement (clock tree, repair and hold buffers, fill) may stand in a channel.
set added {^(clkbuf_|clkload|clkinv|clk_spine_|clk_band|delaybuf_|place[0-9]|wire[0-9]|max_cap|max_length|fanout|split|rebuffer|input[0-9]|output[0-9]|load_slew|clone|hold[0-9]|macro_input_buffer|TAP_|PHY_|FILLER|DECAP|TIE)}
set outside {}
set logic 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} continue
  set name [$inst getName]
  set leaf [lindex [split $name /] end]
  if {[regexp $added $leaf] || [[$inst getMaster] getType] ne "CORE"} continue
  incr logic
  set box [$inst getBBox]
  if {[$box yMin] >= $south_top && [$box yMax] <= $north_bottom} { lappend outside $name }
}
foreach name [lrange $outside 0 19] { fail "logic cell $name stands between the bands" }
if {[llength $outside] > 20} { fail "[expr {[llength $outside] - 20}] more logic cells stand between the bands" }
puts "band logic: $logic cells, [expr {$logic - [llength $outside]}] in the bands"

# bank logic kept to its tile's column and band, a figure only
set bank_cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![regexp {^g_bank\\?\[(\d+)\\?\]\.} [$inst getName] -> bank]} continue
  set tile [$block findInst "g_tile\\\[$bank\\\].u_tile"]
  if {$tile eq "NULL" || ![dict exists $tile_of $tile]} continue
  set box [$inst getBBox]
  set tile_box [$tile getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set in_band [expr {[lindex [dict get $tile_of $tile] 0] == 0 ? $y <= $south_top : $y >= $north_bottom}]
  dict lappend bank_cells $bank [expr {$in_band && $x >= [$tile_box xMin] && $x <= [$tile_box xMax]}]
}
set bank_share [lmap {bank kept} $bank_cells { format "%d %.0f%%" $bank [expr {100.0 * [tcl::mathop::+ {*}$kept] / [llength $kept]}] }]
puts "bank logic in its tile's column and band: [join [lsort -integer -index 0 $bank_share] {, }]"

# halo edge registers, found from the halo ports through buffers and at most one gate
proc is_register {inst} {
  return [regexp {^(DFF|SDF|DHL|DLL)} [[$inst getMaster] getName]]
}
proc is_buffer {inst} {
  return [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]
}
proc registers_after {net gates} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || [[$inst getMaster] isBlock]} continue
    if {[is_register $inst]} {
      lappend found $inst
    } elseif {[is_buffer $inst] || $gates > 0} {
      set left [expr {[is_buffer $inst] ? $gates : $gates - 1}]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[registers_after [$output getNet] $left]
        }
      }
    }
  }
  return $found
}
proc registers_before {net gates} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] || [[$inst getMaster] isBlock]} continue
    if {[is_register $inst]} {
      lappend found $inst
    } elseif {[is_buffer $inst] || $gates > 0} {
      set left [expr {[is_buffer $inst] ? $gates : $gates - 1}]
      foreach input [$inst getITerms] {
        if {![$input isOutputSignal] && [$input getSigType] eq "SIGNAL" && [$input getNet] ne "NULL"} {
          lappend found {*}[registers_before [$input getNet] $left]
        }
      }
    }
  }
  return $found
}

foreach {side band} {n north s south} {
  set registers {}
  foreach bterm [$block getBTerms] {
    if {![string match halo_${side}_* [$bterm getName]] || [$bterm getNet] eq "NULL"} continue
    if {[$bterm getIoType] eq "INPUT"} {
      set found [registers_after [$bterm getNet] 1]
    } else {
      set found [registers_before [$bterm getNet] 1]
    }
    if {![llength $found]} { fail "port [$bterm getName] has no edge register" }
    foreach inst $found { dict set registers $inst [$bterm getName] }
  }
  set outside {}
  dict for {inst port} $registers {
    set box [$inst getBBox]
    if {$band eq "north"} {
      set inside [expr {[$box yMin] >= $north_bottom && [$box yMax] <= [$die yMax]}]
    } else {
      set inside [expr {[$box yMin] >= [$die yMin] && [$box yMax] <= $south_top}]
    }
    if {!$inside} { lappend outside "[$inst getName] ($port) at y [um [$box yMin]] um" }
  }
  foreach entry [lrange $outside 0 19] { fail "halo_$side register $entry is outside the $band band" }
  if {[llength $outside] > 20} { fail "[expr {[llength $outside] - 20}] more halo_$side registers are outside the $band band" }
  puts "halo_$side registers: [dict size $registers], [expr {[dict size $registers] - [llength $outside]}] in the $band band"
}

# ports by edge, pins up to the top signal layer
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set port_rules {
  {^halo_n_} north
  {^(halo_s_|fab_rx_|fab_tx_|tap_|scan_|tck$|trst_n$|clk$|rst_n$)} south
}
set port_count {south 0 north 0}
set pin_layers {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set side ""
  foreach {pattern edge} $port_rules {
    if {[regexp $pattern $name]} { set side $edge; break }
  }
  if {$side eq ""} { fail "port $name has no edge"; continue }
  if {![llength [$bterm getBPins]]} { fail "port $name is not placed"; continue }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      lappend pin_layers [$layer getName]
      if {[$layer getRoutingLevel] == 0 || [$layer getRoutingLevel] > $top_level} {
        fail "port $name is on [$layer getName], above $top_layer"
      }
      set on [expr {$side eq "south" ? [$box yMin] == [$die yMin] : [$box yMax] == [$die yMax]}]
      if {!$on} { fail "port $name is not on the $side edge" }
    }
  }
  dict incr port_count $side
}
puts "ports: [dict get $port_count south] on the south edge, [dict get $port_count north] on the north edge,\
  pins on [join [lsort -unique $pin_layers] { }]"

# routing layers, in the settings and in the wiring
set max_layer none
set config [open $config_file]
set settings [read $config]
close $config
if {![regexp -line {^export MAX_ROUTING_LAYER\s*=\s*(\S+)} $settings -> max_layer]} {
  fail "$config_file sets no MAX_ROUTING_LAYER"
} elseif {$max_layer ne $top_layer} {
  fail "$config_file routes signals up to $max_layer, not $top_layer"
}
set wired 0
set high_nets {}
set decoder [odb::dbWireDecoder]
set path_codes [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    incr wired
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$opcode in $path_codes} {
        set layer [$decoder getLayer]
      } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA} {
        set layer [[$decoder getTechVia] getTopLayer]
      } elseif {$opcode == $odb::dbWireDecoder_VIA} {
        set layer [[$decoder getVia] getTopLayer]
      } else {
        continue
      }
      if {[$layer getRoutingLevel] > $top_level} {
        lappend high_nets [$net getName]
        break
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getRoutingLevel] > $top_level} {
        lappend high_nets [$net getName]
        break
      }
    }
  }
}
set high_nets [lsort -unique $high_nets]
if {[llength $high_nets]} {
  fail "[llength $high_nets] signal nets are wired above $top_layer, first [lindex $high_nets 0]"
}
set supply_shapes 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getRoutingLevel] > $top_level} { incr supply_shapes }
    }
  }
}
puts "routing: MAX_ROUTING_LAYER $max_layer, $wired signal nets wired, [llength $high_nets] above $top_layer,\
  $supply_shapes supply shapes above $top_layer"

# supply pins of every cell, tile and macro on a supply net
set supply_pins 0
set unconnected {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    incr supply_pins
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} { lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]" }
  }
}
if {[llength $unconnected]} {
  fail "[llength $unconnected] supply pins are not on a supply net, first [lindex $unconnected 0]"
}
puts "supply pins: $supply_pins, [expr {$supply_pins - [llength $unconnected]}] on a supply net"

# clock domains and synchronizers of the top
proc clock_root {net} {
  upvar #0 clock_roots roots
  set key [$net getName]
  if {[info exists roots($key)]} { return $roots($key) }
  set root ""
  foreach bterm [$net getBTerms] { set root [$bterm getName] }
  foreach iterm [$net getITerms] {
    if {$root ne "" || ![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set root [clock_root [[$inst findITerm CLK] getNet]]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set root [clock_root [[$inst findITerm A] getNet]]
    } else {
      set root [$inst getName]
    }
  }
  set roots($key) $root
  return $root
}

# the cell or port that drives a net, through buffers and inverters
proc source_of {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} { return [source_of [[$inst findITerm A] getNet]] }
    return [list cell $inst]
  }
  return {}
}

set domain {}
foreach inst [$block getInsts] {
  if {![is_register $inst]} continue
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} { fail "register [$inst getName] has no clock"; continue }
  dict set domain $inst [clock_root [$clock_pin getNet]]
}
# cells loaded by a net, through buffers and inverters
proc loads_of {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL"} { lappend found {*}[loads_of $out] }
    } else {
      lappend found $inst
    }
  }
  return $found
}

# A first stage takes its data from registers of the other clock through at most two gates, or
# from a tie cell with a port on its reset in the reset synchronizer, and feeds exactly one
# register of its own clock.
set first_stages {}
dict for {inst clock} $domain {
  set data [$inst findITerm D]
  set output [$inst findITerm QN]
  if {$output eq "NULL"} { set output [$inst findITerm Q] }
  if {$data eq "NULL" || [$data getNet] eq "NULL" || $output eq "NULL" || [$output getNet] eq "NULL"} continue
  set loads [loads_of [$output getNet]]
  if {[llength $loads] != 1 || ![dict exists $domain [lindex $loads 0]] || [dict get $domain [lindex $loads 0]] ne $clock} continue
  lassign [source_of [$data getNet]] kind source
  if {$kind eq "cell" && [string match TIE* [[$source getMaster] getName]]} {
    set reset [$inst findITerm RESETN]
    if {$reset ne "NULL" && [$reset getNet] ne "NULL" && [lindex [source_of [$reset getNet]] 0] eq "port"} {
      dict set first_stages $inst [lindex [source_of [$reset getNet]] 1]
    }
    continue
  }
  set clocks [lsort -unique [lmap source [registers_before [$data getNet] 2] {
    if {[dict exists $domain $source]} { dict get $domain $source } else continue
  }]]
  if {[llength $clocks] && $clock ni $clocks} { dict set first_stages $inst [join $clocks] }
}
set sync_stages [dict keys $first_stages]
dict for {inst clock} $domain {
  set data [$inst findITerm D]
  if {$data eq "NULL" || [$data getNet] eq "NULL"} continue
  lassign [source_of [$data getNet]] kind source
  if {$kind eq "cell" && [dict exists $first_stages $source]} { lappend sync_stages $inst }
}
set test_clock {}
dict for {inst clock} $domain {
  if {$clock eq "tck"} { lappend test_clock $inst }
}
set off_chain [lsort -unique [concat $sync_stages $test_clock]]

# the test-mode register, found from the tiles' test_mode pins back through its synchronizer
set test_mode_register ""
set test_mode_pin [[lindex $tiles 0] findITerm test_mode]
if {$test_mode_pin ne "NULL" && [$test_mode_pin getNet] ne "NULL"} {
  lassign [source_of [$test_mode_pin getNet]] kind second
  if {$kind eq "cell" && $second in $sync_stages} {
    lassign [source_of [[$second findITerm D] getNet]] kind first
    if {$kind eq "cell" && [dict exists $first_stages $first]} {
      lassign [source_of [[$first findITerm D] getNet]] kind register
      if {$kind eq "cell" && [is_register $register]} { set test_mode_register $register }
    }
  }
}
if {$test_mode_register eq ""} {
  fail "the tiles' test_mode pins are not driven through a synchronizer from a test-mode register"
} elseif {$test_mode_register ni $off_chain} {
  lappend off_chain $test_mode_register
}
puts "off chain: [llength $test_clock] registers on tck, [dict size $first_stages] synchronizers\
  ([join [lmap inst [dict keys $first_stages] { $inst getName }] {, }]),\
  test-mode register [expr {$test_mode_register eq "" ? "not found" : [$test_mode_register getName]}]"

# scan paths, followed through buffers to scan inputs of flops, latches and tiles
proc scan_sinks {net} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} { lappend found [list port $bterm] }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[[$inst getMaster] isBlock]} {
      if {[regexp {^scan_in\[(\d+)\]$} $pin -> index]} { lappend found [list tile $inst $index] }
    } elseif {[regexp {^(BUF|HB)} $master] || ([regexp {^AND2} $master] && $pin eq "A")} {
      # a buffer, or the AND that holds a scan output at 0 outside shift (its A pin)
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL"} { lappend found {*}[scan_sinks $out] }
    } elseif {$pin eq "SI" && [string match SDF* $master]} {
      lappend found [list flop $inst]
    } elseif {$pin eq "D" && [string match DLL* $master]} {
      lappend found [list latch $inst]
    }
  }
  return $found
}

# a chain from a net to its port, a tile entered at scan_in[k] left at scan_out[k]
proc follow {net} {
  set path {}
  set seen {}
  while 1 {
    set sinks [scan_sinks $net]
    if {[llength $sinks] != 1} { return [list $path "[llength $sinks] scan loads on net [$net getName]"] }
    set sink [lindex $sinks 0]
    lassign $sink kind inst index
    if {$kind eq "port"} { return [list [lappend path $sink] ""] }
    if {[dict exists $seen "$inst $index"]} { return [list $path "a loop at [$inst getName]"] }
    dict set seen "$inst $index" 1
    lappend path $sink
    if {$kind eq "tile"} {
      set output [$inst findITerm "scan_out\[$index\]"]
    } else {
      set output [lindex [lmap iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { set iterm } else continue }] 0]
    }
    if {$output eq "" || $output eq "NULL" || [$output getNet] eq "NULL"} {
      return [list $path "no net after [$inst getName]"]
    }
    set net [$output getNet]
  }
}

# tile chains, from the list and from the tile's database
set tile_chains {}
set tile_cells {}
set chain_list [open $tile_chains_file]
foreach line [split [read $chain_list] \n] {
  if {[regexp {^chain (\d+) (\S+) (\S+) length (\d+)} $line -> index in out length]} {
    dict set tile_chains $index [dict create in $in out $out length $length]
    dict set tile_cells $index {}
  } elseif {[regexp {^\s+(latch|flop) (\S+)} $line -> kind name] && [info exists index]} {
    dict lappend tile_cells $index [list $kind $name]
  }
}
close $chain_list
if {[dict size $tile_chains] != $chains} { fail "$tile_chains_file lists [dict size $tile_chains] chains, not $chains" }
set latch_count 0
dict for {index chain} $tile_chains {
  set cells [dict get $tile_cells $index]
  set listed [lmap cell $cells { if {[lindex $cell 0] eq "flop"} { lindex $cell 1 } else continue }]
  if {[llength $listed] != [dict get $chain length]} {
    fail "tile chain $index lists [llength $listed] flops, not its length [dict get $chain length]"
  }
  set bterm [$tile_block findBTerm [dict get $chain in]]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { fail "tile port [dict get $chain in] is missing"; continue }
  lassign [follow [$bterm getNet]] path broken
  if {$broken ne ""} { fail "tile chain $index breaks after [llength $path] cells: $broken"; continue }
  set first [lindex $path 0]
  set last [lindex $path end-1]
  foreach {cell where} [list $first [dict get $chain in] $last [dict get $chain out]] {
    lassign $cell kind inst
    if {$kind ne "latch" || ![regexp {^DLLx1_} [[$inst getMaster] getName]]} {
      fail "tile chain $index has no DLLx1 lockup latch at $where"
    } else {
      incr latch_count
    }
  }
  if {[[lindex $path end 1] getName] ne [dict get $chain out]} {
    fail "tile chain $index leaves on [[lindex $path end 1] getName], not [dict get $chain out]"
  }
  set traced [lmap cell $path { if {[lindex $cell 0] eq "flop"} { [lindex $cell 1] getName } else continue }]
  if {$traced ne $listed} {
    fail "tile chain $index has [llength $traced] flops in $tile_odb_file, [llength $listed] in $tile_chains_file, or another order"
  }
  if {[lindex $cells 0 1] ne [[lindex $first 1] getName] || [lindex $cells end 1] ne [[lindex $last 1] getName]} {
    fail "tile chain $index has other lockup latches in $tile_chains_file than in the database"
  }
}
set tile_lengths [lmap {index chain} $tile_chains { dict get $chain length }]
if {![llength $tile_lengths]} finish
puts "tile chains: [dict size $tile_chains], [tcl::mathfunc::min {*}$tile_lengths] to [tcl::mathfunc::max {*}$tile_lengths] flops,\
  $latch_count DLLx1 lockup latches at the tile's scan ports"

# cluster chains
set on_chain {}
set lengths {}
set lengths_a {}
set lengths_b {}
for {set c 0} {$c < $chains} {incr c} {
  set bterm [$block findBTerm "scan_in\[$c\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { fail "scan_in\[$c\] is missing or unconnected"; continue }
  lassign [follow [$bterm getNet]] path broken
  if {$broken ne ""} { fail "chain $c breaks after [llength $path] cells: $broken"; continue }
  set port [[lindex $path end 1] getName]
  if {$port ne "scan_out\[$c\]"} { fail "chain $c leaves on $port, not scan_out\[$c\]" }
  set path [lrange $path 0 end-1]

  set segments {}
  set top {}
  foreach cell $path {
    lassign $cell kind inst index
    if {$kind eq "tile"} {
      lappend segments [list top $top] $cell
      set top {}
    } else {
      lappend top $inst
      dict lappend on_chain $inst $c
    }
  }
  lappend segments [list top $top]
  set visited [lmap cell $path { if {[lindex $cell 0] eq "tile"} { set cell } else continue }]
  if {[llength $visited] != 8} { fail "chain $c passes [llength $visited] tiles, not 8"; continue }

  set order {}
  set previous ""
  foreach cell $visited {
    lassign $cell kind inst index
    lassign [dict get $tile_of $inst] row column
    lappend order [expr {4 * $row + $column}]
    if {$previous ne ""} {
      lassign $previous previous_row previous_column
      if {abs($row - $previous_row) + abs($column - $previous_column) != 1} {
        fail "chain $c hops from tile [lindex $order end-1] to tile [lindex $order end], which are not neighbours"
      }
    }
    set previous [list $row $column]
  }
  if {$order ne $tile_order} { fail "chain $c passes the tiles in the order $order, not $tile_order" }
  set inner [lrange $segments 2 end-2]
  foreach {between cell} $inner {
    if {[llength [lindex $between 1]]} {
      fail "chain $c has [llength [lindex $between 1]] top cells between two tiles"
    }
  }
  set segment_a [lindex $segments 0 1]
  set segment_b [lindex $segments end 1]
  if {![llength $segment_a]} { fail "chain $c has no top segment before the tiles" }
  if {![llength $segment_b]} { fail "chain $c has no top segment after the tiles" }

  foreach inst [concat $segment_a $segment_b] {
    if {$inst in $off_chain} { fail "chain $c passes [$inst getName], which must stay off the chains" }
  }
  foreach end [list [lindex $path 0 1] [lindex $path end 1]] {
    if {[dict exists $first_stages $end]} { fail "chain $c ends on the synchronizer first stage [$end getName]" }
  }

  set top_flops [llength [lmap inst [concat $segment_a $segment_b] { if {[string match SDF* [[$inst getMaster] getName]]} { set inst } else continue }]]
  set length $top_flops
  foreach cell $visited {
    set index [lindex $cell 2]
    if {![dict exists $tile_chains $index]} { fail "chain $c uses tile chain $index, which is not listed"; continue }
    incr length [dict get $tile_chains $index length]
  }
  lappend lengths_a [llength $segment_a]
  lappend lengths_b [llength $segment_b]
  lappend lengths $length
}

set scan_flops 0
set twice 0
set unchained {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  incr scan_flops
  if {![dict exists $on_chain $inst]} {
    lappend unchained [$inst getName]
  } elseif {[llength [dict get $on_chain $inst]] > 1} {
    incr twice
  }
}
if {[llength $unchained]} { fail "[llength $unchained] scan flops are on no chain, first [lindex $unchained 0]" }
if {$twice} { fail "$twice scan flops are on more than one chain" }
if {[llength $lengths] == $chains} {
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  set spread [expr {($longest - $shortest) / double($shortest)}]
  if {$spread > $chain_spread} {
    fail [format "chain lengths %d to %d flops differ by %.2f%%, over %.0f%%" $shortest $longest \
      [expr {100 * $spread}] [expr {100 * $chain_spread}]]
  }
  puts [format "chains: %d, first top segments %d to %d cells, second %d to %d, %d scan flops in the top,\
    lengths %d to %d flops (%.2f%%)" $chains [tcl::mathfunc::min {*}$lengths_a] [tcl::mathfunc::max {*}$lengths_a] \
    [tcl::mathfunc::min {*}$lengths_b] [tcl::mathfunc::max {*}$lengths_b] $scan_flops $shortest $longest \
    [expr {100 * $spread}]]
  puts "chain lengths: [join $lengths { }]"
}

finish
