# levin_l1d on OpenROAD-flow-scripts: routing and finishing

# Routing
# Macros block Metal1 to Metal4, so every net between the spine and the data
# channels passes the vertical channels and the macro-free column, and the
# global router needs rounds of rip-up to spread them (with one placement, 20
# rounds left 4,627 of overflow where 10 left 7,425, r16). Overflow is not
# left to the detailed router: its detours made the routed nets several times
# longer than the estimates that the tree and the repairs were built on (r23),
# so any overflow stops the flow at the global route.
export PRE_GLOBAL_ROUTE_TCL = $(LEVIN_FLOW)/scripts/global_route_layers.tcl
# On r71's tree, repaired on fitted wire loads, 40 rounds left 6 of overflow
# at the column's east edge in the north data channel and 100 rounds cleared
# it (trial r73).
export GLOBAL_ROUTE_ARGS = -congestion_iterations 100 -congestion_report_iter_step 20 -verbose
# The repairs' incremental routes take 20 rounds and may leave overflow, which
# the stage clears at its end by routing again (global_route_layers.tcl).
export GLOBAL_ROUTE_INCREMENTAL_ITERATIONS = 20
# Timing is repaired again on the global routes, since the long nets across
# the rows are first seen there (a nor2b_1 drove 579 fF at r13).
export SKIP_INCREMENTAL_REPAIR = 0
# The detailed route starts only if setup and hold on the global routes, after
# that repair, are within 0.2 ns of closing.
export POST_GLOBAL_ROUTE_TCL = $(LEVIN_FLOW)/scripts/global_route_done.tcl
export GLOBAL_ROUTE_SLACK_LIMIT = -0.2
export DETAILED_ROUTE_END_ITERATION = 20
# ECO settings, read only by the ECO stage (flow/scripts/eco.tcl)
include $(LEVIN_FLOW)/config_eco.mk
# Antennas
# Diodes go in on the global routes, and a bounded repair follows detailed
# routing. Both were off while the global route overflowed: r22's round on the
# global routes sat in the router's rip-up for 45 minutes on one thread.
export SKIP_ANTENNA_REPAIR = 0
export MAX_REPAIR_ANTENNAS_ITER_GRT = 3
export ANTENNA_MARGIN_GRT = 30
export SKIP_ANTENNA_REPAIR_POST_DRT = 0
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
export SKIP_REPORT_METRICS = 1
