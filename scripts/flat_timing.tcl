# Flat timing of the cluster with the tile's netlist in each of its copies, one mode at one corner.
# sta -exit scripts/flat_timing.tcl, with FLAT_MODE, FLAT_CORNER, FLAT_LIBERTY (the corner's cell
# files), FLAT_TILE, FLAT_CLUSTER and FLAT_REPORTS.

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set label "flat_timing $mode $corner"
set reports $::env(FLAT_REPORTS)
file mkdir $reports

proc fail {reason} {
  puts "$::label: $reason"
  puts "$::label: FAIL"
  exit 1
}

# inputs
set spef_name [dict get {slow SS fast FF} $corner]
set tile_netlist $::env(FLAT_TILE)/layout/final.v
set tile_spef $::env(FLAT_TILE)/parasitics/$spef_name.spef
set cluster_netlist $::env(FLAT_CLUSTER)/layout/final.v
set cluster_spef $::env(FLAT_CLUSTER)/parasitics/$spef_name.spef
set sram_liberty $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib
set sdc_file constraints/cluster/$mode.sdc
if {[info exists ::env(FLAT_SDC)]} { set sdc_file $::env(FLAT_SDC) }
set cell_liberty $::env(FLAT_LIBERTY)
if {![llength $cell_liberty]} { fail "no cell Liberty given" }
set inputs [list $sram_liberty $tile_netlist $cluster_netlist $tile_spef $cluster_spef $sdc_file]
foreach file [concat $cell_liberty $inputs] {
  if {![file readable $file]} { fail "missing $file" }
}

# libraries
# OpenSTA passes no clock edge through an ICG whose ENA or SE is held at 1, which would leave
# the registers behind it untimed in shift and capture. The gate's clock arc is therefore read
# without its condition, from a copy of each sequential library.
foreach file $cell_liberty {
  if {[string match *_SEQ_* $file]} {
    set stream [open $file]
    set text [string map {{when : "(ENA) + (!ENA * SE)";} {}} [read $stream]]
    close $stream
    set file $reports/[file tail $file]
    set stream [open $file w]
    puts -nonewline $stream $text
    close $stream
  }
  read_liberty $file
}
read_liberty $sram_liberty

# netlists
read_verilog $tile_netlist
read_verilog $cluster_netlist
if {![link_design -no_black_boxes katla_cluster]} { fail "katla_cluster does not link" }
set tiles [get_cells -quiet -filter "ref_name == katla_tile" *]
if {![llength $tiles]} { fail "no katla_tile in the cluster netlist" }
foreach tile $tiles {
  if {![get_property $tile is_hierarchical]} {
    fail "[get_full_name $tile] is not linked to the tile's netlist"
  }
}

# parasitics
read_spef $cluster_spef
foreach tile $tiles {
  read_spef -path [get_full_name $tile] $tile_spef
}

# A driver that loads nothing, such as a tree's dummy load, has no net to annotate. A port
# in the list drives a net of its own, which counts.
report_parasitic_annotation -report_unannotated > $reports/annotation.rpt
set stream [open $reports/annotation.rpt]
set lines [split [read $stream] \n]
close $stream
if {![regexp {^Found \d+ unannotated drivers} [lindex $lines 0]]} {
  fail "annotation report not understood, see $reports/annotation.rpt"
}
set unannotated {}
foreach line [lrange $lines 1 end] {
  if {![regexp {^ (\S+)$} $line -> name]} continue
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    lappend unannotated $name
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net in {{} NULL}} continue
  set loads [llength [concat [get_pins -quiet -of_objects $net] [get_ports -quiet -of_objects $net]]]
  if {$loads > 1} { lappend unannotated $name }
}
if {[llength $unannotated]} {
  fail "[llength $unannotated] driven nets without parasitics, first [lindex $unannotated 0]"
}

# constraints
set ::clock_tree_built 1
read_sdc $sdc_file

# 5% on-chip variation on every cell and net, whatever the SDC holds
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the SRAM has a typical view only, so it takes 10% both ways, and every figure is an estimate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# Scan hops in capture. With scan_en held low no scan flop takes its SI input, so a chain hop
# into a tile, which ends at the tile's scan_in lockup latch, carries nothing that is captured:
# the latch's output reaches SI pins alone. This is not assumed: each scan_in latch's fanout is
# traced through buffers to its leaf pins, and the hop is set false at the latch only when every
# leaf is the SI pin of a scan flop whose SE pin the case analysis holds at 0 (sta's logic value
# after the SDC). Any other leaf, a latch missing, or an SE pin not held at 0 fails the check.
# The views time these hops a period later (sign-off's capture mode reads them met); flat, the
# latch-to-latch path from the tile before is timed in the half period and misses at SS.
if {$mode eq "capture"} {
  set latches {}
  foreach tile $tiles {
    lappend latches {*}[get_cells -quiet [get_full_name $tile]/scan_in_lockup_*]
  }
  if {[llength $latches] != 12 * [llength $tiles]} {
    fail "[llength $latches] scan_in lockup latches found, [expr {12 * [llength $tiles]}] expected"
  }
  set leaves 0
  foreach latch $latches {
    set queue [get_pins -of_objects $latch -filter "direction == output"]
    set count 0
    while {[llength $queue]} {
      set queue [lassign $queue driver]
      set net [get_nets -quiet -of_objects $driver]
      if {$net eq ""} { fail "[get_full_name $driver] drives no net" }
      foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $load]
        set ref [get_property $cell ref_name]
        if {[regexp {^(BUF|HB)} $ref]} {
          lappend queue {*}[get_pins -of_objects $cell -filter "direction == output"]
          continue
        }
        set name [get_full_name $load]
        if {![string match SDFH* $ref] || [get_property $load lib_pin_name] ne "SI"} {
          fail "scan hop in capture: [get_full_name $latch] reaches $name ($ref), not a scan input"
        }
        set enable [get_pins -quiet [get_full_name $cell]/SE]
        if {$enable eq "" || [sta::pin_sim_logic_value $enable] ne "0"} {
          fail "scan hop in capture: $name is behind [get_full_name $latch], and its SE is not held at 0"
        }
        incr count
      }
      if {[llength [get_ports -quiet -of_objects $net]]} {
        fail "scan hop in capture: [get_full_name $latch] reaches a port"
      }
    }
    if {!$count} { fail "scan hop in capture: [get_full_name $latch] reaches no scan input" }
    incr leaves $count
    set_false_path -to [get_pins [get_full_name $latch]/D]
  }
  puts [format "%s: %d scan_in lockup latches reach %d SI pins alone, each SE held at 0; hops into them set false" \
    $label [llength $latches] $leaves]
}

# reports
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} \
  -digits 1 > $reports/setup.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} \
  -digits 1 > $reports/hold.rpt
check_setup -verbose -unconstrained_endpoints > $reports/unconstrained.rpt

# figures in ps
set failed 0
set figures {}
foreach {check side} {setup max hold min} {
  set worst [sta::worst_slack_cmd $side]
  if {$worst > 1e-6} { fail "no constrained $check path" }
  set worst [sta::time_sta_ui $worst]
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  set count [sta::endpoint_violation_count $side]
  if {$count || $worst < 0} { set failed 1 }
  lappend figures [format "%s %.1f TNS %.1f ps %d violating" $check $worst $total $count]
}

set stream [open $reports/unconstrained.rpt]
set text [read $stream]
close $stream
set unconstrained 0
set pattern {There (?:is|are) (\d+) unconstrained endpoints?}
if {[string trim $text] ne "" && ![regexp $pattern $text -> unconstrained]} {
  fail "unconstrained endpoint report not understood, see $reports/unconstrained.rpt"
}
# check_setup also lists endpoints that only a set_max_delay from an unclocked port bounds (the
# scan_in and rst_n paths outside shift); an endpoint with a timed path is not counted
set bounded 0
foreach line [split $text \n] {
  if {![regexp {^  (\S+)$} $line -> name]} continue
  set objects [get_pins -quiet $name]
  if {![llength $objects]} { set objects [get_ports -quiet $name] }
  if {![llength $objects]} { fail "unconstrained endpoint $name not found" }
  if {[llength [find_timing_paths -to $objects -path_delay max]]} { incr bounded }
}
set unconstrained [expr {$unconstrained - $bounded}]
if {$unconstrained} { set failed 1 }
lappend figures "$unconstrained unconstrained ($bounded more bounded by a maximum delay only)"

# chain hops in shift
# Paths through a tile's scan_in start in the top segment or in the scan_out latch of the tile
# before; paths through a tile's scan_out that end outside every tile enter the top segment.
# A hop into a scan_in latch that is already open borrows time and reads a setup slack of 0;
# the borrowed time is charged to the path behind the latch, and only a hop that arrives
# after the latch closes reads negative. Hops start at registers: a tile's scan_out also passes
# scan_en through its gate, whose paths start at the port and keep the port's budget.
if {$mode eq "shift"} {
  set scan_inputs {}
  set scan_outputs {}
  foreach tile $tiles {
    lappend scan_inputs {*}[get_pins -of_objects $tile -filter "name =~ scan_in*"]
    lappend scan_outputs {*}[get_pins -of_objects $tile -filter "name =~ scan_out*"]
  }
  set tile_prefixes [lmap tile $tiles { string cat [get_full_name $tile] / }]
  proc in_tile {pin} {
    set name [get_full_name $pin]
    foreach prefix $::tile_prefixes {
      if {[string first $prefix $name] == 0} { return 1 }
    }
    return 0
  }

  set hops {}
  foreach side {max min} {
    set paths [find_timing_paths -from [all_registers] -through $scan_inputs -path_delay $side \
      -group_path_count 10000 -endpoint_path_count 1]
    foreach path $paths {
      set kind [expr {[in_tile [get_property $path startpoint]] ? "tile_to_tile" : "top_to_tile"}]
      dict lappend hops $kind,$side [get_property $path slack]
    }
    set paths [find_timing_paths -from [all_registers] -through $scan_outputs -path_delay $side \
      -group_path_count 10000 -endpoint_path_count 1]
    foreach path $paths {
      if {[in_tile [get_property $path endpoint]]} continue
      dict lappend hops tile_to_top,$side [get_property $path slack]
    }
  }
  report_checks -through $scan_inputs -path_delay min_max -group_path_count 5 -endpoint_path_count 1 \
    -format full_clock_expanded -digits 1 > $reports/hops.rpt
  report_checks -through $scan_outputs -path_delay min_max -group_path_count 5 -endpoint_path_count 1 \
    -format full_clock_expanded -digits 1 >> $reports/hops.rpt

  foreach kind {tile_to_tile top_to_tile tile_to_top} {
    if {![dict exists $hops $kind,max] || ![dict exists $hops $kind,min]} {
      fail "no $kind chain hop found"
    }
    set setup [tcl::mathfunc::min {*}[dict get $hops $kind,max]]
    set hold [tcl::mathfunc::min {*}[dict get $hops $kind,min]]
    if {$setup < 0 || $hold < 0} { set failed 1 }
    puts [format "%s: hops %s %d paths, setup %.1f hold %.1f ps" $label [string map {_ " "} $kind] \
      [llength [dict get $hops $kind,max]] $setup $hold]
  }
}

puts "$label: [join $figures {, }] (estimate: typical-only SRAM view)"
if {$failed} {
  puts "$label: FAIL"
  exit 1
}
puts "$label: PASS"
