Clock tree settings
===================

The first tree (run r09, built with the flow's defaults for IHP: repeaters every
100 um and leaf clusters of 60 um) clocked the registers 3.8 ns after the port on
average, with 0.8 ns between the earliest and the latest, and left ``clk_ctl``
1.9 ns ahead of ``clk``. Its crossings then failed setup by 2.6 ns before any
repair. We read the clock paths and tried the tree builder's settings on the
placed database of commit ``658543c`` (flow of ``5bf1f3b``), one tree at a time,
with no timing repair, and measured the late arrival at every clock pin at the
slow corner.

The paths showed where the time goes. The port and the test clock mux take
0.6 ns, each repeater 0.1 to 0.15 ns, and the builder balances the macros and
the clock gates against the registers by chains of delay buffers: nine of them
(0.8 ns) at the root of the register tree, and up to twelve in front of each
macro. Without that balancing (``-no_insertion_delay``) the registers behind a
clock gate came 1.2 to 1.8 ns after the ungated ones, because the gate and its
own subtree add that much. Moving each gate's clock pin up the tree by script, on
the 200 um tree, brought the latest register from 4.03 to 3.45 ns but left
1.24 ns between the earliest and the latest, since the wire from a higher tree net
to a gate adds back much of the time saved.

=======================  ===============  ==================  ==============  ================
tree                     registers (ns)   spread (ns)         macros (ns)     clock gates (ns)
=======================  ===============  ==================  ==============  ================
100 um, 60 um, balanced  3.47 to 4.26     0.79                3.71 to 4.05    1.83 to 3.47
100 um, not balanced     2.55 to 4.71     2.16                2.64 to 3.05    2.54 to 2.75
200 um, not balanced     2.13 to 3.98     1.85                2.24 to 2.64    2.12 to 2.36
300 um, not balanced     1.85 to 3.67     1.82                1.97 to 2.34    1.82 to 2.12
200 um, balanced         2.71 to 3.48     0.77                2.93 to 3.32    1.46 to 2.71
300 um, balanced         2.62 to 3.41     0.79                2.90 to 3.30    1.40 to 2.60
400 um, balanced         2.39 to 3.29     0.90                2.60 to 2.87    1.23 to 2.39
400 um, 40 um, balanced  2.40 to 3.09     0.69                2.60 to 2.87    1.23 to 2.39
=======================  ===============  ==================  ==============  ================

Arrivals are late (5% derate) at the slow corner, of ``clk``'s registers, from
the clock port. The balancing option ``-balance_levels`` changed nothing. The flow
now uses repeaters every 400 um, leaf clusters of 40 um and the builder's own
balancing. After the tree, ``flow/scripts/clock_tree_done.tcl`` delays the root
of the ``clk_ctl`` tree by delay cells to the mean arrival of ``clk`` (five cells,
gap 1.20 ns to 0.07 ns in run r10), and ``flow/scripts/clock_taps.tcl`` removes
delay buffers in front of the macros until they are clocked about 0.3 ns ahead of
the registers (37 removed in r10; macros 2.42 to 2.78 ns against a register mean
of 2.80 ns).

The spread of 0.69 ns still exceeds the 0.6 ns that the specification allows,
and the latest registers reach 3.09 ns late (about 2.95 ns without the derate)
against 3.0 ns. Both stay open.

Repair after the builder
------------------------

Since commit ``5ea9bdb`` the hook repairs the built tree in four steps, each a
script of its own:

- ``clock_fanout.tcl`` splits every clock net with more than eight loads into
  groups of up to eight within 200 um, each behind a ``sg13g2_buf_16``, and gives
  registers with a clock edge slower than 0.14 ns a buffer of their own.
- ``clock_balance.tcl`` takes the builder's balancing buffers out above the
  latest ``clk`` and ``clk_ctl`` registers (or moves their clock gate one buffer up,
  where the new driver is within 500 um), then pads the highest branch under
  which every register is early, so that all registers fall in a 0.4 ns window.
  ``clk_ctl`` is lifted into the same window instead of to ``clk``'s mean.
- ``clock_taps.tcl`` aims each macro clock pin 0.25 ns ahead of the registers'
  mean, removing only buffers that feed late macros alone, and padding early pins.
- The ``clk_ctl`` mux is placed beside the ``clk`` mux, and the builder's three
  buffers on the two-sink ``clk_scan`` net are removed: they had made ``clk_scan``
  0.39 ns later than ``clk`` at the muxes.

Balance and taps run twice with legalization between. On r15's placement
(estimated parasitics, slow corner, 4 threads):

=============================  ===============  ===============
figure                         old hook         ``5ea9bdb``
=============================  ===============  ===============
``clk`` registers and macros   2.138-2.976 ns   2.329-2.861 ns
skew (registers alone)         0.837 (0.809)    0.532 (0.431)
macros against the mean        -0.48 to 0.00    -0.30 to -0.21
``clk_scan``                   2.527-3.364 ns   2.339-2.884 ns
skew at typical                0.702            0.488
clock pins over 150 ps (typ)   66               0
clock nets over fanout 8       18               0
setup after repair             -0.429           -0.112
hold buffers                   442              408
=============================  ===============  ===============

The margins are thin (2.884 ns against 3.0, skew 0.545 against 0.6), and only a
routed run with extracted parasitics settles them. The worst slew in the tree is
0.632 ns at the input of ``clkbuf_leaf_83_u_miss.s4_clk``, a 965 um wire to the
gated ``u_miss.s4`` registers, which lie across the whole die; it is under the
Liberty limit and is not a register clock pin.
