Runs r55 to r57: timing on the global routes of the current floorplan
=====================================================================

Both runs take the RTL of c290702 on the floorplan of 8aaa6fb through the clock
tree and the global route, on 3 threads. r55 is ``make finish`` in the project's
build with the flow of d79827b; r56 is ``make global-route`` in a separate work
tree with the flow of 1eb6f7a, which adds the split of the clock gates. Both
stopped at the timing gate before detailed routing (FLW-0976), so neither has
a detailed route, a routed tree or a sign-off run.

What changed against r52
------------------------

r52 (record floorplan-trials) ended the global route without overflow, and
its repair on the global routes left setup at -0.615 ns. Its worst endpoint was
the scan data input of ``u_pipeline.s2_hold[132]``, fed by a lockup latch, and
the repair spent itself there. The tree's repair had sized only cells of equal
footprint (71 of them), because the kit's flow settings set
MATCH_CELL_FOOTPRINT for that stage. The changes (commits f043ffa, d79827b):

- The flow's merged constraint no longer times setup from ``clk`` and
  ``clk_ctl`` to the scan data inputs; shift paths stay timed at ``clk_scan``
  and hold at every clock. The RTL testbench asserts the rule behind it
  (``scan_en`` never high at a ``clk`` edge while ``test_mode`` is low); the
  assertion fired 40 times on a copy of the bench that raised ``scan_en`` at
  2 us in run ``hits``, which then ended BENCH FAIL, and ``make bench`` passes
  all 11 runs with it.
- The tree's repair sizes freely (the detailed placement after it legalizes)
  and works to a setup margin of 0.2 ns.
- Rebuffer chains are removed and timing repaired again until none is left, at
  most three rounds.
- Where the repair on the global routes misses the gate, one more repair runs
  on the new routes (``global_route_done.tcl``).

A first start of r55 carried the exception as ``-through`` the 7,527 SCD pins
from the start of the tree stage. The first skew pass did not end in 43
minutes, where r52's whole tree stage after the builder took 18. On r52's tree,
one reading of every clock pin's arrival, path by path as ``clock_balance.tcl``
reads them, took 30 s without the exception and had not ended after 5 minutes
with it (named by ``-to``; the ``-through`` form was not timed this way).
The exception is therefore set only from the tree's repair on (d79827b), and
the constraints written by the tree stage carry it on.

Placement
---------

Synthesis and placement are unchanged, and r55's global placement database is
equal byte for byte to r52's (detailed placement: HPWL 4,458,438 um in both), so
the layout picture of r52 stands for r55.

Clock tree and its repair
-------------------------

r55, tree stage (``4_1_cts.log``)::

    final |  0 | 122 | 67 | 0 | 22 | +0.0% | -0.153 | -36.1 | -0.2 | 4 | u_pipeline.g_queue\[2\].u_queue_gate.u_cell/GATE
    [INFO RSZ-0032] Inserted 504 hold buffers.
    rebuffer chains, round 1: 28 buffers removed
    rebuffer chains, round 2: 24 buffers removed
    rebuffer chains, round 3: 0 buffers removed
    final |  0 |   0 |  0 | 0 |  0 | +0.0% | -0.096 | -32.4 | -0.1 | 4 | u_pipeline.g_queue\[2\].u_queue_gate.u_cell/GATE

The second round found 24 new chain buffers, strung by the repair after the
first removal, and the third none. The replay queue's clock gates were left
worst. Their registers lie over about 1.3 by 0.85 mm (x from 100 to 1,334 um,
y from 557 to 1,405 um for each of the four entries, read on r52's global
placement), so each gate sat above a tree of five buffer levels and was clocked
at 1.29 to 1.56 ns against about 2.0 ns at its launching registers (r52's
tree).

r56 splits every clock gate with more than 40 registers or more than 600 um
of spread (width plus height) by place, one copy per group at its centre,
before the scan stitch (``clock_gate_split.tcl``)::

    [INFO FLW-0960] Clock gates: 37 split by place into 162 more copies (at most 40 registers and 600 um per copy).
    final |  0 |  98 | 39 | 0 | 18 | +0.0% |  0.211 | -31.5 |  0.0 | 0 | u_pipeline.g_queue\[2\].u_queue_gate.u_cell_split1/GATE
    [INFO RSZ-0032] Inserted 42 hold buffers.
    rebuffer chains, round 1: 5 buffers removed
    rebuffer chains, round 2: 0 buffers removed

With the split, the tree's repair met its 0.2 ns margin on every endpoint and
inserted 42 hold buffers against r55's 504. Registers arrive at 2.395 to
2.838 ns (r55: 2.391 to 2.835 ns) on estimated parasitics.

Global route
------------

Both routed without overflow and without ``-allow_congestion`` after the tree:
r55 7,139,836 um of wire, r56 7,128,417 um::

    Total          2171636        815305           37.54%             0 /  0 /  0

Timing on the global routes (FLW-0975, after the stage's repair and after the
second repair; slow corner, 5% OCV)::

    r55  setup WNS -1.040 ns, TNS -3.03 ns, hold WNS -0.113 ns
    r55  setup WNS -1.040 ns, TNS -1.39 ns, hold WNS  0.050 ns
    r56  setup WNS -1.510 ns, TNS -25.81 ns, hold WNS -0.178 ns
    r56  setup WNS -0.918 ns, TNS -4.51 ns, hold WNS  0.050 ns

The second repair cleared hold in both and took r56's setup from -1.51 to
-0.92 ns. What is left:

=======================================================  ======  ======
endpoint                                                 r55     r56
=======================================================  ======  ======
``data_q[106]`` D (read data of way 0, upper half)       -1.04   --
``data_q[78]`` D                                         --      -0.92
``u_miss.address[113]``, ``[26]``, ``[55]``, ``[84]`` D  --      -0.58 to -0.67
``tag_q[73]`` D (read tag of way 1)                      --      -0.51
``data_q[104]`` D                                        --      -0.22
``u_data_w0_lo`` A_WEN, ``u_data_w2_hi`` A_MEN           -0.18   --
replay-queue clock-gate enables                          0.00    -0.03 to -0.08
=======================================================  ======  ======

Diagnosis
---------

The read-data endpoints are capture registers placed far from their macro.
``data_q[106]`` (r55) takes bit 42 of way 0's upper macro, whose pins face the
north data channel (the pin at y 1,278 um); the register sits at (1,614, 610) um,
south of the spine, and the repair's two buffers at (1,841, 1,189) and
(1,748, 830) um. The net between them, 452 um of pin box, runs from the north
data channel down across rows N2 and N3 east of the macro-free column
(x 846.56 to 1,416.16 um on the die), where Metal1 to Metal4 are blocked over the
macros and Metal5 runs east-west only. The global router had to take it round,
and it came out with 106 guide boxes against 5 and 10 for the nets on either
side. In r56, ``data_q[78]`` has the same shape: bit 14 of the same macro,
register at y 592 um, and 429 guide boxes on the 357 um net across the two rows.
The estimate from placement draws these nets straight over the macros, so they
read 1.05 and 1.23 ns of slack there. The macro's clock-to-output takes 5.5 of
the 7.5 ns, so the crossing cannot be made before the capture register. It has
to follow it. The ``u_miss.address`` and ``tag_q[73]`` paths of r56 were read
on placement parasitics only (1.45 and 1.12 ns of slack there). Their nets
show no such detour by guide count, so their cause is not found yet.

Trial r57: capture registers moved to their pins
------------------------------------------------

r57 tried the first remedy in the bluntest form, in a separate work tree on
r56's flow. After global placement, each of the 800 registers whose D pin a
macro's A_DOUT pin drives was moved to that pin's x, two to six rows into the
channel that the pins face, ahead of the split and the stitch; detailed
placement then legalized them (on r56's global placement the same move
legalized with 4.1 um of mean and 164 um of largest displacement)::

    [INFO FLW-0961] Capture registers: 800 moved beside the read-data pins of 14 macros.
    [INFO DPL-0022] HPWL after           4978493.0 u

The placed wire grew from 4,458,438 um to 4,978,493 um (12%), since the
registers' loads stayed where global placement had put them. The tree's repair
ended at +0.018 ns with 462 hold buffers. The global route after the tree
overflowed::

    Total          2171636        901052           41.49%            10 /  8 / 3381
    [INFO GRT-0018] Total wirelength: 7939879 um
    [ERROR GRT-0116] Global routing finished with congestion.

Of the 3,348 units of overflow in the router's report, 2,584 lie between y 900
and 1,200 um (rows N3 and N2 and the north data channel), 3,181 east of
x 1,400 um, and 2,981 in tiles that have no capacity on the layer. Moving the registers after placement drew their loads' nets across
those rows in place of the read data, so the crossing count did not fall. r57
is recorded and not kept: its script was not committed.

What follows
------------

- Each macro's capture registers belong beside its pin edge, in the channel that
  the pins face, so that the read data crosses the rows after the register, but
  placed before global placement (a region for each macro's registers, or fixed
  places with their loads free), so that the placer arranges their loads around
  them; a move after placement overflowed (r57).
- The gate's failing reads print full paths with nets, so that the global
  routes' figures can be read from the stage's own log.
- The split of the clock gates stays (r56): it met the tree's margin and cut the
  hold buffers from 504 to 42. r56 ended worse than r55 on the global routes
  only through the capture registers and ``u_miss.address``, which the split
  does not touch.

Scripts used for the readings above were run on ``5_1_grt-timing.odb`` of each
run: the path with placement parasitics and, for each of its nets, the pin box
and the number of guide boxes that the global route stored.
