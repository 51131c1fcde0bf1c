# levin_l1d on OpenROAD-flow-scripts: the ECO stage on the routed database
# (flow/scripts/eco.tcl). Only that stage reads these settings, so they stand
# apart from the routing settings, whose change reruns the global route.

# The ECO stage repairs on extracted parasitics and routes again only the
# nets that the repair changed, and every other net keeps its wire. Its route
# ends after round 2, because the router's first three rounds keep every
# stored wire: on r23's database the stage took 20 minutes on 4 threads, and
# rounds 3 to 8 would add 49 minutes and lay 1,841 kept wires again (record
# eco-incremental). It runs, since the global route now passes without
# overflow and timing on the global routes leaves misses of up to 0.2 ns
# (r66: setup -0.053 ns, hold -0.161 ns) for the extracted design; with
# ECO_REPAIR=0 the stage passes the routed database on unchanged.
export ECO_REPAIR = 1
export ECO_ROUTE_END_ITERATION = 2
