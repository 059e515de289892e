# Writes the cluster's scan chain definition for integration, doc/scan_chains.rst, from the
# chains traced in the cluster database, checked against the cluster's scan chain list, and
# the tile's scan chain list.
# CLUSTER_ODB=... openroad -no_splash -no_init -threads 1 -exit scripts/scan_chain_def.tcl,
# with CLUSTER_CHAINS, TILE_CHAINS and SCAN_CHAIN_DEF to name other files.

set odb_file build/cluster/results/asap7/cluster/base/3_place.odb
set cluster_chains_file build/cluster/results/asap7/cluster/base/scan_chains.txt
set tile_chains_file build/tile/results/asap7/tile/base/scan_chains.txt
set output_file doc/scan_chains.rst
foreach {variable name} {CLUSTER_ODB odb_file CLUSTER_CHAINS cluster_chains_file TILE_CHAINS tile_chains_file \
    SCAN_CHAIN_DEF output_file} {
  if {[info exists ::env($variable)]} { set $name $::env($variable) }
}
set chains 12

set errors 0
proc error_line {message} {
  upvar #0 errors errors
  incr errors
  puts "scan_chain_def: $message"
}

foreach file [list $odb_file $cluster_chains_file $tile_chains_file] {
  if {![file readable $file]} { error_line "cannot read $file" }
}
if {$errors} { exit 1 }
read_db $odb_file
set block [ord::get_db_block]

# tile chains: ports, length, inversion and lockup latches
set tile_chains {}
set tile_latches {}
set chain_list [open $tile_chains_file]
foreach line [split [read $chain_list] \n] {
  if {[regexp {^chain (\d+) (\S+) (\S+) length (\d+) parity (\d)} $line -> index in out length parity]} {
    dict set tile_chains $index [dict create in $in out $out length $length parity $parity]
    dict set tile_latches $index {}
  } elseif {[regexp {^\s+latch (\S+)} $line -> name] && [info exists index]} {
    dict lappend tile_latches $index $name
  }
}
close $chain_list

# cluster chain list: top segments A and B and the tile order of each chain
set listed {}
set listed_cells {}
set chain_list [open $cluster_chains_file]
foreach line [split [read $chain_list] \n] {
  if {[regexp {^chain (\d+) (\S+) (\S+) top} $line -> c in out]} {
    dict set listed $c [dict create in $in out $out tiles {}]
    dict set listed_cells $c,a {}
    dict set listed_cells $c,b {}
  } elseif {[regexp {^\s+(a|b) (\S+)} $line -> segment name] && [info exists c]} {
    dict lappend listed_cells $c,$segment $name
  } elseif {[regexp {^\s+tiles (.*)$} $line -> order] && [info exists c]} {
    dict set listed $c tiles $order
  }
}
close $chain_list

# scan paths through buffers to scan inputs of flops, latches and tiles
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

# segments of each chain as traced: top cells, then one entry per tile, then top cells
set traced {}
for {set c 0} {$c < $chains} {incr c} {
  set bterm [$block findBTerm "scan_in\[$c\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { error_line "scan_in\[$c\] is missing"; continue }
  set net [$bterm getNet]
  set segments [list [list top {}]]
  set out ""
  set steps 0
  while {$out eq ""} {
    set sinks [scan_sinks $net]
    if {[llength $sinks] != 1 || [incr steps] > 100000} {
      error_line "chain $c breaks at net [$net getName] with [llength $sinks] scan loads"
      break
    }
    lassign [lindex $sinks 0] kind inst index
    switch $kind {
      port { set out [$inst getName]; continue }
      tile {
        lappend segments [list tile [$inst getName] $index] [list top {}]
        set net [[$inst findITerm "scan_out\[$index\]"] getNet]
      }
      default {
        lset segments end 1 [concat [lindex $segments end 1] [list [$inst getName]]]
        set net [[$inst findITerm [expr {$kind eq "flop" ? "QN" : "Q"}]] getNet]
      }
    }
    if {$net eq "NULL"} { error_line "chain $c ends at [$inst getName] without a net"; break }
  }
  if {$out eq ""} continue
  if {$out ne "scan_out\[$c\]"} { error_line "chain $c leaves on $out" }
  set tiles [lmap segment $segments { if {[lindex $segment 0] eq "tile"} { set segment } else continue }]
  set inner [lmap segment [lrange $segments 2 end-2] { if {[lindex $segment 0] eq "top" && [llength [lindex $segment 1]]} { set segment } else continue }]
  if {[llength $tiles] != 8 || [llength $inner]} { error_line "chain $c does not pass eight tiles in a row" }
  dict set traced $c [dict create in "scan_in\[$c\]" out $out a [lindex $segments 0 1] b [lindex $segments end 1] tiles $tiles]
}

# the list must agree with the database, cell by cell
dict for {c chain} $traced {
  if {![dict exists $listed $c]} { error_line "chain $c is not in $cluster_chains_file"; continue }
  set entry [dict get $listed $c]
  if {[dict get $entry out] ne [dict get $chain out]} {
    error_line "chain $c leaves on [dict get $chain out] in the database and [dict get $entry out] in $cluster_chains_file"
  }
  foreach segment {a b} {
    set in_database [dict get $chain $segment]
    set in_list [dict get $listed_cells $c,$segment]
    if {$in_database ne $in_list} {
      error_line "chain $c segment [string toupper $segment] has [llength $in_database] cells in the database\
        and [llength $in_list] in $cluster_chains_file, or another order"
    }
  }
  set order [lmap tile [dict get $chain tiles] { regexp {\[(\d+)\\?\]} [lindex $tile 1] -> t; set t }]
  if {$order ne [dict get $entry tiles]} {
    error_line "chain $c passes tiles $order in the database and [dict get $entry tiles] in $cluster_chains_file"
  }
  foreach tile [dict get $chain tiles] {
    set index [lindex $tile 2]
    if {![dict exists $tile_chains $index]} { error_line "tile chain $index is not in $tile_chains_file"; continue }
    if {[llength [dict get $tile_latches $index]] != 2} {
      error_line "tile chain $index has [llength [dict get $tile_latches $index]] lockup latches, not 2"
    }
  }
}
if {$errors || [dict size $traced] != $chains} {
  puts "scan_chain_def: $errors errors, $output_file not written"
  exit 1
}

# reStructuredText simple table with columns fitted to their widest entry
proc table {header rows} {
  set widths [lmap cell $header { string length $cell }]
  foreach row $rows {
    set column 0
    foreach cell $row {
      lset widths $column [expr {max([lindex $widths $column], [string length $cell])}]
      incr column
    }
  }
  set rule [join [lmap width $widths { string repeat = $width }] "  "]
  set lines [list $rule]
  foreach row [concat [list $header] $rows] {
    set cells {}
    foreach cell $row width $widths { lappend cells [format "%-*s" $width $cell] }
    lappend lines [string trimright [join $cells "  "]]
    if {$row eq $header} { lappend lines $rule }
  }
  lappend lines $rule
  return [join $lines \n]
}

proc plain {name} {
  return [string map {\\ {}} $name]
}

proc literal {text} {
  return "``$text``"
}

# scan flops of a top segment, and how many of them invert (SDFH has only QN)
proc flop_count {names} {
  set block [ord::get_db_block]
  set flops 0
  set inverting 0
  foreach name $names {
    set master [[[$block findInst $name] getMaster] getName]
    if {[string match SDF* $master]} { incr flops }
    if {[string match SDFH* $master]} { incr inverting }
  }
  return [list $flops $inverting]
}

set totals {}
set sections {}
dict for {c chain} $traced {
  set rows {}
  set length 0
  set inversions 0
  set position 0
  foreach segment [concat [list a] [dict get $chain tiles] [list b]] {
    incr position
    if {$segment in {a b}} {
      set names [dict get $chain $segment]
      lassign [flop_count $names] flops inverting
      lappend rows [list $position "top [string toupper $segment]" [literal [plain [lindex $names 0]]] \
        [literal [plain [lindex $names end]]] $flops]
      incr length $flops
      incr inversions $inverting
      continue
    }
    lassign $segment kind name index
    set tile_chain [dict get $tile_chains $index]
    lassign [dict get $tile_latches $index] in_latch out_latch
    lappend rows [list $position "[literal [plain $name]] chain $index" \
      "[literal [dict get $tile_chain in]], latch [literal $in_latch]" \
      "latch [literal $out_latch], [literal [dict get $tile_chain out]]" [dict get $tile_chain length]]
    incr length [dict get $tile_chain length]
    incr inversions [dict get $tile_chain parity]
  }
  lappend totals [list $c [literal [dict get $chain in]] [literal [dict get $chain out]] $length \
    [expr {$inversions % 2 ? "yes" : "no"}]]
  lappend sections "Chain $c\n[string repeat ~ [string length "Chain $c"]]\n\n[table {order segment {first cell} {last cell} flops} $rows]\n"
}

set lengths [lmap row $totals { lindex $row 3 }]
set text [subst {.. Generated by scripts/scan_chain_def.tcl (make scan-chain-def) from a database of the
   cluster and the scan chain lists of the cluster and the tile. The chains are stitched after
   global placement, so the placed and the final database give the same file; make signoff
   compares the final one's with this file. Edits by hand are lost.

Katla cluster scan chains
=========================

The cluster has $chains scan chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops. Chain ``c`` enters at
``scan_in\[c\]``, passes top segment A, the eight tiles in the order 0, 1, 2,
3, 7, 6, 5, 4 and top segment B, and leaves at ``scan_out\[c\]``. In each tile
it passes one of the tile's own chains, which starts and ends in a ``DLLx1``
lockup latch. The scan flops are ``SDFHx*`` cells, which have only an inverted
output, so a chain with an odd number of them inverts the data between its
ports. Cell names are the netlist's escaped identifiers without the
backslash. The order of the flops inside the tile is given in the tile's scan
chain list.

Shift
-----

[table {item setting} {
  {{shift clock} {``clk``, 10 ns period (100 MHz), flops shift on the rising edge}}
  {{scan enable} {``scan_en`` high shifts, low captures}}
  {{test mode} {1, written through TAP instruction TEST_MODE (``0100``) before shifting}}
  {{port timing} {``scan_en``, ``scan_in`` and ``scan_out`` at 45% of the shift period}}
}]

Test mode is a TAP register that reaches the ``clk`` domain through a
two-stage synchronizer, so ``clk`` must run for at least three edges after
Update-DR before the first shift.

Chains
------

[table {chain {scan in} {scan out} flops inverts} $totals]

Segments
--------

[join $sections \n]}]

file mkdir [file dirname $output_file]
set output [open $output_file w]
puts -nonewline $output $text
close $output
puts "scan_chain_def: $chains chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops written to $output_file"
