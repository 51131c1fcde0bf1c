# Clock gates clocked late where their registers allow it
# A clock gate's clock pin sees the clock about 0.55 ns before its registers
# do at the slow corner: the kit's one gate, sg13g2_slgcp_1, takes 0.23 ns
# into the buf_16 below it, and two levels of buf_16 follow. That time comes
# off the path into the gate's enable. On r85 52 of the 74 failing setup
# endpoints were enables of the store buffer's byte and place gates, the
# worst at -0.315 ns with the gate's clock pin 1.06 ns ahead of the launching
# register (design review R36). Rebuilding the branch below such a gate with
# one buf_16 beside it, or two smaller buffers, saved 0.05 to 0.07 ns on r84's
# tree, since the gate then drives a longer wire or more load.
#
# The store buffer's byte registers, behind those gates, have over 3 ns of
# setup slack on the paths that they start, but their data inputs have only
# 0.15 ns of hold slack (r84's tree), so they can move little. A gate whose
# enable has less than gate_target of setup slack gets padding in front of
# its clock pin, which makes both the gate and its registers later by the
# padding's delay. The delay is bounded so that the registers stay at or
# below the latest register's arrival (the skew window stays as it is), the
# paths that they start keep out_margin of setup slack, and their data inputs
# keep hold_margin of hold slack, so that no hold repair follows from it; on
# r84's tree that allowed one buf_8 (0.1 ns) at most. The scan inputs are
# left out: the chain runs through a gate's registers in a row, and the
# shift paths' hold is repaired at clk_scan (flow.sdc). It runs after the
# first skew repair, whose procedures it uses, and the second repair follows.

set gate_target 0.3
set out_margin 0.5
set hold_margin 0.04
set gate_padding {
  sg13g2_dlygate4sd1_1 0.31
  sg13g2_buf_1 0.19
  sg13g2_buf_4 0.15
  sg13g2_buf_8 0.10
}

# Clock pins of the registers below a gate, through buffers; empty where
# another gate, a mux or a macro lies below it.
proc ::levin_gate_sinks {net} {
  set sinks {}
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} continue
    set inst [$load getInst]
    set master [[$inst getMaster] getName]
    if {[string match clkload* [$inst getName]]} {
      continue
    } elseif {[regexp {_buf_|_dlygate} $master]} {
      set below [::levin_output_net $inst]
      if {$below eq "NULL"} continue
      set more [::levin_gate_sinks $below]
      if {$more eq "none"} { return none }
      lappend sinks {*}$more
    } elseif {[regexp {_slgcp_|_mux2_|_inv_|RM_IHPSG13_} $master]} {
      return none
    } else {
      lappend sinks $load
    }
  }
  return $sinks
}

estimate_parasitics -placement
sta::worst_slack_cmd max
set times [::levin_register_times]
set ceiling [tcl::mathfunc::max {*}$times]
set units [[ord::get_db_block] getDbUnitsPerMicron]
set padded_gates 0
set pad_index 0
set moved_total 0.0
set moves {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match *_slgcp_* [[$inst getMaster] getName]]} continue
  set enable [get_pins [::levin_pin_name [$inst findITerm GATE]]]
  set enable_slack [expr {[get_property $enable slack_max]}]
  if {$enable_slack >= $gate_target} continue
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} continue
  set sinks [::levin_gate_sinks $net]
  if {$sinks eq "none" || [llength $sinks] == 0} continue
  set late ""
  set out_slack ""
  set hold_slack ""
  foreach sink $sinks {
    set time [::levin_late [get_pins [::levin_pin_name $sink]]]
    if {$time ne "" && ($late eq "" || $time > $late)} { set late $time }
    set reg [[$sink getInst] getName]
    foreach pin [get_pins -quiet $reg/Q] {
      set slack [get_property $pin slack_max]
      if {$out_slack eq "" || $slack < $out_slack} { set out_slack $slack }
    }
    foreach pin [get_pins -quiet $reg/D] {
      set slack [get_property $pin slack_min]
      if {$hold_slack eq "" || $slack < $hold_slack} { set hold_slack $slack }
    }
  }
  if {$late eq "" || $out_slack eq "" || $hold_slack eq ""} continue
  set room [expr {min($gate_target - $enable_slack, $ceiling - $late,
                      $out_slack - $out_margin, $hold_slack - $hold_margin)}]
  set added 0.0
  foreach {cell step} $gate_padding {
    while {$added + $step <= $room} {
      lassign [$inst getLocation] x y
      insert_buffer -net [[[$inst findITerm CLK] getNet] getName] -buffer_cell $cell \
        -load_pins [list [::levin_pin_name [$inst findITerm CLK]]] \
        -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
        -buffer_name clock_gate_pad_$pad_index -net_name clock_gate_pad_net_$pad_index
      incr pad_index
      set added [expr {$added + $step}]
    }
  }
  if {$added > 0} {
    incr padded_gates
    set moved_total [expr {$moved_total + $added}]
  }
}
puts [format "clock gate skew: %d gates padded with %d cells, mean %.3f ns, registers at most %.3f ns" \
  $padded_gates $pad_index [expr {$padded_gates ? $moved_total / $padded_gates : 0.0}] $ceiling]
