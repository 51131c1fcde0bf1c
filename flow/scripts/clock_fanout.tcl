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

source [file join [file dirname [info script]] split_by_place.tcl]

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

# Location of the load nearest the mean of the loads' locations (database units)
proc ::levin_nearest_load {loads} {
  set xs [lmap load $loads {lindex [::levin_location $load] 0}]
  set ys [lmap load $loads {lindex [::levin_location $load] 1}]
  set centre_x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]
  set centre_y [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]
  set best ""
  foreach x $xs y $ys {
    set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set nearest [list $x $y]
    }
  }
  return $nearest
}

# Each new buffer goes to the load nearest its group's centre, since a
# centre on a macro would send it to the nearest free row, which can be
# hundreds of microns away.
proc ::levin_buffer_groups {net loads index {cell sg13g2_buf_16}} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set span [expr {200 * $units}]
  set groups [::levin_split $loads 8 $span]
  while {[llength $groups] > 8} {
    set span [expr {$span * 2}]
    set groups [::levin_split $loads 8 $span]
  }
  foreach group $groups {
    lassign [::levin_nearest_load $group] load_x load_y
    set x [expr {double($load_x) / $units}]
    set y [expr {double($load_y) / $units}]
    insert_buffer -net [$net getName] -buffer_cell $cell \
      -load_pins [lmap load $group {::levin_pin_name $load}] -location [list $x $y] \
      -buffer_name clock_split_$index -net_name clock_split_net_$index
    incr index
  }
  return $index
}

# Distant sinks
# The builder puts a leaf buffer at a point of its own topology, and where
# that point lies on a macro the legalizer carries the buffer to the nearest
# free row. In r23 the leaf of data_q[468] stood 600 um from its registers,
# across a row of data macros, and its routed edge was 976 ps at typical.
# A leaf buffer with a sink farther than 150 um is moved to the sink nearest
# the centre of its sinks, if all of them then lie within 200 um. Other
# distant sinks, and those of gates and trunk nets, get a buf_8 of their own
# for each group within 200 um. Macro clock pins are left to clock_taps.tcl,
# which sets their arrival.
set units [[ord::get_db_block] getDbUnitsPerMicron]
set reach_limit [expr {150 * $units}]
set move_limit [expr {200 * $units}]
set split 0
set moved 0
set distant 0
foreach net [::levin_clock_nets] {
  if {[$net getBTerms] ne ""} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  lassign [::levin_location $driver] driver_x driver_y
  set sinks {}
  set trunk 0
  set far 0
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} continue
    set master [[[$load getInst] getMaster] getName]
    if {[regexp {_buf_|_dlygate|_mux2_|RM_IHPSG13_} $master]} {
      set trunk 1
      continue
    }
    lappend sinks $load
    lassign [::levin_location $load] x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > $reach_limit} { set far 1 }
  }
  if {!$far} continue
  set inst [$driver getInst]
  set movable [expr {!$trunk && [string match *_buf_* [[$inst getMaster] getName]]}]
  if {$movable} {
    lassign [::levin_nearest_load $sinks] spot_x spot_y
    foreach load $sinks {
      lassign [::levin_location $load] x y
      if {abs($x - $spot_x) + abs($y - $spot_y) > $move_limit} { set movable 0 }
    }
  }
  if {$movable} {
    $inst setLocation $spot_x $spot_y
    incr moved
  } else {
    set split [::levin_buffer_groups $net $sinks $split sg13g2_buf_8]
    incr distant
  }
}
puts "clock reach: $moved leaf buffers moved to their sinks, $distant nets with distant sinks given $split buffers"

# Fanout
set first $split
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
puts "clock fanout: [expr {$split - $first}] buffers added"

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
