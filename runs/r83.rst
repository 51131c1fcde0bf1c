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
