# Global routing capacity
# Metal2 carries the cells' pin access, so it keeps a third of its tracks free
# for the detailed router. The vertical channels between the macro rows are the
# narrowest resource, so Metal2 and Metal4 give them all they can: with a half
# of Metal2 held back, r10 overflowed by 24,842, and by 17,504 with a fifth.
# Holding back 0.4 of Metal2 and Metal3 routed r69's database without
# overflow, but overflowed by 2,102 on r71's and 2,850 on r70's, whose
# repairs on fitted wire loads added cells and wire (7.4 and 7.5 m).
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.1
set_global_routing_layer_adjustment Metal4-Metal5 0.05

# Clock nets above Metal2
# Metal2 is taken by the cells' pin access in every row, and a clock net that
# shares it detours around the pins (r23: 3.13 to 4.60 ns of routed insertion
# against 2.23 to 2.84 ns estimated). Clock nets keep to Metal3 to Metal5.
set_routing_layers -signal Metal2-Metal5 -clock Metal3-Metal5

# Clock nets without the tree's non-default rule
# The tree builder gives clock nets double spacing, and the global router then
# drops that rule one net at a time, each after ten more rounds of rip-up,
# while the vertical channels stay full. Clock nets are routed at the default
# width and spacing instead.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}

# Incremental global routes
# Every repair after the first route routes the nets that it changed again.
# Where that leaves overflow, the router adds the nets through the overflowing
# gcells and routes again, up to 30 times, each with the full rounds of rip-up.
# r71's tree needed 78 rounds to clear its first route, which leaves the data
# channels' mouths at the east macros full, and one buffer of the stage's
# repair then held the router in those rounds for over half an hour (trial
# r73). The incremental routes may therefore leave overflow, with
# GLOBAL_ROUTE_INCREMENTAL_ITERATIONS rounds each; the overflow left at the end
# of the stage is counted in global_route_done.tcl, which routes the design
# again from the start where any is left, so the rule stands that no overflow
# reaches the detailed router.
rename ::global_route ::levin_global_route
proc ::global_route {args} {
  set incremental [expr {"-start_incremental" in $args || "-end_incremental" in $args}]
  if {$incremental} {
    lappend args -allow_congestion -congestion_iterations $::env(GLOBAL_ROUTE_INCREMENTAL_ITERATIONS)
  }
  uplevel 1 [list ::levin_global_route {*}$args]
  if {!$incremental} {
    # The repair's own incremental routes take the router's settings of the
    # last call, so they are set here for those that follow the first route.
    grt::set_allow_congestion 1
    grt::set_congestion_iterations $::env(GLOBAL_ROUTE_INCREMENTAL_ITERATIONS)
  }
}
