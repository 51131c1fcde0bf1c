# Groups of loads by place, shared by the clock-gate split (placement) and the
# split of clock nets over the fanout limit (clock tree)

proc ::levin_location {iterm} {
  lassign [[$iterm getInst] getLocation] x y
  list $x $y
}

proc ::levin_compare {axis a b} {
  expr {[lindex [::levin_location $a] $axis] - [lindex [::levin_location $b] $axis]}
}

# Halve a group across its longer side until every part holds at most 'most'
# loads within 'span' (database units, width plus height)
proc ::levin_split {loads most span} {
  set xs [lmap load $loads {lindex [::levin_location $load] 0}]
  set ys [lmap load $loads {lindex [::levin_location $load] 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $loads] <= 1 || ([llength $loads] <= $most && $width + $height <= $span)} {
    return [list $loads]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -command [list ::levin_compare $axis] $loads]
  set half [expr {[llength $sorted] / 2}]
  concat [::levin_split [lrange $sorted 0 $half-1] $most $span] \
    [::levin_split [lrange $sorted $half end] $most $span]
}
