Run r83: the mended RTL through the global-route stage
======================================================

Run r83 is the first run on the RTL of commit b645eca, where S3 compares the
replay queue ahead of the held test and the store buffer no longer forces a
drain for a word's age. The flow is that of commit 49b40fa, unchanged since,
from synthesis on 3 threads. It took 1 h 11 min to the gate, which stopped it
at -0.708 ns after the stage's second repair.

Stages
------

==========================================  ===================  ===================
figure                                      r79 / r81 (RTL of    r83 (RTL of
                                            c290702)             b645eca)
==========================================  ===================  ===================
synthesized cells, macros included          37,815               38,190
placed: worst setup (ideal clocks, fitted   -2.648 ns            -3.396 ns
placement estimate, ``3_place.sdc``)
tree's repair, last pass (flow SDC)         -0.305 ns            -1.126 ns
hold buffers after the tree                 488                  418
buffers left in rebuffer chains             38                   42
first global route                          7 rounds, 6.13 m     7 rounds, 6.27 m
overflow                                    0                    0
setup before the stage's repair             -0.523 ns (152       -1.456 ns (259
                                            endpoints)           endpoints)
after its repair_timing                     -0.243 ns (76)       -0.709 ns (128)
gate reading after the first repair         -0.305 ns, TNS       -0.825 ns, TNS
                                            -11.35 ns            -37.76 ns
after the second repair                     -0.275 ns, TNS       -0.708 ns, TNS
                                            -17.81 ns, hold      -34.20 ns, hold
                                            +0.051 ns            +0.050 ns
==========================================  ===================  ===================

The gate's lines::

    [INFO FLW-0975] Global routes: setup WNS -0.708 ns, TNS -34.20 ns, hold WNS 0.050 ns, gate at -0.20 ns
    [ERROR FLW-0976] Timing on the global routes misses by more than 0.20 ns; no detailed route.

The RTL change is small (one priority swap, one counter and its term
removed). The difference was not traced path by path; it seems to lie in how
synthesis and placement fell rather than in deeper logic, which would mean
the design has no margin against such a change.

Failing endpoints at the gate
-----------------------------

Classes of the failing setup endpoints of the gate's database
(``5_1_grt-timing.odb``), timed on the placement estimate with the tree's
clocks (worse than the global routes' -0.708 ns; the classes' order on the
global routes was not read):

=============================================  ======  ========
class                                          count   worst
=============================================  ======  ========
replay queue clock-gate enables (and splits)   39      -1.315
store buffer byte clock-gate enables           64      -0.849
``lsu_rsp_data``                               64      -0.562
store buffer ``entry_be``                      64      -0.536
store buffer place clock-gate enables          8       -0.392
tag bank ``pending_ways``                      4       -0.361
=============================================  ======  ========

The worst path on the placement runs from ``s3_request`` through the table
check and the S3 decision to the queue push (7.4 ns of logic), and then over
one net to the six clock gates of a queue slot, which the split by channel
has placed apart (0.45 pF, 1.2 ns of buffer and 0.4 ns of wire). A clock
gate's enable has 0.5 ns of setup against a clock that reaches the gate
ahead of the leaf buffers. Every run since r71 has had the queue gates'
enables among its worst endpoints (design review R36).

Trial r84: the queue's tail slot captures every request
-------------------------------------------------------

Trial r84 ran the same flow on the RTL of r83 with one change (worktree of
6cff1eb, uncommitted there, committed afterwards as a7fedea): the free slot at
the replay queue's tail captures every port request in S3, so the slot's
clock gate is enabled by ``s3_valid``, the request's source, the tail and a
not-full queue, and no longer by the queue push::

    assign capture = s3_valid && s3_op.source == SOURCE_PORT && queue_count != 3'(REPLAY_ENTRIES)
                   && queue_tail == 2'(slot);

==========================================  ===================  ===================
figure (3 threads)                          r83                  r84
==========================================  ===================  ===================
synthesized cells, macros included          38,190               38,251
after the tree, before its repair           -4.394 ns (615)      -1.990 ns (364)
tree's repair, last pass (flow SDC)         -1.126 ns            -0.364 ns
buffers left in rebuffer chains             42                   5
hold buffers after the tree                 418                  441
first global route                          7 rounds, 6.27 m     8 rounds, 6.28 m
setup before the stage's repair             -1.456 ns (259)      -0.313 ns (47)
after its repair_timing                     -0.709 ns (128)      -0.187 ns (43)
gate reading after the first repair         -0.825 ns, TNS       -0.231 ns, TNS
                                            -37.76 ns            -5.54 ns
after the second repair                     -0.708 ns, TNS       -0.222 ns, TNS
                                            -34.20 ns, hold      -4.30 ns, hold
                                            +0.050 ns            +0.050 ns
time to the gate                            1 h 11 min           about 50 min
==========================================  ===================  ===================

The queue gates' enables left the failing endpoints altogether. Every
endpoint left at the gate is a store buffer byte clock gate (the worst
``u_store_buffer.g_entry[6].g_byte[7].u_byte_gate``), the other part of
design review R36. The gate stopped r84 as well, 0.022 ns past its limit.

Trial r83 route
---------------

Before r84's result, r83's gate database was routed in detail by hand past
the gate (``5_1_grt-timing.odb`` as ``5_1_grt.odb``, ``4_cts.sdc`` as its SDC,
ORFS ``do-5_2_route``, 10 threads): 0 violations after 20 minutes of
detailed routing, and 0 antenna nets after three antenna repairs (135, 15 and
3 nets; 298, 35 and 8 diodes), 5.29 m of wire, 38 min 47 s in all. Its
timing after routing was not read, since a7fedea replaces its RTL.

Trial r85: r84 routed, ECO and finish by hand
---------------------------------------------

r84's gate database was taken past the gate by hand in a work folder of its
own, with the stages' own commands: ORFS ``do-5_2_route``, ``do-5_3_fillcell``
(12 threads), then the ECO stage's script ``flow/scripts/eco.tcl`` through
ORFS ``run`` with a key file of its own (12 threads), then ``do-finish
do-gds`` (8 threads). None of it went through ``make``, so no stage stamp
stands for it.

==========================================  ===================  ===================
figure                                      r82 (r81, RTL of     r85 (r84, RTL of
                                            c290702)             a7fedea)
==========================================  ===================  ===================
gate reading it was routed from             -0.275 ns            -0.222 ns
detailed route with antenna repairs         1 h 27 min, 14 thr.  48 min, 12 threads
antenna repairs (nets)                      3 rounds             145, 28, 5; 3 nets
                                                                 left
violations, wire                            0, 5.15 m            0, 5.29 m
slow extraction (x1.12): setup              -0.528 ns (179,      -0.286 ns (59, TNS
                                            TNS -51.25 ns)       -7.03 ns)
hold                                        +0.040 ns at slow,   -0.039 ns (7), both
                                            fast not extracted   corners
slew, capacitance, fanout misses            78, 15, --           93, 13, 35
==========================================  ===================  ===================

The routed design read only 0.064 ns worse than its gate, where r82 had lost
0.25 ns. The ECO stage (20 min) repaired design rules with 68 buffers and
setup and hold with footprint-matched sizing, 112 new and 31 resized cells,
routed 238 nets again with 47,834 wires kept (250 laid again), 0 violations
and 0 antenna nets. Its own reading afterwards::

    [INFO FLW-0961] before  setup WNS -0.286 TNS -7.03 (59 endpoints), hold WNS -0.039 TNS -0.13 (7 endpoints), slew 93, cap 13, fanout 35
    [INFO FLW-0961] after   setup WNS -0.315 TNS -9.46 (74 endpoints), hold WNS -0.026 TNS -0.04 (3 endpoints), slew 90, cap 13, fanout 3

Setup repair stopped at -0.283 ns on the byte clock gates, and the stage's
route left setup 0.03 ns worse than its estimate.

The worst path on the extraction, before the ECO, launches from
``tag_q[51]``, whose gated tag capture branch reaches it at 2.631 ns, and
ends at the enable of ``u_store_buffer.g_entry[7].g_byte[6].u_byte_gate``,
whose clock pin the tree reaches at 1.570 ns, above the gate's own branch.
The clock thus takes 1.06 ns from a path of 6.41 ns of logic and wire in a
7.5 ns cycle. Design review R36 stays open on this path.

r85's final database (``make layout-picture``'s script on
``5_3_fillcell.odb``, before the ECO):

.. image:: r85_routed.png

Sign-off on r85 (part)
~~~~~~~~~~~~~~~~~~~~~~

``signoff run`` on r85's final database (``-D flow_work`` to its work folder,
``--only size,structure,crossings,placement,macros,grid,routing,antenna,
parasitics,slack,clocks,electrical,sdc,constrained,exceptions``), every mode
at the slow, typical and fast corners. Not run in it: the DRC decks, LVS,
equivalence, the RTL comparison, gate simulation, power, IR, the function
checks (those passed on a7fedea apart) and the record. The DRC decks and the
record have not run on r85 at all. A second run (``--only lvs,gatesim,power,ir``) passed all four: LVS 11 of 11
items, gate simulation 24 of 24 on the synthesized and the final netlist,
power 6 of 6 and IR 2 of 2. A third (``--only equiv,rtl``) passed both:
equivalence with the synthesized netlist 6 of 6 items, and the comparison
with the RTL 7 of 7.

=============  =======================================================================
check          result on r85
=============  =======================================================================
size           pass, 27,857 of the 62,000 cells planned
structure      pass: 0 unlisted constant outputs with the bit-wise allowance
crossings,     pass
placement,
macros, grid,
routing,
antenna,
clocks, sdc,
constrained,
exceptions
parasitics     every net annotated; fails only because the pending row
               ``levin_l1d:parasitics`` (r69's partly extracted net) no longer
               fails
slack          setup -0.315 ns at the slow corner in func, bist and tap
               (``tag_q[51]`` to the clock gate of ``g_entry[7].g_byte[6]``), 74 of
               18,359 endpoints, TNS -9.46 ns; hold -0.013, -0.009 and -0.026 ns at
               the slow, typical and fast corners on one or two endpoints
               (``u_data_bank.g_half[0].data[21]`` to ``u_data_w1_lo`` A_DIN[21])
electrical     slow corner: 90 pins over their slew limit (worst
               ``u_tag_w2`` A_BIST_EN 1.298 ns against 1 ns) and 13 over their
               capacitance (worst ``fill_line[44]`` 331.9 fF against 300 fF);
               typical 9 and fast 7 slew misses at the data macros' A_ADDR; the
               item ``port_buffers`` fails on 18 ports, the ``scan_out`` bits among
               them, that meet logic with no buffer between
=============  =======================================================================

The project's own checks on r85's final database (``make phys-clock
phys-slew phys-ir`` with ``PHYS_RESULTS`` set to its results): ``phys-slew``
and ``phys-ir`` pass (1.013% drop on VDD at 1.25 times the workload, 0.44% at
scan shift); ``phys-clock`` fails at the slow corner in every mode on a clk
skew of 0.710 ns against 0.6 ns (``u_data_w3_hi`` A_BIST_CLK at 1.949 ns,
``u_miss.s4_table_known`` at 2.659 ns), insertion delay within 3.0 ns; the
typical corner reads 0.474 ns. ``handoff`` was not run.
