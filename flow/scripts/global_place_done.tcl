# After global placement: capture registers released, reset trees, clock
# gates split, scan chains, then supplies of every added cell. The trees go
# first, so that the stitch sees the synchronizers where they end up.
# The capture registers that capture_fix.tcl held in place are released, so
# that detailed placement legalizes them with the rest.
if {![info exists ::levin_capture_fixed]} {
  utl::error FLW 964 "Capture registers: capture_fix.tcl did not run before global placement."
}
set block [ord::get_db_block]
foreach name $::levin_capture_fixed {
  [$block findInst $name] setPlacementStatus PLACED
}
utl::info FLW 965 "Capture registers: [llength $::levin_capture_fixed] released for detailed placement."
source [file join [file dirname [info script]] reset_tree.tcl]
source [file join [file dirname [info script]] clock_gate_split.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]
global_connect
