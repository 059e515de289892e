# clock distribution of the cluster, built from the floorplan ahead of the tree builder
#
# The eight tile clock pins hang on a spine in the channels (clk_spine_*): a trunk up the
# channel on the centre line, an H in the middle channel, a buffer where each column's west
# channel meets it, and a driver beside each tile's clock pin. Every tile sees the same buffers
# and the same wire, since the tiles are identical R0 copies. The top's registers hang on two
# band trees (clk_band_south, clk_band_north), each fed by its own trunk from the clk port, and
# only these nets and the tck net are given to the tree builder, so that no builder buffer
# clusters tiles, SRAMs or both bands at once. The SRAMs' clock pins join the nearest leaf of
# their band's tree after the builder (clock_balance.tcl), which also delays the earlier side
# until the top's port registers and the tiles' port registers see the same mean arrival.

source [file join [file dirname [info script]] geometry.tcl]

configure_cts_characterization -max_slew 60

set block [ord::get_db_block]

set dbu [$block getDbUnitsPerMicron]
set clk_net [[$block findBTerm clk] getNet]

# every spine and trunk buffer takes LVT, as the tiles' own trees and the band trees do, so
# that both sides of the balance move alike from corner to corner
set trunk_master BUFx12_ASAP7_75t_L
set driver_master BUFx8_ASAP7_75t_L

proc clock_buffer {name master x y input} {
  set block [ord::get_db_block]
  set cell [[ord::get_db] findMaster $master]
  if {$cell eq "NULL"} { error "clock tree: no cell $master" }
  set inst [odb::dbInst_create $block $cell $name]
  set width [$cell getWidth]
  set height [$cell getHeight]
  $inst setLocation [expr {[katla::um $x] - $width / 2}] [expr {[katla::um $y] - $height / 2}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  # The output net is named after the buffer with the suffix _net: a net named like an
  # instance breaks the SPEF that the flow writes and reads back (each of its nodes, such as
  # clk_spine_root:19, reads as a pin of the instance), so that the final report and the ECO
  # stage of make-signoff-2 timed the spine and band nets without their wires (1,001 STA-1652
  # warnings), and Yosys rejects such a netlist.
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  return $output
}

# tile clock pins off the clk net
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "katla_tile"} continue
  set pin [$inst findITerm clk]
  if {$pin eq "NULL" || [$pin getNet] ne $clk_net} continue
  regexp {g_tile\\?\[(\d+)\\?\]} [$inst getName] -> t
  dict set tiles $t $inst
  $pin disconnect
}
if {[dict size $tiles] != 8} { error "clock tree: [dict size $tiles] tile clock pins on clk, not 8" }

# spine geometry
set tile_pin [[$katla::tile_master findMTerm clk] getBBox]
set pin_dy [expr {([$tile_pin yMin] + [$tile_pin yMax]) / 2.0 / $dbu}]
set port_x [expr {[[[$block findBTerm clk] getBBox] xCenter] / double($dbu)}]
set core_bottom $katla::core_bottom
set row0 [lindex $katla::row_y 0]
set row1 [lindex $katla::row_y 1]
set middle_y [expr {($row0 + $katla::tile_height + $row1) / 2}]
set west_channels {}
foreach x $katla::column_x {
  lappend west_channels [expr {($x - $katla::channel + $x) / 2}]
}
lset west_channels 0 [expr {([lindex $katla::column_x 0] + $core_bottom) / 2}]
set west_arm [expr {([lindex $west_channels 0] + [lindex $west_channels 1]) / 2}]
set east_arm [expr {([lindex $west_channels 2] + [lindex $west_channels 3]) / 2}]
set centre [expr {($west_arm + $east_arm) / 2}]
set pin_y0 [expr {$row0 + $pin_dy}]
set pin_y1 [expr {$row1 + $pin_dy}]
set column_y [expr {($pin_y0 + $pin_y1) / 2}]

# spine: trunk, H, columns, drivers
set spine_x [expr {$port_x - 2.0}]
set net [clock_buffer clk_spine_root $trunk_master $spine_x [expr {$core_bottom + 2.0}] $clk_net]
set trunk [clock_buffer clk_spine_trunk $trunk_master $spine_x $middle_y $net]
set net [clock_buffer clk_spine_centre $trunk_master $centre $middle_y $trunk]
set arms [list \
  [clock_buffer clk_spine_west $trunk_master $west_arm $middle_y $net] \
  [clock_buffer clk_spine_east $trunk_master $east_arm $middle_y $net]]
for {set k 0} {$k < 4} {incr k} {
  set arm [lindex $arms [expr {$k / 2}]]
  set column [clock_buffer clk_spine_column_$k $trunk_master [lindex $west_channels $k] $column_y $arm]
  foreach row {0 1} pin_y [list $pin_y0 $pin_y1] {
    set t [expr {4 * $row + $k}]
    set width [expr {[[[ord::get_db] findMaster $driver_master] getWidth] / double($dbu)}]
    set x [expr {[lindex $katla::column_x $k] - $width / 2 - 0.6}]
    set drive [clock_buffer clk_spine_tile_$t $driver_master $x $pin_y $column]
    [[dict get $tiles $t] findITerm clk] connect $drive
  }
}

# band trees: the trunk's branch at the middle channel goes down and up the centre-line channel
# to an H along each band's middle, whose four taps stand at the centres of the tile columns'
# sections of the band. The builder grows one tree below each tap, about one tile wide.
set band_x [expr {$port_x + 2.0}]
set bands [clock_buffer clk_band $trunk_master $band_x $middle_y $trunk]
set band_y(south) [expr {($core_bottom + $row0) / 2}]
set band_y(north) [expr {($row1 + $katla::tile_height + $katla::core_top) / 2}]
set section_x {}
foreach x $katla::column_x {
  lappend section_x [expr {$x + $katla::tile_width / 2}]
}
set ::clock_tree_taps {}
foreach side {south north} {
  set y $band_y($side)
  set root [clock_buffer clk_band_$side $trunk_master $band_x $y $bands]
  set west [clock_buffer clk_band_${side}_west $trunk_master [lindex $west_channels 1] $y $root]
  set east [clock_buffer clk_band_${side}_east $trunk_master [lindex $west_channels 3] $y $root]
  for {set k 0} {$k < 4} {incr k} {
    set arm [expr {$k < 2 ? $west : $east}]
    set name clk_band_${side}_$k
    clock_buffer $name $trunk_master [lindex $section_x $k] $y $arm
    dict set ::clock_tree_taps $name [list $side $k]
  }
}

# The spine's and the bands' long wires take double spacing on M4 to M7. Their width stays:
# the kit's width tables allow 24 nm or 120 nm on M4 and M5 (32 nm or 160 nm on M6 and M7), and
# the double width of cluster-route-9 left 188 RECTONLY markers after the route's second round.
create_ndr -name clk_trunk -spacing {M4:M7 *2}
foreach net [$block getNets] {
  set name [$net getName]
  if {[regexp {^clk_(spine|band)} $name] && ![string match clk_spine_tile_* $name]} {
    assign_ndr -ndr clk_trunk -net $name
  }
}

# every other sink of clk (registers, clock gates and SRAMs) joins the tap of its band and
# section
set boundaries [lrange $west_channels 1 3]
set moved {}
foreach iterm [$clk_net getITerms] {
  if {[$iterm isOutputSignal]} continue
  set inst [$iterm getInst]
  if {[string match clk_spine_* [$inst getName]] || [string match clk_band* [$inst getName]]} continue
  set box [$inst getBBox]
  set side [expr {([$box yMin] + [$box yMax]) / 2 > [katla::um $middle_y] ? "north" : "south"}]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set k 0
  foreach boundary $boundaries {
    if {$x > $boundary} { incr k }
  }
  $iterm disconnect
  $iterm connect [$block findNet clk_band_${side}_${k}_net]
  dict incr moved clk_band_${side}_$k
}
dict for {tap count} $moved {
  puts "clock tree: $count sinks on $tap"
}

# the builder takes the band nets and tck, and the gated nets below them
set ::clock_tree_nets [concat [lmap tap [dict keys $::clock_tree_taps] { string cat $tap _net }] tck]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set gclk [[$inst findITerm GCLK] getNet]
  if {$gclk ne "NULL"} { lappend ::clock_tree_nets [$gclk getName] }
}
puts "clock tree: [llength $::clock_tree_nets] nets for the builder"

set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -buf_list $::env(CTS_BUF_LIST) \
  -clk_nets [join $::clock_tree_nets " "]]
