Runs r64 to r66: the spine's height to the north channels
=========================================================

r62 (record r58) overflowed by 583 where the north data channel and the north
strip meet the macro-free column's eastern edge: 431 nets crossed the channel
there in about 480 tracks and 157 the strip in about 180, while the spine,
423.4 um high, had no overflow. Three runs took height from the spine for
those two channels. Each is ``make global-route`` from the floorplan, in a
separate work tree beside the others, on 3 threads, with the RTL of c290702
and the flow of 6887ca4 plus the change named:

- r64: shares of the free height north strip 8%, north data channel 20%,
  spine 54% (60%, 16% and 6% before), TopMetal1 straps 4 um.
- r65: north strip 9%, north data channel 22%, spine 51%, straps 4 um.
- r66: r64 with TopMetal1 straps 5 um wide (13.9 um apart, same pitch), to
  bring the straps' coverage of TopMetal1 from 21% to 26.5% (design review
  R23), now that the via stacks no longer widen with the strap.

r66's files differ from commit 73027ef only in comments; its stamps were
renewed for that commit and for 3fa678d (which moves the ECO settings to
``flow/config_eco.mk``, read by no stage before the ECO) without running the
stages again (``make global-route ORFS=true``), and it continues there.

Floorplan
---------

==================  ============  ============  ============
channel             r62           r64, r66      r65
==================  ============  ============  ============
north strip         41.6 um       52.9 um       60.5 um
north data channel  109.6 um      139.9 um      155.0 um
spine               423.4 um      381.8 um      359.1 um
south data channel  98.3 um       98.3 um       98.3 um
south strip         34.2 um       34.2 um       34.2 um
==================  ============  ============  ============

Figures
-------

=============================  ============  ============  ============  ============
figure                         r62           r64           r65           r66
=============================  ============  ============  ============  ============
placed wire                    4,502,504 um  4,230,502 um  4,266,462 um  4,230,502 um
clock-gate copies              167           159           150           159
tree's repair (0.2 ns margin)  -0.258 ns     +0.178 ns     +0.201 ns     +0.178 ns
hold buffers after the tree    419           431           431           431
overflow after the tree        583           0             0             0
global-route wire              7,038,460 um  6,530,212 um  6,577,840 um  6,530,212 um
setup / hold on global routes  --            -0.053 /      -0.312 /      -0.053 /
                                             -0.161 ns     +0.050 ns     -0.161 ns
timing gate (-0.2 ns)          --            passed        stopped       passed
=============================  ============  ============  ============  ============

Both splits routed globally after the tree without overflow and without
``-allow_congestion``, at the first attempt; the shorter spine also cut the
placed wire by 6% (r64) against r62, since the rows north and south of it
moved 42 um closer together. The global route of r64's placed design (``make
place-report``) ended without overflow too, with 6,095,397 um of wire
(r58: 26 of overflow, 6,753,103 um).

r66's route after the tree, per layer::

    Metal2          428009        171833           40.15%             0 /  0 /  0
    Metal3          655552        301577           46.00%             0 /  0 /  0
    Metal4          598799        112450           18.78%             0 /  0 /  0
    Metal5          679408        158323           23.30%             0 /  0 /  0
    Total          2361768        744183           31.51%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 6530212 um

The 5 um straps changed nothing that the placer or the router sees: r64 and
r66 wrote the same figures at every stage, the route's table above line for
line included. Both floorplans print 117 warnings that a rail got no stack at
one strap beside the east macros (PDN-0110, x 1,410 um, where the strap meets
the macros' halo); those rails reach the grid through their other straps.

Timing on the global routes
---------------------------

The flow repairs timing on the global routes, routes the changed nets again
and inserts antenna diodes, then reads timing for the gate. r64 and r66: the
repair ended at setup +0.014 ns and hold +0.050 ns (65 hold buffers); read
again after the changed nets' route and the diodes, setup -0.053 ns (TNS
-0.18 ns) and hold -0.161 ns, within the gate's 0.2 ns, so no second repair
ran and the flow goes on to detailed routing.

r65 read setup -0.583 ns after its first repair and -0.312 ns after the
second, and the gate stopped it. Its worst endpoints are the store buffer's
byte-gate enables (``u_store_buffer.g_entry[0].g_byte[4].u_byte_gate``,
-0.31 ns, and nine more of them among the ten worst).

The same class of endpoint left r62's tree repair at -0.258 ns. Read on r62's
tree database with placement parasitics (``u_store_buffer.g_entry[4]
.g_byte[6]``, -0.302 ns at the slow corner): the path starts at a tag word's
capture register (``tag_q[58]``, in the north data channel), runs through 40
cells of the tag compare and the store buffer's merge, and crosses between
the north data channel and the spine three times (y 1,190 to 650 um and
back). Its launch clock arrives at 2.564 ns, behind the tag capture gate and
two buffer levels, and the capture clock reaches the byte gate's clock pin at
1.743 ns, since a clock gate sits ahead of its own branch: the path loses
0.82 ns of the 7.5 ns period to the two clocks. Shortening the spine brings
the two ends of such paths closer, which r64 and r66 show at the tree (+0.178
ns); the 9% split of r65 did not.

Choice
------

r66 is taken (commit 73027ef): the 8% and 20% split, and 5 um straps, which
cost nothing that the route sees and meet the kit's TopMetal1 density by
their width. r66's tree after the tree's repair (``make layout-picture
PICTURE_DB=4_cts.odb``):

.. image:: r66_layout.png

Detailed route of r66
---------------------

r66 went on from the global route with ``make signoff`` (commit 3fa678d, 8
threads from the detailed route on). The detailed route ended without
violations and without antenna violations, after 2 hours 50 minutes:

==============================  ==================================================
pass                            violations after each round
==============================  ==================================================
route                           45,568, 21,438, 19,566, 1,276, 199, 0
antenna repair 1 (137 nets,     7,975, 1,227, 916, 49, 8, 4, 4, 0
241 diodes)
antenna repair 2 (16 nets, 48   1,939, 289, 222, 22, 21, 21, 0
diodes)
antenna repair 3 (1 net, 1      46, 6, 0; antenna check: 0 nets
diode)
==============================  ==================================================

The first three rounds took about 20 minutes each, with Metal2 shorts and
spacing most of the markers (14,075 and 7,386 after round 0); every antenna
repair ran the router's rounds again, from 7,975, 1,939 and 46 violations. The routed wire is 5,497,296 um with 441,144
vias, against 6,530,212 um estimated by the global route, so in total the
detailed router added no detours to the global routes.

r66's routed, filled database (``make layout-picture
PICTURE_DB=5_3_fillcell.odb``, drawn by ``flow/scripts/layout_picture.tcl``
with a copy of the global route's constraints under that database's name,
since the flow writes none for it); the fillers cover every free site:

.. image:: r66_routed.png

The routed length of the 100 nets of most detour was read against their
global-route guides and the box of their pins by ``flow/scripts/route_report.tcl``,
run on the routed, filled database (``5_3_fillcell.odb``, before the ECO) in a
copy that loads that database instead of ``5_route.odb``, since the ECO stage
wrote none::

    [INFO FLW-0972] 100 nets of most detour: pin boxes 69437 um, guides 160085 um, routed 153800 um (routed/box 2.21, routed/guide 0.96)

    net                                           pins     box_um   guide_um  routed_um routed/box routed/guide
    net30850                                         6     1993.1     3650.4     3575.6    1.79    0.98
    net32889                                        13     2333.7     3794.4     3634.7    1.56    0.96
    net30731                                         3      642.9     1965.6     1910.9    2.97    0.97
    net30301                                         5     1161.1     2520.0     2427.1    2.09    0.96
    net27309                                         3      655.1     1980.0     1883.1    2.87    0.95

Of the 100, 97 are routed within their guide's length (0.87 to 0.99 of it),
two at 1.01 and 1.02, and one, ``data_q[34]``, at 1.50 (1,647 um routed on a
1,094 um guide; not read further): apart from that net the detailed router
took no detours of its own. The
length beyond the pin box is the global route's, on nets whose pins lie on
both sides of a macro row, which the floorplan sends through the column and
the end channels, since Metal1 to Metal4 are blocked over the macros. At r23
the detailed router had worked on a global route with 1,799 of overflow; here
its routes follow guides that fit the capacity.

The ECO stage
-------------

The ECO stage (``flow/config_eco.mk``, repair on) read the routed, filled
database with the flow's extraction (one nominal rule set, at both corners)::

    [INFO FLW-0961] before  setup WNS -1.105 TNS -28.44 (156 endpoints), hold WNS -0.058 TNS -0.18 (8 endpoints), slew 186, cap 43, fanout 48

The first ECO run (commit 3fa678d) read ``flow.sdc`` without the scan shift
paths taken off ``clk``, so its repair ended at table_q[31]/SCD (-0.607 ns), a
shift path; it was stopped, ``eco.tcl`` sets the exception as the stages
from the tree on do (commit 505393a), and the stage ran again. Its
repair then sized 83 cells up and added 21 buffers and 20 hold buffers, and
ended at setup +0.001 ns and hold +0.052 ns on the estimates for the changed
nets; repair_design added 140 buffers for 134 slew, 34 capacitance and 48
fanout misses (the detailed route's 290 antenna diodes add loads to nets,
which may be where the fanout misses come from; not read). 249 cells changed and 588 nets lost their wires.

Its route of those nets (``ECO_ROUTE_END_ITERATION`` 2, chosen on r23's
database) counted 8,428, 1,177 and 936 violations after rounds 0 to 2, and
stopped there: 412 Metal2 shorts, 154 Metal2 spacing, 148 Metal3 shorts, 104
Metal5 shorts and 118 others (``5_4_eco_drc.rpt``), spread over the spine and
the column, with the most (110) in the 100 um square at x 800 to 900, y 1,000
to 1,100 um, on the column's west edge beside rows N3 and N2. The antenna check then found 39 nets, and the
stage was stopped during the first repair's route, before it wrote its
database: its result would have kept violations, and ``flow/config_eco.mk``
now lets the ECO's route take up to 20 rounds, as the detailed route does
(the antenna repairs above needed 8 and 7). So r66 has no finished
database, GDS or sign-off run yet; its routed, filled database
(``5_3_fillcell.odb``) stands, and the ECO stage and what follows it run
again from there.

What follows
------------

- The ECO stage again on r66's routed database, with up to 20 rounds of
  route, then the finishing stage, ``make route-report`` (F1) and the
  sign-off run: made as run r69 (record r69), without ``make route-report``,
  since F1 was read on the routed database above.
- The detailed route took 2 hours 50 minutes on 8 threads, over an hour of it
  in the three antenna repairs. Global-route adjustments of 0.5, 0.3 and 0.1
  (Metal2, Metal3, Metal4 and 5, in place of 0.3, 0.1 and 0.05), which the
  sign-off tool's notes on closing give for a faster detailed route, routed r66's tree without
  overflow too (6,800,371 um, 28 rounds of rip-up; 66 minutes for the stage)
  and passed the timing gate after the second repair (setup -1.366 ns after
  the first, -0.176 ns and hold +0.051 ns after the second), as trial r67 (3
  threads, from r66's tree); 0.65, 0.5 and 0.15 (r68) overflowed by 2,616.
  Neither was taken to detailed routing, and the flow keeps 0.3, 0.1 and
  0.05.
