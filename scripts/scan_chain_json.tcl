# The chains are traced and checked by scan_chain_def.tcl, which also writes the .rst to
# SCAN_CHAIN_DEF, so both definitions come from one trace of the same database and lists.
source [file join [file dirname [info script]] scan_chain_def.tcl]

set json_file $::env(SCAN_CHAIN_JSON)

proc quoted {text} {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

proc members {pairs} {
  set fields {}
  foreach {key value} $pairs { lappend fields "[quoted $key]: $value" }
  return "\{[join $fields {, }]\}"
}

set chain_entries {}
dict for {c chain} $traced {
  set segments {}
  set length 0
  set inversions 0
  set position 0
  foreach segment [concat [list a] [dict get $chain tiles] [list b]] {
    incr position
    if {$segment in {a b}} {
      set names [dict get $chain $segment]
      lassign [flop_count $names] flops inverting
      lappend segments [members [list order $position segment [quoted "top [string toupper $segment]"] \
        first [quoted [plain [lindex $names 0]]] last [quoted [plain [lindex $names end]]] flops $flops]]
      incr length $flops
      incr inversions $inverting
      continue
    }
    lassign $segment kind name index
    set tile_chain [dict get $tile_chains $index]
    lassign [dict get $tile_latches $index] in_latch out_latch
    lappend segments [members [list order $position segment [quoted tile] instance [quoted [plain $name]] \
      tile_chain $index scan_in [quoted [dict get $tile_chain in]] lockup_in [quoted $in_latch] \
      lockup_out [quoted $out_latch] scan_out [quoted [dict get $tile_chain out]] \
      flops [dict get $tile_chain length]]]
    incr length [dict get $tile_chain length]
    incr inversions [dict get $tile_chain parity]
  }
  set inverts [expr {$inversions % 2 ? "true" : "false"}]
  set lines [list "    \{" "      \"chain\": $c," "      \"scan_in\": [quoted [dict get $chain in]]," \
    "      \"scan_out\": [quoted [dict get $chain out]]," "      \"length\": $length," \
    "      \"inverts\": $inverts," "      \"segments\": \[" "        [join $segments ",\n        "]" \
    "      \]" "    \}"]
  lappend chain_entries [join $lines \n]
}

set generator "scripts/scan_chain_json.tcl (make scan-chain-json) from a database of the cluster (placed or final, which give the same file) and the scan chain lists of the cluster and the tile; edits by hand are lost"
set shift [members [list clock [quoted clk] period_ns 10 scan_enable [quoted scan_en] scan_enable_shift_value 1 \
  test_mode_instruction [quoted TEST_MODE] test_mode_code [quoted 0100] test_mode_value 1 \
  clock_edges_after_update_dr 3]]

file mkdir [file dirname $json_file]
set output [open $json_file w]
puts $output "\{\n  \"generated_by\": [quoted $generator],\n  \"design\": \"katla_cluster\",\n  \"shift\": $shift,"
puts $output "  \"chains\": \[\n[join $chain_entries ",\n"]\n  \]\n\}"
close $output
puts "scan_chain_json: [dict size $traced] chains written to $json_file"
