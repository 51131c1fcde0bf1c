# Timing view of the finished block at one corner, in mission mode

source [file join [file dirname [info script]] .. phys load.tcl]
source [file join [file dirname [info script]] .. phys timing.tcl]

# The model would otherwise carry the ports' source latency
set_clock_latency -source 0 [all_clocks]

set view [phys_input VIEW_DIR]/levin_l1d_$corner.lib
write_timing_model -library_name levin_l1d_$corner -cell_name levin_l1d $view
if {![file exists $view] || [file size $view] == 0} {
  phys_fail "no timing view written at $view"
}
puts "Wrote $view"
