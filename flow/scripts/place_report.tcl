# Placed timing at the slow corner, global-route congestion and pictures
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

set reports $::env(REPORTS_DIR)
set corner slow
estimate_parasitics -placement

# Timing
set report [open $reports/place_timing.rpt w]
puts $report "setup, corner $corner"
close $report
report_tns >> $reports/place_timing.rpt
report_wns >> $reports/place_timing.rpt
report_worst_slack -max >> $reports/place_timing.rpt
report_worst_slack -min >> $reports/place_timing.rpt
report_checks -path_delay max -corner $corner -group_path_count 20 -endpoint_path_count 1 \
  -fields {fanout cap slew} -format full_clock_expanded -digits 3 >> $reports/place_timing.rpt
report_checks -path_delay max -corner $corner -group_path_count 200 -format end >> $reports/place_timing.rpt
report_checks -path_delay min -group_path_count 20 -format end >> $reports/place_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/place_timing.rpt

# Congestion
# The placed design is routed globally once, only to measure overflow, with
# the layer settings and arguments of the flow's global route
# (global_route_layers.tcl, GLOBAL_ROUTE_ARGS), so that its figure compares
# with the route after the tree. A flat 0.3 adjustment, used here
# before, gave 4,451 on r52's placement, where the flow's settings gave none
# after the tree.
source [file join [file dirname [info script]] global_route_layers.tcl]
# The router writes its congestion report only when overflow is left, so the
# route runs without -allow_congestion: an error with a report is overflow and
# is drawn, no error means none (an empty report, an empty map), and an error
# without a report stops the script.
file delete -force $reports/place_congestion.rpt
if {[catch {global_route -congestion_report_file $reports/place_congestion.rpt \
      {*}$::env(GLOBAL_ROUTE_ARGS)} message]} {
  if {![file exists $reports/place_congestion.rpt]} {
    utl::error FLW 977 "Global route of the placed design failed without a congestion report: $message"
  }
  utl::info FLW 978 "Global route of the placed design left overflow: $message"
} else {
  set empty [open $reports/place_congestion.rpt w]
  puts $empty "# The global route of the placed design ended without overflow (place_report.tcl)."
  close $empty
  utl::info FLW 979 "Global route of the placed design ended without overflow."
}

# Pictures
source [file join [file dirname [info script]] layout_picture.tcl]
levin_layout_picture $reports/place_layout.png

# The congestion heat map stays empty without the GUI, so the router's report
# is drawn over the die and macro outlines instead.
set block [ord::get_db_block]
set outline [open $reports/place_outline.txt w]
set box [$block getDieArea]
puts $outline "die [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $outline "macro [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]"
  }
}
close $outline
exec $::env(PYTHON_EXE) [file join [file dirname [info script]] congestion_map.py] \
  $reports/place_congestion.rpt $reports/place_outline.txt $reports/place_congestion.png
