# Rows, macro keep-outs and channel blockages
source [file join [file dirname [info script]] plan.tcl]

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

cut_rows -halo_width_x $::plan(halo) -halo_width_y $::plan(halo)

# Pin-edge keep-outs
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set x1 [expr {[$box xMin] / $dbu}]
  set x2 [expr {[$box xMax] / $dbu}]
  if {[$inst getOrient] eq "R0"} {
    set y2 [expr {[$box yMin] / $dbu}]
    set y1 [expr {$y2 - $::plan(pin_keepout)}]
  } else {
    set y1 [expr {[$box yMax] / $dbu}]
    set y2 [expr {$y1 + $::plan(pin_keepout)}]
  }
  create_blockage -region [list $x1 $y1 $x2 $y2]
}

# Vertical channels through the macro rows
# These carry every signal between the spine and the data channels on Metal2
# and Metal4, so the placer may fill them only partly, with repeaters. Kept
# free of cells, they left the global route 7 times the overflow (r20 against r21).
set core [plan_core]
set rows [plan_rows $core]
set columns [plan_columns $core]
foreach {north south} {N1 N1 N2 N3 S3 S2 S1 S1} {
  set y1 [lindex [dict get $rows $south] 1]
  set y2 [lindex [dict get $rows $north] 3]
  foreach column {west central east} {
    lassign [dict get $columns $column] x1 x2
    create_blockage -region [list $x1 $y1 $x2 $y2] -max_density 30
  }
}

# East pockets of the data rows
# The data rows end 463 um short of the core's east edge, which the tag rows
# reach. Cells in those pockets could reach the spine only across the east tag
# macros, whose Metal4 is taken by their supply pins, or through the east
# channel: at r13 the global route overflowed there and the detailed router
# left over 3,000 Metal4 shorts over the east tag macros. The pockets take no
# cells, and serve as routing space between the data channels and the east
# channel.
foreach {band_rows} {{N1 N2} {S2 S1}} {
  set x1 [lindex $core 0]
  set y1 [lindex $core 3]
  set y2 [lindex $core 1]
  foreach name $band_rows {
    lassign [dict get $rows $name] row_x1 row_y1 row_x2 row_y2
    set y1 [expr {min($y1, $row_y1)}]
    set y2 [expr {max($y2, $row_y2)}]
  }
  foreach {name orientation patterns} $::plan(rows) {
    if {$name ni $band_rows} {
      continue
    }
    foreach pattern $patterns {
      set x1 [expr {max($x1, [[[plan_macro $pattern] getBBox] xMax] / $dbu + $::plan(halo))}]
    }
  }
  if {$band_rows eq {N1 N2}} {
    set y2 [lindex $core 3]
  } else {
    set y1 [lindex $core 1]
  }
  utl::info FLW 905 [format "Pocket east of %s: %.2f %.2f %.2f %.2f" $band_rows $x1 $y1 [lindex $core 2] $y2]
  create_blockage -region [list $x1 $y1 [lindex $core 2] $y2]
}
