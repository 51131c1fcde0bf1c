Runs r58 to r63: capture registers fixed before global placement
=================================================================

r58 is ``make global-route`` in the project's build, with the RTL of c290702,
the floorplan of 8aaa6fb and the flow of dd3a167, on 3 threads. It follows
record r56: the registers that capture a macro's read data are placed beside
the macro's pin edge before global placement and held there while the rest of
the logic is placed round them (``capture_fix.tcl``); detailed placement then
legalizes them with everything else. The run stopped at the global route with
overflow, so it has no timing on global routes, no detailed route and no
sign-off run.

Placement
---------

All 832 registers whose D pin a macro's ``A_DOUT`` drives were fixed during
global placement and released after it::

    [INFO FLW-0961] Capture registers: 832 fixed beside the read-data pins of 14 macros.
    [INFO FLW-0965] Capture registers: 832 released for detailed placement.
    [INFO DPL-0022] HPWL after           4542501.5 u

After detailed placement every one of them lies within 150 um (in y) of its
pin, where r56 had 41 of way 0 upper's 64, all of way 1 upper's and all 48 of
tag 2's further away. The placed wire is 4,542,502 um, against 4,554,758 um for
r56, so the placer arranged the loads round the fixed registers (r57's move
after placement had added 12%). The global route of the placed design
(``make place-report``, the flow's route settings) ended with 26 of overflow
and 6,753,103 um of wire. The placement (``r58_layout.png``, drawn by
``flow/scripts/place_report.tcl``) shows the capture registers as rows of
cells along the macros' pin edges in the north and south data channels; in
the spine they are not told apart from the rest of the logic at this scale.

.. image:: r58_layout.png

Clock tree
----------

The clock gates were split into 177 more copies (r56: 162). The tree's repair
ended at +0.164 ns against its 0.2 ns margin, with 451 hold buffers (r56: 42)
and two rounds of chain removal (29, then 34 buffers)::

    final |  0 | 0 | 0 | 0 | 2 | +0.0% | 0.164 | -30.8 | 0.0 | 7 | u_store_buffer.g_entry\[1\].g_byte\[5\].u_byte_gate.u_cell/GATE
    [INFO RSZ-0032] Inserted 451 hold buffers.

Global route
------------

The global route after the tree ended its 40 rounds of rip-up with overflow,
and the flow stopped there (GRT-0116)::

    Metal2          349319        175129           50.13%             0 /  1 / 200
    Metal3          655288        344477           52.57%             1 /  0 / 23
    Metal4          487083        130857           26.87%             0 /  1 / 251
    Metal5          679946        172551           25.38%             1 /  1 /  7
    Total          2171636        823014           37.90%             2 /  3 / 481
    [INFO GRT-0018] Total wirelength: 7256448 um

r56, on the same floorplan, routed without overflow (7,128,417 um). The map
(``r58_congestion.png``, drawn by ``flow/scripts/congestion_map.py`` from the
run's ``congestion.rpt``) shows where: a band across the whole macro-free
column at the spine's northern edge, and lines over way 1's macros beside it.

.. image:: r58_congestion.png

Of the report's tiles, 146 units of vertical overflow lie inside the column,
all between y 914 and 965 um, where nearly every tile across the column's
width is one over its capacity; the remaining 312 units lie over the macros
(tiles of no capacity), between y 900 and 1,100 um. The nets over the macros
are mostly macro inputs driven from the spine (one shared by the lower
macros of way 0 and way 1, one by tags 1 and 3), three read-data nets of way 0
after their register, and a clock net of a split slot gate with a load in the
pocket beside tag 0.

Reading of the cause
--------------------

The nets whose global-route guides cross the line y = 940 um inside the
column were counted on r58's failed route and on r56's route:

==========================================  ======  ======
pins of the net                             r56     r58
==========================================  ======  ======
all nets across the line                    1,441   1,550
north of the rows and south of them         409     425
in the column beside the rows and south     539     627
==========================================  ======  ======

The number of nets that cross the whole band of rows N3 and N2 is about the
same in both placements (911 against 896, counted on the clock-tree
databases), so the capture registers did not add crossings; they moved them
from the macros' read data to the registers' outputs. What grew is the
number of nets from the spine to cells that the placer put in the column
beside the rows (100 more), and they use the same narrow cross-section at the
spine's edge as the crossing nets. The column beside rows N3 and N2 held, in
r58, 39 registers of ``u_inval.work_offset`` and 16 of ``u_pipeline.slot_hold``
that r56 had placed elsewhere. r56's route had no margin at that line either:
a hundred nets decided between a clean route and 481 of overflow.

Trials r59 to r61: the column and the pocket beside tag 0
----------------------------------------------------------

Three runs from the floorplan, side by side in separate work trees on r58's
flow, 3 threads each, tried the two remedies that the reading above suggests:

- r59: the column beside the two bands of rows next to the spine (x 846.56 to
  1,416.16 um, y 927.26 to 1,168.60 and 262.56 to 503.90 um) filled to at most
  40%, as the end channels are filled to 30%, and the pocket beside tag 0
  (x 663.56 to 846.56 um in row N2) blocked as the pocket beside tag 1 is.
- r60: the same at 30%.
- r61: the pocket alone.

=====  ==============  ==========================  =====================
run    placed wire     tree's repair               global route
=====  ==============  ==========================  =====================
r58    4,542,502 um    +0.164 ns, 451 buffers      481 overflow
r59    5,187,721 um    -1.313 ns at round 1,390    not run
r60    5,222,074 um    -1.454 ns at round 310      not run
r61    4,578,645 um    +0.201 ns, 542 buffers      971 overflow
=====  ==============  ==========================  =====================

The cap drove logic that belongs to the column out of it and cost 14% of
placed wire, and the tree's repair was far from its margin when r59 and r60
were stopped, so neither was taken further. The pocket alone moved the
overflow east: at r61's 20th round, 400 of 606 units lay over way 1's upper
macro between x 2,000 and 2,200 um, on macro inputs shared by tags 1 and 3
or by the upper macros of way 0 and way 1, and on other nets between the
spine and the north data channel; it ended at 971.
Neither change is kept.

Both point the same way: the spine's edge in the column is full, whichever
logic the placer puts beside it, and the floorplan needs more vertical room
there rather than another arrangement of the same cells. One fifth of that
room is taken by the power grid. Each rail's via stack to a TopMetal1 strap
is a cut array as wide as the strap (``via1_2_4000_440_1_10``: ten cuts a
layer, 3.98 um wide, read from r58's floorplan database), which blocks Metal2
and Metal4 for 4 um under every strap, 8 of each 37.8 um; the tiles under the
straps offered 9 of an open tile's 24 vertical tracks. A stack carries the
current of the cells within 19 um of one rail, a few microamperes.

Runs r62 and r63: narrow via stacks
-----------------------------------

r62 is ``make global-route`` from the floorplan on r58's flow with each rail's
stack to TopMetal1 limited to two cuts a layer (``add_pdn_connect
-max_columns 2``, commit 1a2cda1), in a separate work tree on 3 threads. The
stacks' cut arrays on Via1 to Via4 shrank from 3.98 um to 0.70 um
(``via1_2_4000_440_1_2``, 0.70 by 0.29 um on Metal3 and Metal4, above the
kit's minimum metal area of 0.144 um2). r63 took one cut a layer and was
stopped after its floorplan: its pads, 0.29 by 0.29 um, lie under that
minimum area.

======================  ==============  ==============
figure                  r58             r62
======================  ==============  ==============
placed wire             4,542,502 um    4,502,504 um
tree's repair           +0.164 ns       -0.258 ns
hold buffers            451             419
Metal2 resource         349,319         427,118
Metal4 resource         487,083         593,413
global-route wire       7,256,448 um    7,038,460 um
overflow                481             583
======================  ==============  ==============

The global router's Metal2 and Metal4 grew by 22%, and the column at the
spine's edge, where r58 overflowed across its width, has no overflow left (no
tile between y 880 and 1,000 um in the column's report). The route's wire fell
by 3%. The overflow moved north-east (``r62_congestion.png``): 415 of its 583
units lie between x 1,400 and 1,600 um and y 1,000 and 1,560 um, 335 of them
over the west ends of the macros east of the column in rows N0 to N2, and 291
of the 415 are horizontal.
The nets there run east-west in the north data channel (y 1,210 to 1,245 um)
and the north strip (y 1,516 to 1,538 um) between the column and the east
halves of those rows, and the router pushed them over the macros' corners:
the channel and the strip are full at the column's eastern mouth. Counted on
r62's route at x = 1,450 um, 431 nets cross the north data channel (110 um
high, about 480 tracks on Metal3 and Metal5 at the router's adjustments) and
157 cross the north strip (42 um high, about 180 tracks), which also holds the
table's 128 capture registers in front of its pins. The tree's
repair ended 0.42 ns worse than r58's on a placement that differs throughout
(its worst endpoint a store-buffer byte gate's enable); that was not read
further.

.. image:: r62_congestion.png

r62 after the tree (``make layout-picture PICTURE_DB=4_cts.odb``, drawn by
``flow/scripts/layout_picture.tcl``):

.. image:: r62_layout.png

The narrow stacks stay (commit 1a2cda1): they cost no current capacity that
the rails need and take the vertical bottleneck out of the column, so that the
horizontal room of the north data channel and the north strip can be judged
on its own.

What follows
------------

- The capture registers stay fixed before global placement.
- The rails' via stacks to TopMetal1 take two cuts a layer (r62).
- The north data channel and the north strip need more height at the
  column's eastern mouth: the channel shares give the spine 60% of the free
  height, the north data channel 16% and the north strip 6% (about 42 um).
  A share moved from the spine to them is the next trial, judged at the global
  route after the tree. No detailed route exists on this floorplan yet.

The counts above were read by scripts run on ``5_1_grt-failed.odb`` (r58),
``5_1_grt-timing.odb`` (r56) and each run's ``4_cts.odb``; those scripts are
not part of the project.
