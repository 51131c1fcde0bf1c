Global-route trials r15 to r21
==============================

Runs r15 to r21 placed the frozen RTL with the tree of the time and stopped at
the global route, each on 4 threads, to find why the routes cross the macro rows.
r15 to r17 used the netlist of r13 (commit ``a4007da``), r18 to r21 that of
commit ``c290702``. From r18 on the tree was built without the flow's hook
(``POST_CTS_TCL`` empty), since only the routes were judged; in r18 the hook's
clk_ctl balance had stopped at its limit of 40 cells and the repair that
followed read -11.79 ns on a lockup-latch path, so the tree stage was rerun
without it.

What crosses
------------

On r15's placement, 665 nets join the north data channel to the spine and 660 the
south one. Read back through buffers to their drivers, 276 of the northern ones
are read-data capture flops (``data_q``), 106 the write-data registers of the two
bank halves, 16 the byte enables and the rest control, BIST and scan. The tag row
between them leaves 265 um of vertical channels (west, central, east), which at
0.48 um on Metal2 and Metal4, less what the router holds back, give about 890
tracks. The demand fits in sum, but the nets of the ``hi`` half reach the spine
only through the central and east channels.

Trials
------

=====  ==============================================================  ==============  =========
run    change against the run before                                   GR rounds       overflow
=====  ==============================================================  ==============  =========
r13    make signoff (reference)                                        10              7,174
r15    no cells in the data rows' east pockets                         10              6,240
r16    r15 with more rounds of rip-up                                  20 (stopped)    4,627
r17    r15 with the CUGR engine (``-use_cugr``)                        60              20,922
r18    vertical channels without cells, Metal2 held back by region     60              void
r19    r18 with the east channel 68 um and the west 42 um              20              void
r20    r19 with Metal2 held back by 0.3 everywhere                     20              13,677
r21    r20 with the channels at 30% density again                      20              1,839
=====  ==============================================================  ==============  =========

r18 and r19 are void: holding Metal2 back by region, over a layer adjustment of
zero, gave Metal2 a capacity of 67 million tracks (``-12921%``), so their figures
mean nothing. r17 was stopped after its global route.

The pictures show r15 and r21 (overflowing tiles in yellow to red). At r15 the
``hi`` half's read data still crossed the east tag macro of each tag row on
Metal4, which its supply pins fill. At r21 what is left lies at the mouths of
the central channel and in a few columns beside it.

.. image:: r15_congestion.png

.. image:: r21_congestion.png

What was kept
-------------

The east pockets stay free of cells, the east channel is 68 um and the west one
42 um, Metal3 is held back by 0.1 and the vertical channels stay at 30% density
(commit ``a08450e``). The flow's global route runs 40 rounds. Cell-free channels
were worse by a factor of seven (r20 against r21). Why was not traced.
