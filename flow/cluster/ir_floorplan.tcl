# Static drop on the floorplan's grid, before placement: the macros at their
# specified 4 mW, each tile at an estimate, and the bumps as voltage sources
# spread over each bump's footprint. Standard cells are not placed yet and
# are left out. Run from the repository root (make ir-floorplan).

set results build/cluster/results/asap7/cluster/base
set tile_mw [expr {[info exists ::env(TILE_MW)] ? $::env(TILE_MW) : 48.0}]
set sram_mw 4.0
set supply 0.7
set bump_pitch 50.0
set bump_size 16.0

# typical corner, as the sign-off drop
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach lib [glob $lib_dir/asap7sc7p5t_*_${vt}_TT_nldm_*.lib*] { read_liberty $lib }
}
read_liberty $lib_dir/fakeram_256x64.lib
set tile_views [expr {[info exists ::env(TILE_VIEWS)] ? $::env(TILE_VIEWS) : "build/tile/results/asap7/tile/base"}]
read_liberty $tile_views/katla_tile_slow.lib
read_db $results/2_floorplan.odb
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# the platform gives M8 and M9 no resistance; sign-off takes 0.4 ohm a square
set_layer_rc -layer M8 -resistance 0.01
set_layer_rc -layer M9 -resistance 0.01

# power: unplaced cells out, macros and tiles at their figures
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] in {CORE CORE_TIEHIGH CORE_TIELOW}} { odb::dbInst_destroy $inst }
}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram_256x64 { set_pdnsim_inst_power -inst [$inst getName] -power [expr {$sram_mw / 1000}] }
    katla_tile { set_pdnsim_inst_power -inst [$inst getName] -power [expr {$tile_mw / 1000}] }
  }
}

# bumps: a 50 um array centred on the die, VDD and VSS alternating in both
# directions, so every VDD bump has VSS neighbours on four sides
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set width [expr {[$die dx] / double($dbu)}]
set height [expr {[$die dy] / double($dbu)}]
set columns [expr {round($width / $bump_pitch)}]
set rows [expr {round($height / $bump_pitch)}]
set x0 [expr {($width - ($columns - 1) * $bump_pitch) / 2}]
set y0 [expr {($height - ($rows - 1) * $bump_pitch) / 2}]
set bumps {VDD {} VSS {}}
for {set i 0} {$i < $columns} {incr i} {
  for {set j 0} {$j < $rows} {incr j} {
    set net [expr {($i + $j) % 2 ? "VSS" : "VDD"}]
    dict lappend bumps $net [list [expr {$x0 + $i * $bump_pitch}] [expr {$y0 + $j * $bump_pitch}]]
  }
}

# M9 feed points for sign-off: each strap of the bump's net under its
# footprint, every 4 um along the strap
set points [open build/cluster/bump_sources.toml w]
foreach net {VDD VSS} {
  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend straps [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      }
    }
  }
  set entries {}
  foreach bump [dict get $bumps $net] {
    lassign $bump x y
    foreach strap [lsort -real -unique $straps] {
      if {abs($strap - $x) > $bump_size / 2} continue
      for {set dy [expr {-$bump_size / 2 + 2}]} {$dy < $bump_size / 2} {set dy [expr {$dy + 4}]} {
        lappend entries [format {["M9", %.3f, %.3f]} $strap [expr {$y + $dy}]]
      }
    }
  }
  puts $points "sources.$net = \[[join $entries {, }]\]"
}
close $points

# drop on each rail
foreach net {VDD VSS} {
  set source_file build/cluster/bumps_$net.csv
  set file [open $source_file w]
  foreach bump [dict get $bumps $net] {
    lassign $bump x y
    puts $file [format "%.3f,%.3f,%.1f,%.2f" $x $y $bump_size [expr {$net eq "VDD" ? $supply : 0.0}]]
  }
  close $file
  set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? $supply : 0.0}]
  analyze_power_grid -net $net -vsrc $source_file -voltage_file build/cluster/ir_floorplan_$net.csv
}
puts "ir: tiles at $tile_mw mW, macros at $sram_mw mW, [llength [dict get $bumps VDD]] VDD and [llength [dict get $bumps VSS]] VSS bumps"
