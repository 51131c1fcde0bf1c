# Early macro clock taps
# Each macro clock pin is brought to about 0.3 ns ahead of the registers'
# mean, which gives the macros' write inputs their hold margin and the read
# data more time to its capture flops. A pin that is late loses balancing
# buffers that serve no register or moves up the tree, and one that is early
# gets a padding cell. We aim at 0.25 ns so that the macros stay inside the
# skew window below the registers' earliest. The procedures come from
# clock_balance.tcl.

set lead 0.25
set tolerance 0.05
set times [::levin_register_times]
set target [expr {[tcl::mathop::+ {*}$times] / [llength $times] - $lead}]
set macro_removed 0
set macro_hoisted 0
set macro_padded 0

# Only a balancing buffer whose every sink is a late macro pin is removed, so
# that no partner on the same chain moves early.
proc ::levin_late_macros_only {net target tolerance} {
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} continue
    set inst [$load getInst]
    if {[::levin_is_tree_cell $inst]} {
      set below [::levin_output_net $inst]
      if {$below ne "NULL" && ![::levin_late_macros_only $below $target $tolerance]} { return 0 }
      continue
    }
    set name "[$inst getName]/[[$load getMTerm] getName]"
    if {![dict exists $::levin_macro_pins $name]} { return 0 }
    if {[dict get $::levin_arrivals $name] - $target <= $tolerance} { return 0 }
  }
  return 1
}

for {set round 0} {$round < 6} {incr round} {
  set chosen {}
  set lifted {}
  set padded {}
  dict for {name flag} $::levin_macro_pins {
    set iterm [dict get $::levin_sinks $name]
    set error [expr {[dict get $::levin_arrivals $name] - $target}]
    if {$error > $tolerance} {
      set delay [::levin_nearest_delay $iterm]
      if {$delay ne "NULL" && [::levin_late_macros_only [::levin_output_net $delay] $target $tolerance]} {
        dict set chosen [$delay getName] $delay
      } elseif {$delay eq "NULL"} {
        lappend lifted $iterm
      }
    } elseif {$error < -$tolerance} {
      set best sg13g2_buf_8
      set added 0.0
      foreach {cell step} $padding {
        if {$step > -$error + $tolerance} continue
        if {$added == 0.0 || abs($step + $error) < abs($added + $error)} {
          set best $cell
          set added $step
        }
      }
      lappend padded $iterm $best
    }
  }

  # Cells are inserted before any is removed, since the parasitic estimate
  # must be renewed after a removal.
  foreach {iterm cell} $padded {
    ::levin_pad $iterm $cell $::levin_pad_index
    incr ::levin_pad_index
  }
  dict for {name inst} $chosen { incr macro_removed [::levin_remove $inst] }
  foreach iterm $lifted { incr macro_hoisted [::levin_hoist $iterm] }
  incr macro_padded [expr {[llength $padded] / 2}]
  if {[llength $padded] + [dict size $chosen] + [llength $lifted] == 0} break
  ::levin_measure
}
set macro_times {}
dict for {name flag} $::levin_macro_pins {
  lappend macro_times [expr {[dict get $::levin_arrivals $name] - $target - $lead}]
}
puts [format "clock balance: macro taps %d buffers removed, %d moves, %d padding cells, %.3f to %.3f ns against the registers' mean" \
  $macro_removed $macro_hoisted $macro_padded [tcl::mathfunc::min {*}$macro_times] [tcl::mathfunc::max {*}$macro_times]]
