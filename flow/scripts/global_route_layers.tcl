# Global routing capacity
# Metal2 carries the cells' pin access, so it keeps a third of its tracks free
# for the detailed router. The vertical channels between the macro rows are the
# narrowest resource, so Metal2 and Metal4 give them all they can: with a half
# of Metal2 held back, r10 overflowed by 24,842, and by 17,504 with a fifth.
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.1
set_global_routing_layer_adjustment Metal4-Metal5 0.05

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

# Overflow left to the detailed router
# The flow's incremental global routes after repair do not pass
# -allow_congestion, so they stop on the overflow that the first route
# accepted. Every call gets it.
if {[info commands ::levin_global_route] eq ""} {
  rename ::global_route ::levin_global_route
  proc ::global_route {args} {
    if {"-start_incremental" ni $args && "-allow_congestion" ni $args} {
      lappend args -allow_congestion
    }
    ::levin_global_route {*}$args
  }
}
