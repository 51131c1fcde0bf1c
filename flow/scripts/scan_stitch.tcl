# Scan chains in placement order, one clock branch at a time

set block [ord::get_db_block]
set db [ord::get_db]
set chains 12
set band_height [expr {80 * [$block getDbUnitsPerMicron]}]
set latch_master [$db findMaster sg13g2_dllrq_1]
set gate_master [$db findMaster sg13g2_and2_1]
set tie_master [$db findMaster sg13g2_tiehi]

# Scan flops and their clock branches
set flops {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  lassign [$inst getLocation] x y
  set band [expr {$y / $band_height}]
  set serpentine [expr {$band % 2 ? -$x : $x}]
  set xs [list $x]
  set ys [list $y]
  set output [[$inst findITerm Q] getNet]
  if {$output ne "NULL"} {
    foreach iterm [$output getITerms] {
      lassign [[$iterm getInst] getLocation] load_x load_y
      lappend xs $load_x
      lappend ys $load_y
    }
  }
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  lappend flops [list $band $serpentine [$clock_net getName] $inst $x $y $span]
}
if {[llength $flops] < $chains} {
  utl::error FLW 950 "Only [llength $flops] scan flops for $chains chains."
}
set flops [lsort -integer -index 1 $flops]
set flops [lsort -integer -index 0 $flops]

# Branch order within a chain
# Walks from flop to nearest flop of the same branch (clock mux output or
# clock gate) and moves to the nearest flop of another branch only when the
# branch is used up, so each branch of the chain costs one lockup latch.
proc branch_walk {members} {
  set waiting {}
  foreach member [lrange $members 1 end] {
    lassign $member band serpentine clock inst x y
    dict lappend waiting $clock [list $x $y $member]
  }
  set current [lindex $members 0]
  lassign $current band serpentine clock inst x y
  set order [list $current]
  while {[dict size $waiting]} {
    set candidates [expr {[dict exists $waiting $clock] ? [list $clock] : [dict keys $waiting]}]
    set best ""
    foreach candidate $candidates {
      set index 0
      foreach entry [dict get $waiting $candidate] {
        set distance [expr {abs([lindex $entry 0] - $x) + abs([lindex $entry 1] - $y)}]
        if {$best eq "" || $distance < $best} {
          set best $distance
          set best_clock $candidate
          set best_index $index
        }
        incr index
      }
    }
    set entries [dict get $waiting $best_clock]
    set current [lindex $entries $best_index 2]
    set entries [lreplace $entries $best_index $best_index]
    if {[llength $entries]} {
      dict set waiting $best_clock $entries
    } else {
      dict unset waiting $best_clock
    }
    lassign $current band serpentine clock inst x y
    lappend order $current
  }
  return $order
}

# Shorter chains
# Reversals of a stretch within one branch, or of a stretch of whole
# branches, are kept while they shorten the chain. A hop between branches
# counts four times, since its latch has half a cycle to drive it, and the
# span of the functional net that feeds the latch is added. The flow's SDC
# lets clk_scan reach the latches too, and the timer then charges the
# latch's input arrival against a clk opening 1.25 ns before a clk_scan
# edge, so a slow net at the latch input costs setup time at its output.
proc hop_length {from to} {
  if {$from eq "" || $to eq ""} {
    return 0
  }
  lassign $from band serpentine clock_from inst x_from y_from span
  lassign $to band serpentine clock_to inst x_to y_to
  set length [expr {abs($x_from - $x_to) + abs($y_from - $y_to)}]
  if {$clock_from eq $clock_to} {
    return $length
  }
  return [expr {4 * ($length + $span)}]
}

proc branch_bounds {order} {
  set count [llength $order]
  set starts {}
  set ends {}
  for {set k 0} {$k < $count} {incr k} {
    set clock [lindex $order $k 2]
    if {$k == 0 || [lindex $order [expr {$k - 1}] 2] ne $clock} {
      lappend starts $k
    }
    if {$k == $count - 1 || [lindex $order [expr {$k + 1}] 2] ne $clock} {
      lappend ends $k
    }
  }
  return [list $starts $ends]
}

proc shorten_chain {order} {
  set count [llength $order]
  for {set pass 0} {$pass < 8} {incr pass} {
    set improved 0

    # Stretches of whole branches
    # Hops between the branches inside a stretch change direction, so the
    # span of the net that feeds each of their latches changes too.
    set moved 1
    while {$moved} {
      set moved 0
      lassign [branch_bounds $order] starts ends
      set turned {0}
      foreach end [lrange $ends 0 end-1] start [lrange $starts 1 end] {
        set change [expr {[lindex $order $start 6] - [lindex $order $end 6]}]
        lappend turned [expr {[lindex $turned end] + 4 * $change}]
      }
      set runs [llength $starts]
      for {set first 0} {$first < $runs && !$moved} {incr first} {
        set i [lindex $starts $first]
        set before [expr {$i ? [lindex $order [expr {$i - 1}]] : ""}]
        for {set last [expr {$first + 1}]} {$last < $runs} {incr last} {
          set j [lindex $ends $last]
          set after [lindex $order [expr {$j + 1}]]
          set old [expr {[hop_length $before [lindex $order $i]] + [hop_length [lindex $order $j] $after]}]
          set new [expr {[hop_length $before [lindex $order $j]] + [hop_length [lindex $order $i] $after]}]
          set inside [expr {[lindex $turned $last] - [lindex $turned $first]}]
          if {$old - $new - $inside > 0} {
            set order [lreplace $order $i $j {*}[lreverse [lrange $order $i $j]]]
            set moved 1
            set improved 1
            break
          }
        }
      }
    }

    # Stretches within a branch
    # Kept inline, with plain coordinate lists, because it is the slow part.
    set xs [lmap member $order {lindex $member 4}]
    set ys [lmap member $order {lindex $member 5}]
    set spans [lmap member $order {lindex $member 6}]
    set clocks [lmap member $order {lindex $member 2}]
    lassign [branch_bounds $order] starts ends
    foreach start $starts end $ends {
      set clock [lindex $clocks $start]
      for {set i $start} {$i < $end} {incr i} {
        set before [expr {$i - 1}]
        if {$before >= 0} {
          set bx [lindex $xs $before]
          set by [lindex $ys $before]
          set bweight [expr {[lindex $clocks $before] eq $clock ? 1 : 4}]
        }
        set ix [lindex $xs $i]
        set iy [lindex $ys $i]
        for {set j [expr {$i + 1}]} {$j <= $end} {incr j} {
          set jx [lindex $xs $j]
          set jy [lindex $ys $j]
          set gain 0
          if {$before >= 0} {
            set gain [expr {$bweight * (abs($bx - $ix) + abs($by - $iy) - abs($bx - $jx) - abs($by - $jy))}]
          }
          set after [expr {$j + 1}]
          if {$after < $count} {
            set ax [lindex $xs $after]
            set ay [lindex $ys $after]
            set gain_after [expr {abs($ax - $jx) + abs($ay - $jy) - abs($ax - $ix) - abs($ay - $iy)}]
            if {[lindex $clocks $after] ne $clock} {
              set gain_after [expr {4 * ($gain_after + [lindex $spans $j] - [lindex $spans $i])}]
            }
            incr gain $gain_after
          }
          if {$gain > 0} {
            foreach list {xs ys spans order} {
              set $list [lreplace [set $list] $i $j {*}[lreverse [lrange [set $list] $i $j]]]
            }
            set ix [lindex $xs $i]
            set iy [lindex $ys $i]
            set improved 1
          }
        }
      }
    }
    if {!$improved} {
      break
    }
  }
  return $order
}

set test_mode_net [[$block findBTerm test_mode] getNet]

# Chains of equal length along the serpentine
set total [llength $flops]
set start 0
set latches 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set end [expr {($chain + 1) * $total / $chains}]
  set members [shorten_chain [branch_walk [lrange $flops $start [expr {$end - 1}]]]]
  set start $end

  # A chain must not end on a synchronizer's first stage, whose output may be
  # metastable when the chain is unloaded after capture. Such a chain is
  # shifted the other way round.
  set first_stage {(^|\.)stage1\M}
  if {[regexp $first_stage [[lindex $members end 3] getName]]} {
    set members [lreverse $members]
  }
  if {[regexp $first_stage [[lindex $members end 3] getName]]} {
    utl::error FLW 953 "Chain $chain starts and ends on a synchronizer's first stage."
  }

  # A first stage may feed only its own second stage, so the second stage
  # follows it in the chain: at r23 a chain went from u_rst_ctl_sync.stage1
  # into a lockup latch, and the sign-off check 'crossings' failed.
  for {set position 0} {$position < [llength $members]} {incr position} {
    set name [[lindex $members $position 3] getName]
    if {![regexp $first_stage $name]} {
      continue
    }
    # The second stage is the flop whose D the first stage drives; synthesis
    # may have given it another register's name.
    set second ""
    foreach load [[[[lindex $members $position 3] findITerm Q] getNet] getITerms] {
      if {[$load isInputSignal] && [[$load getMTerm] getName] eq "D"} {
        set second [$load getInst]
      }
    }
    set found [expr {$second eq "" ? -1 : [lsearch -exact -index 3 $members $second]}]
    if {$found < 0} {
      utl::warn FLW 954 "Chain $chain holds $name but not the flop that it feeds, so the two stay apart."
      continue
    }
    if {$found != $position + 1} {
      set member [lindex $members $found]
      set members [lreplace $members $found $found]
      if {$found < $position} {
        incr position -1
      }
      set members [linsert $members [expr {$position + 1}] $member]
    }
  }
  if {[regexp $first_stage [[lindex $members end 3] getName]]} {
    utl::error FLW 953 "Chain $chain ends on a synchronizer's first stage."
  }

  set port [$block findBTerm "scan_in\[$chain\]"]
  set previous_net [$port getNet]
  if {$previous_net eq "NULL"} {
    set previous_net [odb::dbNet_create $block "scan_in_$chain"]
    $port connect $previous_net
  }
  set previous_clock ""
  set previous_inst ""
  foreach member $members {
    lassign $member band serpentine clock inst
    # A lockup latch on the earlier branch's clock goes wherever the branch
    # changes. It is placed beside the flop that feeds it, among the flops
    # of its own clock branch.
    if {$previous_clock ne "" && $clock ne $previous_clock} {
      set latch [odb::dbInst_create $block $latch_master "scan_lockup_${chain}_$latches"]
      set latch_net [odb::dbNet_create $block "scan_lockup_${chain}_${latches}_q"]
      [$latch findITerm D] connect $previous_net
      [$latch findITerm GATE_N] connect [$block findNet $previous_clock]
      # Each latch has a tie cell of its own beside it: one tie for all of
      # them drove 291 pins across the die with a slew of 8.6 ns (run r13).
      set tie [odb::dbInst_create $block $tie_master "scan_lockup_${chain}_${latches}_tie"]
      set high_net [odb::dbNet_create $block "scan_lockup_${chain}_${latches}_high"]
      [$tie findITerm L_HI] connect $high_net
      [$latch findITerm RESET_B] connect $high_net
      $tie setLocation {*}[$previous_inst getLocation]
      $tie setPlacementStatus PLACED
      [$latch findITerm Q] connect $latch_net
      $latch setLocation {*}[$previous_inst getLocation]
      $latch setPlacementStatus PLACED
      set previous_net $latch_net
      incr latches
    }
    [$inst findITerm SCD] disconnect
    [$inst findITerm SCD] connect $previous_net
    set output [$inst findITerm Q]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "scan_[$inst getId]_q"]
    }
    set previous_net [$output getNet]
    set previous_clock $clock
    set previous_inst $inst
  }

  # scan_out is gated with test_mode, so it is quiet in mission mode and needs
  # no budget there.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tie_net [$port getNet]
  $port disconnect
  if {$tie_net ne "NULL" && ![llength [$tie_net getBTerms]] && [llength [$tie_net getITerms]] == 1} {
    odb::dbInst_destroy [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbNet_destroy $tie_net
  }
  set port_net [odb::dbNet_create $block "scan_out_$chain"]
  $port connect $port_net
  set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$chain"]
  [$gate findITerm A] connect $previous_net
  [$gate findITerm B] connect $test_mode_net
  [$gate findITerm X] connect $port_net
  $gate setLocation {*}[$previous_inst getLocation]
  $gate setPlacementStatus PLACED
  utl::info FLW 951 "Chain $chain: [llength $members] flops."
}
utl::info FLW 952 "$total scan flops in $chains chains with $latches lockup latches."
