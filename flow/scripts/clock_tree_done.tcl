# Timing repair with the built tree
# Port budgets follow the registers' mean clock arrival, so the SDC is read
# again once the tree exists, and only then is timing repaired.
set ::clock_tree_built 1
source $::env(LEVIN_FLOW_SDC)
estimate_parasitics -placement
set scripts [file dirname [info script]]

# Clock muxes beside their ports
# The tree builder moves each mux to the middle of its own tree, which left
# the port driving 800 um of wire to it: the clk_ctl mux saw a 1.575 ns edge
# at the slow corner on r23's routes. Both muxes go back inside the core
# edge beside their ports, and a tree buffer beside each drives the long wire
# to its tree's root, which the mux alone cannot (0.75 ns at the root
# buffer). clk_scan then reaches both muxes over one short wire.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set margin [expr {10 * $units}]
foreach {mux port root} {u_clk_mux.u_cell clk clk_root u_clk_ctl_mux.u_cell clk_ctl clk_ctl_root} {
  set inst [$block findInst $mux]
  set pin [[$block findBTerm $port] getBBox]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin] + $margin), [$core xMax] - $margin)}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin] + $margin), [$core yMax] - $margin)}]
  $inst setLocation $x $y
  insert_buffer -net [[[$inst findITerm X] getNet] getName] -buffer_cell sg13g2_buf_16 \
    -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
    -buffer_name $root -net_name ${root}_net
}

# Ports straight to the muxes
# The builder gives the two-sink clk_scan net three buffers, which put
# clk_scan about 0.4 ns behind clk at the registers, and placement may have
# buffered a port's wire to where the mux stood before. Every buffer between
# a clock port and the muxes is removed.
set removed_port 0
foreach port {clk clk_ctl clk_scan} {
  set port_net [[$block findBTerm $port] getNet]
  while 1 {
    set buffer NULL
    foreach load [$port_net getITerms] {
      if {[string match *_buf_* [[[$load getInst] getMaster] getName]]} { set buffer [$load getInst] }
    }
    if {$buffer eq "NULL"} break
    set output [[$buffer findITerm X] getNet]
    foreach load [$output getITerms] {
      if {[$load getInst] eq $buffer} continue
      $load disconnect
      $load connect $port_net
    }
    foreach pin [$buffer getITerms] { $pin disconnect }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
    incr removed_port
  }
}
puts "clock ports: $removed_port buffers removed"
estimate_parasitics -placement

source [file join $scripts clock_fanout.tcl]
detailed_placement

# Skew repair, twice
# Legalizing the new cells moves them by up to a few tens of microns, which
# can make the latest register 0.06 ns later, so a second pass works on the
# legal places.
# Clock gates with little enable slack are clocked later between the two
# passes (clock_gate_skew.tcl), with the first pass's procedures.
foreach pass {1 2} {
  source [file join $scripts clock_balance.tcl]
  source [file join $scripts clock_taps.tcl]
  if {$pass == 1} {
    source [file join $scripts clock_gate_skew.tcl]
  }
  detailed_placement
}
global_connect

# Repair
# The kit's flow settings let the repair here swap a cell only for one of the
# same footprint (MATCH_CELL_FOOTPRINT), which rules out most upsizing: at
# r52 the tree's repair resized 71 cells and left 0.30 ns. The detailed
# placement below legalizes any cell that grows, so the repair may size
# freely. Setup on the global routes reads about 0.6 ns worse than here (r52:
# the worst functional endpoint went from -0.27 to -2.1 ns before the repair
# there), and that repair is slow, so this one works to a margin of 0.2 ns.
set ::env(MATCH_CELL_FOOTPRINT) 0
set ::env(SETUP_SLACK_MARGIN) 0.2
# The scan shift paths leave clk's timing from here on (flow.sdc).
set ::levin_scan_paths_false 1
source $::env(LEVIN_FLOW_SDC)
estimate_parasitics -placement
repair_timing_helper

# Rebuffer chains
# repair_timing can string buffers in series on a side path and then give up
# on it: at r12 nineteen sat in a row on the path to lsu_req_ready. Every
# rebuffer fed by another rebuffer is removed and timing is repaired again,
# which took the mission mode from -0.60 to -0.12 ns on r12's tree. The repair
# after a removal can string a chain anew (30 buffers before
# u_miss.s4_wait_index at r48, where one removal was made), so removal and
# repair repeat until no chain is left, at most three times. The list is never
# empty when removed, since remove_buffers without names strips every buffer.
proc ::levin_rebuffer_chains {} {
  set chained {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match rebuffer* [$inst getName]]} continue
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match rebuffer* [[$driver getInst] getName]]} {
      lappend chained [$inst getName]
    }
  }
  return $chained
}
for {set round 1} {$round <= 3} {incr round} {
  set chained [::levin_rebuffer_chains]
  puts "rebuffer chains, round $round: [llength $chained] buffers removed"
  if {![llength $chained]} break
  remove_buffers {*}$chained
  estimate_parasitics -placement
  repair_timing_helper
}
if {$round > 3} {
  puts "rebuffer chains after three rounds: [llength [::levin_rebuffer_chains]] buffers left in chains"
}
detailed_placement
check_placement -verbose
