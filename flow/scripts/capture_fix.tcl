# Capture registers beside their macro's pins, before global placement
# A macro's clock-to-output takes about 5.5 ns of the 7.5 ns cycle at the slow
# corner, so the register that captures a read-data pin must sit in the
# channel that the pins face: the wire from the macro has about 1.5 ns.
# Global placement draws nets straight over the macros and put many of these
# registers on the far side of a macro row (on r56's global placement, 41 of
# way 0 upper's 64, all 64 of way 1 upper's and all 48 of tag 2's lay more
# than 150 um from their pin), where the global route, which crosses a row only
# in the column or the end channels, found setup misses of up to 1.04 ns
# (record r56). Moved there after global placement, they left their loads
# behind, and the global route after the tree overflowed by 3,381 (r57).
#
# So every register whose D pin a macro's A_DOUT pin drives directly is put at
# its pin's x in the first three free rows beyond the pin-edge keep-out,
# staggered so that no two overlap, and held fixed while global placement
# places the rest of the logic around it. global_place_done.tcl releases them
# before detailed placement, which legalizes them with everything else.

source [file join [file dirname [info script]] plan.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site [expr {round($::plan(site_width) * $dbu)}]
set row_height [expr {round($::plan(row_height) * $dbu)}]
set keepout [expr {round($::plan(pin_keepout) * $dbu)}]

# Row origins in y, sorted, and each row's orientation
set row_ys {}
foreach row [$block getRows] {
  set y [lindex [$row getOrigin] 1]
  lappend row_ys $y
  set row_orient($y) [$row getOrient]
}
set row_ys [lsort -integer -unique $row_ys]
if {![llength $row_ys]} {
  utl::error FLW 962 "Capture registers: the block has no rows."
}

# The count-th row wholly beyond the keep-out, away from the macro
proc ::levin_capture_row {row_ys edge keepout row_height below count} {
  if {$below} {
    set free [lmap y $row_ys {expr {$y + $row_height <= $edge - $keepout ? $y : [continue]}}]
    set free [lreverse $free]
  } else {
    set free [lmap y $row_ys {expr {$y >= $edge + $keepout ? $y : [continue]}}]
  }
  if {[llength $free] <= $count} {
    utl::error FLW 963 "Capture registers: fewer than [expr {$count + 1}] rows beyond a pin edge at $edge."
  }
  return [lindex $free $count]
}

set ::levin_capture_fixed {}
set macros 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  set box [$macro getBBox]
  set middle [expr {([$box yMin] + [$box yMax]) / 2}]
  set index 0
  foreach pin [lsort -command {apply {{a b} {
    expr {[lindex [$a getAvgXY] 1] - [lindex [$b getAvgXY] 1]}}}} [$macro getITerms]] {
    if {![string match A_DOUT* [[$pin getMTerm] getName]]} {
      continue
    }
    set net [$pin getNet]
    if {$net eq "NULL"} {
      continue
    }
    lassign [$pin getAvgXY] ok px py
    set below [expr {$py < $middle}]
    set edge [expr {$below ? [$box yMin] : [$box yMax]}]
    set y [::levin_capture_row $row_ys $edge $keepout $row_height $below [expr {$index % 3}]]
    foreach load [$net getITerms] {
      set inst [$load getInst]
      if {$inst eq $macro || [[$load getMTerm] getName] ne "D" || ![[$inst getMaster] isSequential]} {
        continue
      }
      set width [[$inst getMaster] getWidth]
      set x [expr {[$core xMin] + round(($px - $width / 2.0 - [$core xMin]) / double($site)) * $site}]
      set x [expr {min(max($x, [$core xMin]), [$core xMax] - $width)}]
      $inst setOrient $row_orient($y)
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      lappend ::levin_capture_fixed [$inst getName]
    }
    incr index
  }
  incr macros
}
utl::info FLW 961 "Capture registers: [llength $::levin_capture_fixed] fixed beside the read-data pins of $macros macros."
