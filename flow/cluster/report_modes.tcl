# Placed timing of one sign-off mode (MODE), setup at the slow corner and hold
# at the fast one, with placement parasitics and ideal clocks. Run from the
# repository root after make place (make place-timing runs every mode).

set results build/cluster/results/asap7/cluster/base
set reports build/cluster/reports/asap7/cluster/base
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set tile_views [expr {[info exists ::env(TILE_VIEWS)] ? $::env(TILE_VIEWS) : "build/tile/results/asap7/tile/base"}]

define_corners slow fast
foreach {corner process} {slow SS fast FF} {
  foreach vt {LVT RVT SLVT} {
    foreach lib [glob $lib_dir/asap7sc7p5t_*_${vt}_${process}_nldm_2*.lib*] {
      read_liberty -corner $corner $lib
    }
  }
  read_liberty -corner $corner $lib_dir/fakeram_256x64.lib
  read_liberty -corner $corner $tile_views/katla_tile_$corner.lib
}
read_db $results/3_place.odb
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

set mode $::env(MODE)
read_sdc constraints/cluster/$mode.sdc
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $reports/3_place_$mode.setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -endpoint_path_count 1 \
  -digits 1 > $reports/3_place_$mode.hold.rpt
puts "mode $mode"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
