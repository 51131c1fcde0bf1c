# Clock nets over the fanout limit or with slow edges
# Where a small gated tree spans less than one wire unit, the tree builder
# drops its upper levels and leaves the root driving 16 or 32 buffers, over the
# kit's fanout limit of 8. Gated registers also sit far apart, so some tree
# buffers drive registers 800 um away, with edges of 0.4 ns there. The loads
# of such a net are split by place into groups of eight at most within 200 um,
# each behind a buffer of the tree's own size at the group's centre.

proc ::levin_pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc ::levin_location {iterm} {
  lassign [[$iterm getInst] getLocation] x y
  list $x $y
}

# Halve a group across its longer side until every part holds eight or fewer
# within the given span (database units, width plus height)
proc ::levin_split {loads span} {
  set xs [lmap load $loads {lindex [::levin_location $load] 0}]
  set ys [lmap load $loads {lindex [::levin_location $load] 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $loads] == 1 || ([llength $loads] <= 8 && $width + $height <= $span)} {
    return [list $loads]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -command [list ::levin_compare $axis] $loads]
  set half [expr {[llength $sorted] / 2}]
  concat [::levin_split [lrange $sorted 0 $half-1] $span] [::levin_split [lrange $sorted $half end] $span]
}

proc ::levin_compare {axis a b} {
  expr {[lindex [::levin_location $a] $axis] - [lindex [::levin_location $b] $axis]}
}

# Every net from the clock ports down through buffers, gates and muxes
proc ::levin_clock_nets {} {
  set block [ord::get_db_block]
  set pending {}
  foreach port {clk clk_ctl clk_scan tck} {
    lappend pending [[$block findBTerm $port] getNet]
  }
  set nets {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $nets [$net getName]]} continue
    dict set nets [$net getName] $net
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set master [[[$load getInst] getMaster] getName]
      if {![regexp {_buf_|_dlygate|_slgcp_|_mux2_} $master]} continue
      foreach output [[$load getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  dict values $nets
}

proc ::levin_buffer_groups {net loads index} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set span [expr {200 * $units}]
  set groups [::levin_split $loads $span]
  while {[llength $groups] > 8} {
    set span [expr {$span * 2}]
    set groups [::levin_split $loads $span]
  }
  foreach group $groups {
    set xs [lmap load $group {lindex [::levin_location $load] 0}]
    set ys [lmap load $group {lindex [::levin_location $load] 1}]
    set x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs]) / $units}]
    set y [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys]) / $units}]
    insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_16 \
      -load_pins [lmap load $group {::levin_pin_name $load}] -location [list $x $y] \
      -buffer_name clock_split_$index -net_name clock_split_net_$index
    incr index
  }
  return $index
}

# Fanout
set split 0
foreach net [::levin_clock_nets] {
  if {[$net getBTerms] ne ""} continue
  set loads {}
  foreach load [$net getITerms] {
    if {[$load isInputSignal]} { lappend loads $load }
  }
  if {[llength $loads] > 8} {
    set split [::levin_buffer_groups $net $loads $split]
  }
}
puts "clock fanout: $split buffers added"

# Slow edges at registers
# Only the registers whose edge is slow move behind the new buffer. Wire
# slews hardly change between corners, so the slow corner stands for the
# typical one here.
set slew_limit 0.14
estimate_parasitics -placement
set slow_sinks {}
foreach pin [all_registers -clock_pins] {
  if {[get_property $pin slew_max] > $slew_limit} {
    set iterm [sta::sta_to_db_pin $pin]
    dict lappend slow_sinks [[$iterm getNet] getName] $iterm
  }
}
set first $split
dict for {name loads} $slow_sinks {
  set split [::levin_buffer_groups [[ord::get_db_block] findNet $name] $loads $split]
}
puts "clock slew: [dict size $slow_sinks] nets with slow edges at registers, [expr {$split - $first}] buffers added"
