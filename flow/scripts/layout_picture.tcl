# Layout picture: macros and cells, with TopMetal1, Metal5, supplies, signal
# and clock wires hidden, 700 pixels wide. place_report.tcl draws the placed
# design with it. Run on its own (make layout-picture PICTURE_DB=4_cts.odb
# PICTURE=out.png), it draws a stage's database of the build, read with the
# constraints of the same name; sourced after load.tcl, it only defines the
# procedure.
proc levin_layout_picture {path} {
  set options {}
  foreach control {Layers/TopMetal1 Layers/Metal5 Nets/Power Nets/Ground Nets/Signal Nets/Clock} {
    lappend options -display_option [list $control false]
  }
  save_image -width 700 {*}$options $path
}

if {[info exists ::env(PICTURE_DB)] && ![llength [info procs load_design]]} {
  source $::env(SCRIPTS_DIR)/load.tcl
  load_design $::env(PICTURE_DB) [file rootname $::env(PICTURE_DB)].sdc
  levin_layout_picture $::env(PICTURE)
}
