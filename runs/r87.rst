Run r87: later clock gates past the gate, and a new ECO stage
==============================================================

Run r87 is the first run on the RTL of commit a7fedea (unchanged since) that
passed the flow's gate and went through ``make`` to the final database. Its
flow is that of commit b91c339 up to the finishing stages and b2a2c45 for the
ECO stage. Synthesis, floorplan and placement are r84's: their inputs are
unchanged, so ``make`` reused them ("inputs unchanged" on every one of those
stages). Trial r86 ran the new ECO stage on r85's routed database before it.

What changed
------------

- ``flow/scripts/clock_gate_skew.tcl`` (b91c339): between the tree's two skew
  repairs, every clock gate whose enable has less than 0.3 ns of setup slack
  gets padding in front of its clock pin, bounded by the registers' window,
  by 0.5 ns of setup slack on the paths that its registers start and by
  0.04 ns of hold slack on their data inputs. The store buffer's byte
  registers have over 3 ns of setup slack on the paths that they start, but
  only about 0.15 ns of hold slack on their data inputs, so the bound allowed
  one buf_8 (0.10 ns) per gate (design review R36).
- Tried first on r84's tree and not kept: rebuilding the branch below each
  gate of at most 16 registers with smaller buffers or one buf_16 beside the
  gate. The kit's one clock gate, ``sg13g2_slgcp_1``, took 0.29 to 0.34 ns
  into the new loads, and the gate-to-register delay fell from 0.57 ns to
  0.52 ns at best, so the gates could move by 0.05 to 0.07 ns only.
- The detailed route runs on 12 threads (``FLOW_ROUTE_THREADS``).
- ECO stage (b2a2c45): a buf_4 beside each port that meets logic directly,
  repair to 20% slew and capacitance margins and to a 0.08 ns hold margin,
  cells free to change footprint.

Stages
------

==========================================  ===================  ===================
figure                                      r84 (flow 49b40fa)   r87 (flow b91c339)
==========================================  ===================  ===================
clock gates padded                          --                   70, 0.101 ns each
                                                                 on average
tree's repair, last pass (flow SDC, 0.2     -0.364 ns            -0.326 ns
ns margin)
hold buffers after the tree                 441                  491
tree stage                                  about 24 min         24 min 9 s
gate, after the first repair                -0.231 ns, TNS       -0.267 ns, TNS
                                            -5.54 ns             -4.64 ns
gate, after the second repair               -0.222 ns, TNS       -0.176 ns, TNS
                                            -4.30 ns, stopped    -2.20 ns, hold
                                                                 +0.050 ns, passed
global-route stage                          --                   12 min 53 s
detailed route (12 threads)                 48 min by hand       42 min 38 s, 0
                                            (trial r85)          violations, 0
                                                                 antenna nets,
                                                                 5.30 m
==========================================  ===================  ===================

ECO stage
---------

The stage's own summary lines (``5_4_eco.log``), timed on the stage's
extraction at sign-off's corner factors:

==================  =============================  =============================
                    trial r86: r85's routed        r87 (12 threads, 37 min 28 s)
                    database (6 threads, 61 min)
==================  =============================  =============================
before              setup -0.286 ns (59            setup -0.229 ns (55
                    endpoints), hold -0.039 ns,    endpoints, TNS -4.49 ns),
                    slew 93, cap 13, fanout 35     hold 0.000 ns, slew 97, cap
                                                   9, fanout 32
ports buffered      20                             21
repair              236 new, 37 resized cells;     212 new, 31 resized cells;
                    504 nets routed again          465 nets routed again
route               56 min with three antenna      21 min, 0 violations
                    rounds, 0 violations
after               setup -0.328 ns (73            setup -0.324 ns (137
                    endpoints, TNS -11.08 ns),     endpoints, TNS -17.23 ns),
                    hold 0.000 ns, slew 72, cap    hold 0.000 ns, slew 84, cap
                    8, fanout 3                    3, fanout 2
==================  =============================  =============================

The ECO stage fixes hold and most capacitance and fanout misses, but on both
databases it leaves setup about 0.04 to 0.1 ns worse than it found it. Its
setup repair works on placement estimates for the nets that it changes, to
a 0.1 ns margin, and its last reading before the route was -0.282 ns at that
margin on r87; the route then lays the changed nets longer. The worst
endpoint after the stage is again a byte clock gate of the store buffer
(``tag_q[51]`` to ``u_store_buffer.g_entry[2].g_byte[6]``). Why the repair
loses setup was not traced further in this run.

Of the slew misses that remain, most are at the data and tag macros'
inputs. On trial r86 the worst was a buf_2 driving 0.29 pF of extracted wire
to three macros' ``A_BIST_EN`` (1.30 ns against 1 ns): the pins lie within
300 um of each other, but the net runs round the macro rows, which the
repair's placement estimate does not see, and the stage's repair_design left
the net as it was.

r87's final database (``make layout-picture PICTURE_DB=6_final.odb``):

.. image:: r87_final.png

Sign-off on r87
---------------

The complete ``signoff run`` (``-j 10 --record``) on r87's final database,
every mode at the slow, typical and fast corners, ended SIGNOFF OPEN: 27
checks pass, slack and electrical are open (their rows in
``signoff/pending``), and frozen, rebuilt, levels, faults and record are not
applicable (record wrote the run's 18 figures to ``runs/signoff.csv``). DRC
passes in every deck, and so do LVS, routing, antenna, parasitics, clocks,
crossings, equivalence, the RTL comparison, gate simulation, power, IR and
the function checks (mutants 26 of 30 and 18 of 20, survivors 6, 24, 26 and
32, and 92 and 100 in control).

=============  =======================================================================
check          result on r87
=============  =======================================================================
slack          setup -0.324 ns at the slow corner in func, bist and tap
               (``tag_q[51]`` to the clock gate of ``g_entry[2].g_byte[6]``), 137 of
               18,358 endpoints, TNS -17.23 ns; hold passes (+0.031 ns)
electrical     slow corner: 84 slew misses, almost all at macro inputs (worst
               ``u_tag_w2`` A_DIN[30] 0.905 ns against 0.595 ns), 3 capacitance
               misses (worst 315.7 fF against 300 fF); typical 8 and fast 7 slew
               misses; ``port_buffers`` passes: 0 ports meet logic directly
=============  =======================================================================

The project's own checks on r87 (``make scan-chains own-checks own-check-ir``):
scan-check, scan-shift (12 chains of 626 and 627 flops), netsim-xcheck (13
control outputs, 0 unknown), netsim-svf (4,100 tck cycles, 48 TDO compares,
0 mismatches), handoff (0 failures; the views in ``views/`` are now r87's,
copied by ``make views``), the three TAP proofs, phys-slew, phys-holdarea
(585 hold buffers, 0.94% of cell area), phys-tm2, phys-util and phys-ir
(0.982% drop on VDD at 1.25 times the workload's 80.4 mW, 0.44% at scan
shift) pass. The sign-off run took 1 hour 13 minutes.
netsim-xcheck-tms fails as listed in ``signoff/pending``. phys-clock fails
on a clk skew of 0.652 ns against 0.6 ns at the slow corner (insertion
delay 1.966 to 2.618 ns; registers alone 0.569 ns; macro taps 0.149 to
0.322 ns ahead of the registers' mean).

Trial r88: the ECO stage with stronger drivers
----------------------------------------------

The ECO stage as committed after r87 also makes the driver of each net with
an extracted slew or capacitance miss a buf_16 (a smaller buffer is
replaced; any other cell would get a buf_16 beside it). It ran on r87's
routed database in a work folder of its own, by the stage's own command on
4 threads (56 min), not through ``make``, so no stage stamp stands for it
and sign-off has not run on it:

==================  =======================================================
before              setup -0.229 ns (55 endpoints), hold 0.000 ns, slew 97,
                    cap 9, fanout 32
repair              21 ports buffered; 51 buffers made buf_16, 0 drivers
                    given one; 214 new, 82 resized cells; 564 nets routed
                    again, 0 violations
after               setup -0.264 ns (110 endpoints, TNS -11.22 ns), hold
                    0.000 ns, slew 22, cap 1, fanout 7
==================  =======================================================

Against r87's ECO stage it left 22 slew misses instead of 84 and setup
-0.264 ns instead of -0.324 ns, but 7 fanout misses instead of 2; the
fanout misses were not read.
