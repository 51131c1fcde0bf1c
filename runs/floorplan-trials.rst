Floorplan trials r24 and r25
============================

Run r23 routed on a global route that overflowed by 1,799, and its routed nets
came out several times longer than the estimates. Each tag row of the old plan
(table, tag, tag) spanned 2,236 of the core's 2,242 um, so the 665 nets between
the north data channel and the spine, and the 660 to the south one, had only the
west, central and east channels (265 um, about 660 tracks of Metal2 and Metal4),
while 410 um east of each data row stayed empty. The macros' own obstructions
also left Metal4 open between their supply bands, which the routers took.

Both trials use seven rows of at most two macros, each starting at the west
channel, which leaves a column of 481.6 um east of the data rows free of macros
from north to south. Every macro gets a Metal4 blockage over its whole box (14
more blockages in the global router's count, 39,934 against 39,920). The pins
follow the requirements' sides, with AXI4-Lite, TAP and scan below the column.
They differ in where the third tag row (tags 2 and 3) goes:

- r24 puts it north of the data rows, as row N0 facing a north strip;
- r25 puts it south of them, as row S0 facing the south strip.

Both ran on the synthesized netlist of r23 (commit ``52e888a``) on 4 threads,
with the floorplan scripts of ``f7b7b1e`` (r25 with its own row list) and r23's
global-route layer settings, through global placement, and were routed globally with the flow's layer
settings and 40 rounds of rip-up, without the clock tree or repair. r24 was then
legalized (``3_4_place_resized``, ``3_5_place_dp``) and routed again.

====  ============================  ==========  ============  ==========  ===========
run   placement                     overflow    of it, over   wire        worst setup
                                                cell rows     (m)         slack (ns)
====  ============================  ==========  ============  ==========  ===========
r24   global placement              563         29            6.48        -3.17
r24   legalized                     0           0             6.38        -3.54
r25   global placement              9,607       1,136         8.11        -10.58
====  ============================  ==========  ============  ==========  ===========

On global placement most of the overflow lies in tiles of no capacity over the
macros: cells of an unlegalized placement still overlap the macros, so their
nets start inside them. The figure over cell rows is the one that compares the
plans. r25 overflows over the south rows and the tag row at the south edge
(picture), since the spine's logic spreads south into the strip and the column to
reach tags 2 and 3, and its wire is 25% longer. r24 was kept. Its legalized
placement needed 14 extra rounds and 98 s to reach zero overflow.

.. image:: r24_layout.png

.. image:: r25_congestion.png

The placement of r24 fills the spine, the column from the spine up to the north
strip, and the column's south end above the south ports. The west and central
channels are filled to their 30% limit.

The floorplan check (``make floorplan-check``) now holds the new rows, the
macro-free column (at least 400 um) and the requirements' pin sides. On r24's
legalized placement it passes. With the earlier pin script applied to the same
placement it fails 158 times: 128 ports not on the south edge and 30 not below
the column.

Not yet checked: the tree, repair and timing on the global routes of this plan,
and the routed result. They follow in the full run r26.

Trials r28 to r30, after r27
----------------------------

Run r27 (record r27) put the table macros in row N0 and all four tags beside
the spine, and its global route after the tree overflowed by 6,505, all in the
band of rows north of the spine. On r27's placement 924 nets cross the rows
N2 and N3 (95 of them clock nets), against 839 at r26 (overflow 257) and 542
across the rows S3 and S2, which stay clean. The band sits at the edge of what
the global router can carry, so the following trials looked for the cause on 4
threads, from r27's synthesized netlist:

====  ==========================================================  ========  ========
run   change                                                      overflow  wire (m)
====  ==========================================================  ========  ========
r28   r27's floorplan, 4 um TopMetal1 straps, legalized, no tree   42        6.49
r29   eight rows, one table macro north (N0) and one south (S0),  2,388     8.50
      spine 302 um; legalized, no tree
r30   r27's placement, tree built with the clock scripts of       7,232     8.32
      ``f7b7b1e`` (before the local clock leaves)
====  ==========================================================  ========  ========

r28 compares with r24 (no overflow and 6.38 m on the same kind of placement):
the table row costs a little already before the tree. r29's spine is too short
for the logic, which spills into the bands and the column (setup -12.8 ns on
the global routes). r30 shows that the clock scripts' local leaves (r27's 499
added buffers) are not what tipped r27 over: the older tree overflows as much.

Run r31: the column at 30% beside the macro rows
------------------------------------------------

Since the band north of the spine is crossed by more nets than its free tracks
carry, and the channels at 30% density had cut the overflow sevenfold at r21,
commit ``6ab37ef`` gave the macro-free column the same limit beside the macro
rows. ``make signoff`` on a clean clone stopped after 8 minutes in detailed
placement::

    [INFO GPL-0101]    Iter: 2693, overflow: 0.192, keep resizer changes at: 1
    [INFO DPL-0034] Detailed placement failed on the following 145 instances:
    [INFO DPL-0035]  u_axi_master.w_skid\[15\]$_DFFE_PN0P_
    [INFO DPL-0035]  u_tag_bank.dirty_bits\[1017\]$_DFFE_PN0P_
    [ERROR DPL-0036] Detailed placement failed.

Global placement no longer reached its density target, and the legalizer
found no place for 145 cells of the AXI4 master's write skid buffer and the
dirty bits within its reach, so the change was reverted (``2bcbf23``). The
column holds too much of the logic for a 30% limit beside the rows.

A trial with the column at 50% beside the rows (r32, 6 threads, from the same
netlist) failed the same way: global placement stopped at 0.194 overflow and
151 cells found no legal place. A density limit in the column is not the way to
free its tracks.

Trial r33: r26's rows on the current flow
-----------------------------------------

To see whether the table row is what tipped r27 over, r33 put r26's rows back
(tags 2 and 3 in row N0, a table and a tag in rows N3 and S3) and kept the rest
of the current flow: the channel shares of r27, 4 um TopMetal1 straps, the reset
trees, the flow SDC that times the resets against ``clk_scan``, and the clock
scripts with local leaves. On 6 threads from r31's netlist, the tree's repair
left setup at -1.035 ns, and the global route after the tree overflowed by
4,615 (Metal2 1,589, Metal3 877, Metal4 2,011, Metal5 138) with 7.96 m of wire,
against 257 and 7.36 m at r26.

So the rows are not the main cause. Most of the increase since r26 comes from
the changes made together with the table row: the reset trees built at global
placement, the flow SDC's reset timing, or the channel shares, since the older
clock scripts alone did not help (r30). These are to be taken back one at a
time from r26's flow, at the global route, to find the one that fills the
north band.

Trials r34 to r39: taking r27's changes back one at a time
----------------------------------------------------------

Runs r26 and r33 differ in the thread count as well as the flow, and global
placement, the tree and the global route repeat their result only at one
thread count. The trials from here on therefore all run on 3 threads, from
floorplan to the global route after the tree, with 40 rounds of rip-up and
the overflow allowed, so that each ends with its figure. The trial folders of
r34 to r39 were not kept; the figures below are those read from their logs.

====  ==============================================================  ========  ========  ==========
run   flow                                                            overflow  wire (m)  setup after
                                                                                          the tree (ns)
====  ==============================================================  ========  ========  ==========
r34   r26's flow (``f7b7b1e``), r26's rows                            264       7.34      -1.633
r35   current flow (``bcd8d7f``), table row north                     2,322     7.42      -1.015
r36   r35 with the reset timing of r26's flow SDC                     2,202     --        --
r37   r35 without the reset trees                                     2,346     --        --
r38   r35 without both                                                2,351     --        --
r39   r35's tree, global route with a Metal2 adjustment of 0.2        1,359     --        --
====  ==============================================================  ========  ========  ==========

r34 repeats r26 (257 on 8 threads) on 3 threads. The reset trees and the reset
timing are not the cause: the placement and the tree of r36 are the same as
r35's, byte for byte, and the overflow moves by 5% through the timing that the
global route's repair sees; r37 and r38 stay at r35's figure.

In r35, 80 to 90% of the overflow lies in tiles of no capacity: signal nets
laid straight across macro rows N2 and N3 (y 1,000 to 1,150 um, x 500 to 800
and 1,000 to 1,700), and across N0 at x 900 to 1,200. The column east of the
rows (x from 1,781) has none. 851 nets cross the band of rows N2 and N3, 99 of
them clock nets: 37 clock nets of the capture flops of ways 0 and 1 (their
flops lie both in the north data channel and in the spine, y 491 to
1,270 um), the gated clocks of the pipeline queues (loads from x 87 to
1,537 um) and of the miss requests (x 49 to 1,913 um), and the write clocks.
Setup after the tree misses by 1.015 ns at the scan data input of
``u_csr.write_data[6]``, driven by a lockup latch that drives 210 fF; the
functional paths that follow end at ``u_miss.s4_wait_index`` (-0.99 ns) and at
the enables of the store buffer's byte clock gates (-0.50 to -0.64 ns).

Trials r40 to r48: the column in the middle
-------------------------------------------

These ran on 3 threads from one synthesized netlist of commit ``c0e64c7``.
Each was first routed globally on its legalized placement without the tree
(40 rounds, overflow allowed, 1 thread), and the promising ones went on
through the tree to the flow's own global route, which stops on overflow.

====  ==================================================  =============  ========  ==============
run   floorplan                                           overflow,      wire (m)  after the tree
                                                          placement
====  ==================================================  =============  ========  ==============
r40   current (r35 again)                                 63             6.53      see below
r41   r35 with r26's channel shares (spine 62%, north     2,568          6.60      --
      data channel 14%)
r42   r26's rows and shares on the current flow           0              6.44      setup -1.81 ns
                                                                                   at the tree
r43   central channel 200 um, column 431.6 um             844            --        5,850 (7.77 m)
r44   table row at the south edge (S0)                    3,266          6.66      --
r45   tags 0 and 1 in N2, way 1 beside the spine          291            7.06      --
r46   r45 mirrored: way 2 by the spine, tags 2, 3 in S2   2,539          7.16      --
r47   column of 589.6 um in the middle, 42 um channels    0              6.84      see below
      at both ends
r48   r47 with r45's rows                                 3              6.50      see below
====  ==================================================  =============  ========  ==============

r40 repeats r35 on 3 threads: the same setup after the tree (-1.015 ns at the
scan data input of ``u_csr.write_data[6]``). Its tree added 3,357 buffers and
2,870 clock nets (0.33 m of half-perimeter wire), and the crossings of rows N2
and N3 rose from 760 nets (23 clock nets) to 849 (99). Routed globally from the
tree with the overflow allowed, the overflow grew with the rounds of rip-up:

======================================================  ============  ============
layer settings                                          round 20      round 40
======================================================  ============  ============
the flow's                                              1,371         2,250
clock nets on Metal2 to Metal5                          1,336         --
clock nets on Metal2 to Metal5, Metal2 adjustment 0.2   785           1,347
======================================================  ============  ============

At round 20, 45 nets ran straight across row N2 (way 1's data macros) through
tiles of no capacity, and 85 nets at round 40; the rest lay at the east mouth
of the north data channel. The drivers of the 760 nets that cross N2 and N3
on r40's placement, traced back through repair buffers: 194 read-data capture
flops, 69 data macro outputs (their capture flop lies across the band), 130
write-data registers, 204 other logic, 38 from ``s3_request``, 16 from
``tag_addr`` and 15 from ``fill_line``. Of them, 509 have their westmost pin
west of x = 1,000 um, where the west and central channels gave only 192 um
(about 640 tracks of Metal2 and Metal4) against about 1,600 tracks in the
east column. No layer setting or number of rounds brings that to zero, and
neither a wider central channel taken from the column (r43) nor moving the
table or a tag row (r42, r44 to r46): each moved the overflow, and r42's tag
rows cost 1.8 ns of setup at the store buffer's byte gates.

r47 moves the macro-free column into the middle: every row starts at the west
channel (42 um), puts its second macro after the 589.6 um column, and leaves a
42 um channel at the east edge. Every macro then has the column beside it, and
the AXI4-Lite, TAP and scan ports lie below the column, the clocks and resets
above it. The west and east channels keep their 30% density limit; the column
has none.

From r47 on, each trial went through the tree to the flow's own global route
(40 rounds, which stops on overflow). Setup is the tree's repair's last
figure on estimated parasitics (flow SDC, slow corner):

====  ===========================================  =========  ========  ==============  ==========  ===========
run   floorplan                                    overflow,  wire (m)  registers'      setup       overflow
                                                   placement            clock arrival   after the   after the
                                                                        (ns)            tree (ns)   tree
====  ===========================================  =========  ========  ==============  ==========  ===========
r47   column of 589.6 um in the middle             0          6.84      3.00 to 3.49    -0.463      629
r48   r47, tags 0 and 1 in N2, way 1 in N3         3          6.50      2.40 to 2.85    -0.727      247
r49   r48 with 60 um end channels (column 553.6)   17         6.59      2.40 to 2.84    0.001       490
r50   r48 with 52 um end channels (column 569.6)   15         6.54      2.38 to 2.82    -0.158      705
====  ===========================================  =========  ========  ==============  ==========  ===========

r48 is the best of these. At its 20th round (240 of overflow), the overflow
lay in three places: six nets straight across way 1's ``hi`` macro near its
east end (x 2,020 to 2,060 um), the east and west channels over by one track
in most tiles across rows N2 and N3, and a few clock nets at the column's edge.
The wider end channels of r49 and r50 did not remove the first. In r49's
20th round, 21 nets crossed way 1's ``hi`` macro east of x = 1,900 um through
tiles of no capacity: 6 of them between the spine and cells that the placer
had put in the 188 um pocket between tag 1 and the east channel (row N2), such
as ``_04729_``, driven from (2,040, 771) in the spine with loads at x 2,060 to
2,085 um and y 1,074 to 1,100 um; the others between the spine's east end and
the north data channel or the ``hi`` macros of ways 0 and 1, for which the
east channel is the only near way north, and two clock nets from the buffers
``clkbuf_7_73__f_clk_core_regs`` and ``clkbuf_7_75__f_clk_core_regs`` at the
spine's edge to leaf buffers north of the band. The tree's repair also strung 30 ``sg13g2_buf_1`` rebuffer
cells in one chain on the path to ``u_miss.s4_wait_index`` in r48 (3.3 ns of
delay; the chain removal runs once, and the repair after it built the chain
again), which sets that endpoint's -1.14 ns on r48's tree.

Routed globally from r48's tree with other layer settings (40 rounds,
overflow allowed, 2 threads), at round 20: clock nets on Metal2 to Metal5,
251; the same and a Metal2 adjustment of 0.2 in place of 0.3, 34.

Trials r51 and r52: the pocket beside tag 1 blocked
---------------------------------------------------

The rows script now blocks cells from the pocket beside a tag in a row that
does not face the spine (only tag 1 in row N2). Same netlist and threads:

====  =========================================  =========  ========  ==============  ==========  ===================
run   floorplan                                  overflow,  wire (m)  registers'      setup       overflow after the
                                                 placement            clock arrival   after the   tree
                                                                      (ns)            tree (ns)
====  =========================================  =========  ========  ==============  ==========  ===================
r51   r48 with the pocket blocked                5          6.53      2.65 to 3.10    -0.041      64 at round 20;
                                                                                                  186 at round 40
r52   r50 (52 um end channels) with the pocket   0          6.49      2.39 to 2.84    -0.297      0, 7.14 m of wire
      blocked
====  =========================================  =========  ========  ==============  ==========  ===================

r52 is the first global route of the full design after the tree that ended
without overflow since Metal4 was blocked over the macros, with the flow's own
settings (Metal2 adjustment 0.3, 40 rounds, no ``-allow_congestion``). Its 20
extra rounds of rip-up brought the first pass's overflow to zero. Its
floorplan is the flow's since commit ``8aaa6fb``. The overflow still moves a
great deal between neighbouring plans (r48 to r51), so the next full run on
that commit is what shows whether the zero holds.

After the route, the flow's repair on the global routes found 272 slew and 59
capacitance violations (339 buffers inserted) and 553 setup endpoints, and
inserted 53 hold buffers; diode insertion found no net over the antenna ratio
on the global routes. The timing gate before detailed routing then stopped the
flow (42 minutes for the stage)::

    [INFO FLW-0975] Global routes: setup WNS -0.615 ns, TNS -3.32 ns, hold WNS -0.082 ns, gate at -0.20 ns
    [ERROR FLW-0976] Timing on the global routes misses by more than 0.20 ns; no detailed route.

About 20 endpoints miss setup in the flow SDC: the scan data input of
``u_pipeline.s2_hold[132]`` (-0.61 ns), the address of ``u_data_w0_lo``
(-0.47 ns at ``A_ADDR[4]``), the enables of the pipeline queues' and slot's
clock gates (-0.17 to -0.21 ns), and the rest within 0.25 ns. Hold misses at
two macro data inputs (``u_tag_w1`` ``A_DIN[41]`` -0.08 ns, ``u_data_w2_lo``
``A_DIN[16]`` -0.06 ns).

r52's placement, drawn by ``flow/scripts/place_report.tcl`` (macros green,
cells grey; the hatched box east of tag 1 in row N2 is the blocked pocket):

.. image:: r52_layout.png

The same report reads, on the placement with estimated parasitics at the slow
corner::

    tns max -0.32
    wns max -0.16
    worst slack min -0.65

Its own global route, which then used a flat adjustment of 0.3 on Metal2 to
Metal5 and not the flow's layer settings, overflowed by 4,451 on this
placement; that figure does not compare with the flow's global route above.
Since commit 5d497c8 the report routes with the flow's settings; it has not
been run on r52's placement since.
