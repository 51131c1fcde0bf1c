# Clock gates split by place
# A clock gate that drives many registers sits at the root of a gated subtree
# of four or five buffer levels, so its clock pin is reached 0.5 to 1.2 ns
# before the registers that launch its enable, and that time is lost to the
# enable path: the replay queue's gates (146 registers each) missed by 0.27 ns
# after the tree at r52 and by 0.21 ns on the global routes, with their clock
# at 1.29 to 1.56 ns against about 2.0 ns at the registers. The capture gates
# of the read data drive 80 registers along a macro's 784 um pin edge, where
# r23's routed tree had a 976 ps clock edge at typical. Each gate whose registers
# number more than 40 or spread wider than 600 um (width plus height) is
# therefore repeated: its registers are halved by place across their longer
# side until each group meets both bounds, and every group gets its own copy
# of the gate at its centre, on the same clock, enable and test enable. Each
# copy is a clock branch of its own for the scan stitch that follows.

source [file join [file dirname [info script]] split_by_place.tcl]

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set split_most 40
set split_span [expr {600 * $units}]
set split_gates 0
set split_copies 0
foreach gate [$block getInsts] {
  if {![string match sg13g2_slgcp_* [[$gate getMaster] getName]]} continue
  set output [[$gate findITerm GCLK] getNet]
  if {$output eq "NULL"} continue
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  if {![llength $loads]} continue
  set groups [::levin_split $loads $split_most $split_span]
  set index 0
  foreach group $groups {
    set xs [lmap load $group {lindex [::levin_location $load] 0}]
    set ys [lmap load $group {lindex [::levin_location $load] 1}]
    set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    if {$index == 0} {
      # The gate itself keeps the first group.
      $gate setLocation $x $y
      $gate setPlacementStatus PLACED
    } else {
      set name "[$gate getName]_split$index"
      set copy [odb::dbInst_create $block [$gate getMaster] $name]
      set net [odb::dbNet_create $block "${name}_gclk"]
      $net setSigType CLOCK
      foreach pin {CLK GATE SCE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      [$copy findITerm GCLK] connect $net
      foreach load $group {
        $load disconnect
        $load connect $net
      }
      $copy setLocation $x $y
      $copy setPlacementStatus PLACED
      incr split_copies
    }
    incr index
  }
  if {$index > 1} { incr split_gates }
}
utl::info FLW 960 "Clock gates: $split_gates split by place into $split_copies more copies (at most $split_most registers and 600 um per copy)."
