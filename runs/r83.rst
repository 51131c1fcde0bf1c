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
removed), so the difference lies in how synthesis and placement fell, not in
the logic's depth. The design has no margin against such a change.

Failing endpoints at the gate
-----------------------------

Classes of the failing setup endpoints of the gate's database
(``5_1_grt-timing.odb``), timed on the placement estimate with the tree's
clocks (worse than the global routes' -0.708 ns, but in the same order):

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
