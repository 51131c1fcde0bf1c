# Skew repair of the clk and clk_ctl trees
# The tree builder balances the register tree, the gated subtrees and the
# macro taps against each other with chains of delay buffers, about 0.1 ns
# apiece, and it does so coarsely. We take buffers out of the chains above the
# latest sinks until they meet the top of the window, then add delay at the
# highest point of the tree under which every sink is early. Sinks come within
# 0.4 ns of each other, and clock_taps.tcl sets the macros after this.
#
# The clk_ctl tree starts at its own port and is far smaller than clk's, so
# its registers arrive about 1 ns early. They are lifted into the same window
# as clk's, since crossings between the two are timed as ordinary synchronous
# paths.

set top 2.85
set span 0.40
set root_nets {}
foreach mux {u_clk_mux.u_cell u_clk_ctl_mux.u_cell} {
  lappend root_nets [[[[ord::get_db_block] findInst $mux] findITerm X] getNet]
}

# Padding cells with their delay in front of a tree buffer, slow corner
set padding {
  sg13g2_dlygate4sd3_1 0.70
  sg13g2_dlygate4sd2_1 0.38
  sg13g2_dlygate4sd1_1 0.31
  sg13g2_buf_1 0.19
  sg13g2_buf_4 0.15
  sg13g2_buf_8 0.10
}

# Late arrival of the rising clk or clk_ctl edge at a pin, slow corner
proc ::levin_late {pin} {
  set latest ""
  foreach edge {rise fall} {
    set paths [[lindex [$pin vertices] 0] path_iterator $edge max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ slow [\^v]max clk(_ctl)? \^ \(clock prop} [$path tag]]} continue
      set time [expr {[$path arrival] * 1e9}]
      if {$latest eq "" || $time > $latest} { set latest $time }
    }
    $paths finish
  }
  return $latest
}

proc ::levin_is_macro {iterm} {
  string match RM_IHPSG13_* [[[$iterm getInst] getMaster] getName]
}

# Cells that pass the clock on
proc ::levin_is_tree_cell {inst} {
  regexp {_buf_|_dlygate|_slgcp_} [[$inst getMaster] getName]
}

proc ::levin_output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return NULL
}

proc ::levin_clock_input {inst} {
  foreach name {A CLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} { return $iterm }
  }
  return NULL
}

# Arrival at every clk and clk_ctl sink, keyed by pin name
proc ::levin_measure {} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set ::levin_arrivals {}
  set ::levin_macro_pins {}
  set ::levin_sinks {}
  set pins [all_registers -clock_pins]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
      lappend pins {*}[get_pins [$inst getName]/A_BIST_CLK]
    }
  }
  foreach pin $pins {
    set time [::levin_late $pin]
    if {$time eq ""} continue
    set iterm [sta::sta_to_db_pin $pin]
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    dict set ::levin_arrivals $name $time
    dict set ::levin_sinks $name $iterm
    if {[::levin_is_macro $iterm]} { dict set ::levin_macro_pins $name 1 }
  }
  set ::levin_bounds {}
}

# Earliest and latest register sink under a net
proc ::levin_bounds {net} {
  set key [$net getName]
  if {[dict exists $::levin_bounds $key]} { return [dict get $::levin_bounds $key] }
  set low ""
  set high ""
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} continue
    set inst [$load getInst]
    if {[::levin_is_tree_cell $inst]} {
      set below [::levin_output_net $inst]
      if {$below eq "NULL"} continue
      lassign [::levin_bounds $below] first last
    } else {
      set name "[$inst getName]/[[$load getMTerm] getName]"
      if {![dict exists $::levin_arrivals $name] || [dict exists $::levin_macro_pins $name]} continue
      set first [dict get $::levin_arrivals $name]
      set last $first
    }
    if {$first eq ""} continue
    if {$low eq "" || $first < $low} { set low $first }
    if {$high eq "" || $last > $high} { set high $last }
  }
  dict set ::levin_bounds $key [list $low $high]
  return [list $low $high]
}

# Remove a balancing buffer, its loads moving to its input net
proc ::levin_remove {inst} {
  set input [[$inst findITerm A] getNet]
  set output [::levin_output_net $inst]
  set loads [expr {[llength [$input getITerms]] - 2 + [llength [$output getITerms]] - 1}]
  if {$loads > 8} { return 0 }
  foreach load [$output getITerms] {
    if {[$load getInst] eq $inst} continue
    $load disconnect
    $load connect $input
  }
  foreach pin [$inst getITerms] { $pin disconnect }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  return 1
}

# Clock gate above a sink, if any
proc ::levin_gate_above {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return NULL }
    set inst [$driver getInst]
    if {[string match *_slgcp_* [[$inst getMaster] getName]]} { return $inst }
    if {![::levin_is_tree_cell $inst]} { return NULL }
    set net [[::levin_clock_input $inst] getNet]
  }
  return NULL
}

# Move a clock gate or macro pin one buffer up the tree when the net there
# has room and its driver is near. A buffer left without loads is removed.
# A driver farther than 500 um gains nothing: the longer wire costs more
# than the buffer saved.
proc ::levin_hoist {pin} {
  set net [$pin getNet]
  set driver [[$net getFirstOutput] getInst]
  if {![::levin_is_tree_cell $driver]} { return 0 }
  set upper [[::levin_clock_input $driver] getNet]
  set source [$upper getFirstOutput]
  if {$source eq "NULL"} { return 0 }
  lassign [[$source getInst] getLocation] source_x source_y
  lassign [[$pin getInst] getLocation] x y
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  if {abs($x - $source_x) + abs($y - $source_y) > 500 * $units} { return 0 }
  set loads 0
  foreach load [$upper getITerms] {
    if {[$load isInputSignal]} { incr loads }
  }
  if {$loads >= 8} { return 0 }
  $pin disconnect
  $pin connect $upper
  set left 0
  foreach load [$net getITerms] {
    if {[$load isInputSignal]} { incr left }
  }
  if {$left == 0} {
    foreach iterm [$driver getITerms] { $iterm disconnect }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
  }
  return 1
}

# Nearest balancing buffer above a sink
proc ::levin_nearest_delay {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return NULL }
    set inst [$driver getInst]
    if {[string match delaybuf_* [$inst getName]]} { return $inst }
    if {![::levin_is_tree_cell $inst]} { return NULL }
    set net [[::levin_clock_input $inst] getNet]
  }
  return NULL
}

proc ::levin_pad {iterm cell index} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  lassign [[$iterm getInst] getLocation] x y
  insert_buffer -net [[$iterm getNet] getName] -buffer_cell $cell \
    -load_pins [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] \
    -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
    -buffer_name clock_pad_$index -net_name clock_pad_net_$index
}

# Add delay under a net wherever a whole branch is early
proc ::levin_lift {net shift floor ceiling padding} {
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} continue
    set inst [$load getInst]
    if {![::levin_is_tree_cell $inst]} continue
    set below [::levin_output_net $inst]
    if {$below eq "NULL"} continue
    lassign [::levin_bounds $below] low high
    if {$low eq ""} continue
    set wanted [expr {$floor - $low - $shift}]
    set allowed [expr {$ceiling - $high - $shift}]
    set added 0.0
    set best ""
    foreach {cell step} $padding {
      if {$step > $allowed || $wanted < $step / 2} continue
      if {$best eq "" || abs($step - $wanted) < abs($added - $wanted)} {
        set best $cell
        set added $step
      }
    }
    if {$best ne ""} {
      ::levin_pad $load $best $::levin_pad_index
      incr ::levin_pad_index
    }
    ::levin_lift $below [expr {$shift + $added}] $floor $ceiling $padding
  }
}

proc ::levin_register_times {} {
  set times {}
  dict for {name time} $::levin_arrivals {
    if {![dict exists $::levin_macro_pins $name]} { lappend times $time }
  }
  return $times
}

# Latest sinks down to the top
::levin_measure
set removed 0
set hoisted 0
for {set round 0} {$round < 8} {incr round} {
  set chosen {}
  set gates {}
  dict for {name time} $::levin_arrivals {
    if {$time <= $top || [dict exists $::levin_macro_pins $name]} continue
    set iterm [dict get $::levin_sinks $name]
    set delay [::levin_nearest_delay $iterm]
    if {$delay ne "NULL"} {
      dict set chosen [$delay getName] $delay
    } elseif {[set gate [::levin_gate_above $iterm]] ne "NULL"} {
      dict set gates [$gate getName] $gate
    }
  }
  if {[dict size $chosen] + [dict size $gates] == 0} break
  set moved 0
  dict for {name inst} $chosen { incr moved [::levin_remove $inst] }
  incr removed $moved
  dict for {name gate} $gates {
    set step [::levin_hoist [$gate findITerm CLK]]
    incr hoisted $step
    incr moved $step
  }
  if {$moved == 0} break
  ::levin_measure
}
set times [::levin_register_times]
set ceiling [tcl::mathfunc::max {*}$times]
set floor [expr {$ceiling - $span}]
puts [format "clock balance: %d delay buffers removed, %d gate moves, registers %.3f to %.3f ns" \
  $removed $hoisted [tcl::mathfunc::min {*}$times] $ceiling]

# Early branches up to the floor
set ::levin_pad_index 0
for {set round 0} {$round < 4} {incr round} {
  foreach net $root_nets {
    ::levin_lift $net 0.0 $floor $ceiling $padding
  }
  ::levin_measure
}
set times [::levin_register_times]
puts [format "clock balance: %d padding cells, registers %.3f to %.3f ns, mean %.3f ns" \
  $::levin_pad_index [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
  [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
