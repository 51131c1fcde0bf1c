=============================
levin-l1d integration notes
=============================

levin-l1d is delivered as one flat hard block of 2,262.72 x 1,572.48 um with 14
SRAM macros inside. It sits between the load/store unit on its west side and the
memory controller on its east side. The control master, the chip's TAP chain and
the test pins reach it at the south edge, below the block's macro-free column in
the middle of its width. The ports and their behaviour are specified in the interface
specification, and the outline, power grid and budgets are derived in the
specification. These notes list what the chip must provide and what it receives.

The block is not signed off. Figures below name the run that measured them. The
last routed design is run r69, on the present floorplan, which reached the
sign-off run; where r69 gives no figure, the notes quote run r23, on the
floorplan before the present seven-row one. The misses that still stand are
listed at the end.

Clocks
======

``clk`` is the SDRAM clock that the load/store unit and the memory controller also
use. The block and both neighbours build their trees to the same insertion delay,
3.0 ns at every flop and macro clock pin, so the registers on both sides of the
core channel and of the AXI4 port see the same edge. The port budgets below hold
only if the neighbours' trees are built to that figure as well.

``clk_ctl`` comes from the chip's clock generator, divided by two from ``clk``.
Its rising edges must coincide with every other rising edge of ``clk`` at our
pins. The block's constraints create both clocks on their ports with a rising
edge at zero and time the paths between them as ordinary synchronous paths, and
the ``clk_ctl`` tree is built to the same 3.0 ns. An offset between the two at
our pins is not modelled, so it must fit inside the clock uncertainty that those
paths carry (225 ps for setup and 50 ps for hold). The control master times its
AXI4-Lite signals against ``clk_ctl`` at our boundary.

``tck`` comes from the chip's TAP chain and is asynchronous to the others.
``clk_scan`` comes from the tester's scan clock and is used only with
``test_mode`` high, when it replaces ``clk`` and ``clk_ctl`` inside the block.

=========  =========  ======================================  ==================
clock      period     source                                  insertion delay
=========  =========  ======================================  ==================
clk        7.5 ns     clock generator, shared with the        3.0 ns, both sides
                      load/store unit and memory controller
clk_ctl    15 ns      clock generator, divided from clk,      3.0 ns, both sides
                      rising edges on every other clk edge
tck        50 ns      chip TAP chain                          none
clk_scan   40 ns      tester scan clock                       3.0 ns, both sides
=========  =========  ======================================  ==================

The block has not been shown to meet the 3.0 ns yet. On run r69 the project's
clock check stopped before reading timing, since one net of the final database
is only partly extracted; sign-off's clock check, which bounds how far the
registers on port paths spread around their mean, passes there. On the routed
design of run r23 the ``clk`` registers were reached at 3.129 to 4.602 ns at
the slow corner (mean 3.546 ns, skew 1.473 ns) and at 2.233 to 3.269 ns at the
typical corner. The trees of the present floorplan were built to about 2.4 to
2.8 ns on estimated parasitics (runs r55 and r56), and the routed tree of r69
has not been measured against the 3.0 ns. Until a routed run meets the limit,
the chip should time our ports with the Liberty models of the hand-off, which
are written from the routed design with its propagated clocks, and not with
the 3.0 ns latency of the hand-off SDC.

Resets
======

``rst_n`` and ``rst_ctl_n`` may be asserted at any time. Each enters a
synchronizer, so the internal reset asserts and releases on the block's own clock
edges, two edges after the port. ``trst_n`` resets the TAP directly, without a
synchronizer. Clocks must keep running while a reset is asserted, and while a
domain is in reset its ports show neither valid nor ready.

=========  ========  =====================  ==================================  ========================
reset      domain    minimum length         clears                              asserted together with
=========  ========  =====================  ==================================  ========================
rst_n      clk       8 clk cycles (60 ns)   the whole cache: pipeline, miss     the load/store unit's
                                            entries, replay queue, store and    and the memory
                                            write-back buffers, dirty bits,     controller's resets
                                            AXI4 master, invalidation engine,
                                            BIST sequencer and every control
                                            register except ID
rst_ctl_n  clk_ctl   4 clk_ctl cycles       the AXI4-Lite slave only            the control master's
                     (60 ns)                                                    reset
trst_n     tck       1 tck cycle, or 5 tck  the TAP, to Test-Logic-Reset with   the chip's TAP reset
                     cycles with TMS high   IDCODE selected
=========  ========  =====================  ==================================  ========================

``rst_n`` must be asserted together with the load/store unit's and the memory
controller's resets, because an AXI4 burst cut in half on one side cannot be
recovered and requests accepted before the reset are never answered. Buffered
stores and dirty lines are lost. After the release the block clears every tag and
table word, with ``lsu_req_ready`` low for about 260 cycles, so the load/store
unit must wait for ready. Software must then write ``TABLE_BASE`` and
``TABLE_LENGTH`` again, since both reset to 0 and every access gets a permission
fault until they are written.

``rst_ctl_n`` may be asserted without ``rst_n``. The cache keeps serving requests,
and every control register keeps its value, since they all belong to the ``clk``
domain. ``trst_n`` neither starts nor stops BIST. Like any IEEE 1149.1 TAP, ours
must be reset after power-up, by ``trst_n`` or by five ``tck`` cycles with TMS
high, before it is used.

In test mode ``rst_n`` and ``rst_ctl_n`` drive the internal resets directly. They
must be held high while the chains shift, and in capture the tester drives them
as pattern inputs timed against ``clk_scan``.

Pins
====

The flow places the pins by script on the sides of the specification and holds
them there with the floorplan check. Every signal pin is a 0.2 x 0.72 um shape on
the die edge, on Metal3 at the west and east edges and on Metal2 at the north and
south edges, as read from run r23's abstract and from the landing checks'
placement of the present flow.

=======  ================================================================  =======
edge     ports                                                             layer
=======  ================================================================  =======
west     core channel (``lsu_*``), across the spine's height               Metal3
east     AXI4 master (``m_axi_*``), across the spine's height              Metal3
south    AXI4-Lite (``s_axil_*``), TAP (``tms``, ``tdi``, ``tdo``,         Metal2
         ``trst_n``) and scan (``test_mode``, ``scan_en``, ``scan_in``,
         ``scan_out``), below the macro-free column (569.6 um wide,
         from x = 846.56 um to 1,416.16 um of the die)
north    ``clk``, ``clk_ctl``, ``tck``, ``clk_scan``, ``rst_n``,           Metal2
         ``rst_ctl_n``, above the same column
=======  ================================================================  =======

The exact pin positions are in the LEF abstract of the hand-off. Note that the
abstract in the repository's ``views/`` folder was written from run r23, before
the pins moved to these sides (it has the AXI4-Lite pins on the east edge and the
TAP and scan pins on the west edge), so it must not be used for pin planning.

Port budgets
============

Each budget is the delay outside the block, given to the SDC as the maximum input
or output delay against the port's clock. For an input it is the time from the
clock edge at the neighbour's registers to the signal at our pin, and for an
output the time from our pin to the capture at the neighbour's register, its
setup included. Both ends count from registers built to the 3.0 ns insertion
delay. Minimum delays are 0. Every input is timed as driven by an
``sg13g2_buf_4`` and every output with a load of 20 fF, so the chip must drive and
load our pins no worse than that.

=====================================  ========  ========  ========  ======================
ports                                  clock     input     output    modes
=====================================  ========  ========  ========  ======================
core channel (``lsu_*``)               clk       3.4 ns    3.75 ns   func, bist, tap
AXI4 master (``m_axi_*``)              clk       4.1 ns    4.1 ns    func, bist, tap
AXI4-Lite (``s_axil_*``)               clk_ctl   6.0 ns    6.0 ns    func, bist, tap
TAP (``tms``, ``tdi``, ``tdo``)        tck       20 ns     20 ns     every mode
``scan_in``, ``scan_en``,              clk_scan  10 ns               shift, capture
``test_mode``
``scan_out``                           clk_scan            10 ns     shift, capture
``rst_n``, ``rst_ctl_n``               clk_scan  10 ns               shift, capture
=====================================  ========  ========  ========  ======================

The budgets of the core channel, AXI4, AXI4-Lite and TAP are the specification's.
The scan budgets leave a quarter of the 40 ns shift period to the chip's pads and
wiring on each side. In shift and capture the functional ports keep their budgets against
``clk_scan``, because the neighbours' registers run on the same test clock then.
In the functional modes ``rst_n`` and ``rst_ctl_n``, and ``trst_n`` in every mode,
are asynchronous and need nothing from the chip but their minimum length.

``tdo`` changes on the falling edge of ``tck``, and its 20 ns run from our pin to
the next device's rising-edge capture. The 20 ns of ``tms`` and ``tdi`` count from
the rising edge of ``tck``, but a TAP ahead of ours in the chain changes its TDO
on the falling edge, 25 ns after the rising one. The chip must therefore check that
path with our Liberty model, which gives the setup of ``tdi`` at our pin.

Power
=====

The block's supply pins are TopMetal1 taps, five for VDD and five for VSS along
the north edge and the same along the south edge. Each tap is the end of a
TopMetal1 strap that runs the full height of the block, 5.0 um wide and 5.0 um
deep from the edge. The taps of one column lie at the same x on both edges:

=====  ===================================================================
net    x of the tap's west side (um), on the north and the south edge
=====  ===================================================================
VSS    219.48, 673.08, 1,126.68, 1,580.28, 2,033.88
VDD    238.38, 691.98, 1,145.58, 1,599.18, 2,052.78
=====  ===================================================================

These positions are read from the floorplan of run r66 (5 um straps; with the
4 um straps of run r23 each west side lay 0.5 um further east, and the
committed abstract in views/ is still r23's). In each column the VSS and VDD taps are
18.9 um apart centre to centre (13.9 um of gap), and the columns are 453.6 um
apart. The chip must feed all ten taps of each rail, since the block's IR drop is
analysed with all of them as the only feeds.

The block draws its current through these taps only. Run r23's sign-off workload
drew 83.2 mW at the typical corner, which is 69 mA per rail at 1.2 V, or 87 mA at
1.25 times that power. Spread over the ten taps that is about 6.9 mA and 8.7 mA
per tap on average, and how the current divides between the taps was not
measured. The project's IR check of the same run estimated scan shift at 41.9 mW,
about 35 mA per rail.

The specification gives the block a static drop of 2% of the supply per rail at
1.25 times the higher of the two loads, the workload and scan shift, which is
1.6% (19.2 mV) at the workload's own power. That drop is measured from the taps
held at the ideal supply, so it is the block's share of the chip's budget. The
drops of the levels add, so the chip must keep its own drop from the pads to our
taps within what its total budget leaves after our share. Run r23 measured 0.89%
(VSS, the worse rail) at 1.25 times the workload and 0.35% at 1.25 times scan
shift. On the present floorplan, sign-off's IR check passed on run r69 at the
workload's power; the project's check at 1.25 times had not run on r69 when
this was written.

TopMetal2
---------

The block contains no TopMetal2, and the abstract leaves TopMetal2 free, so the
chip may route its straps and fill anywhere above the block. Its straps reach the
taps with TopVia2 onto the TopMetal1 tap shapes. The kit's TM2.bR rule applies to
these straps as to any TopMetal2 line: two lines must be at least 5 um apart
where one of them is wider than 5 um and they run side by side for more than
50 um (SG13G2 Open Source Layout Rules, section 5.25 TopMetal2). For example, a
VSS and a VDD strap of equal width laid over the two taps of one column and run
across the block are 18.9 um apart centre to centre, so each may be at most
13.9 um wide. The block adds nothing to the chip's TopMetal2 density, which the
same section bounds.

Test access port
================

The TAP is placed in the chip's daisy chain like any IEEE 1149.1 device. Its
instruction register is 4 bits long and captures 4'b0101, and registers shift
least significant bit first. After Test-Logic-Reset it selects IDCODE. The block
has no boundary register, so every unlisted code selects the 1-bit BYPASS
register. ``tdo`` changes on the falling edge of ``tck``. It has no output enable
and is driven low outside Shift-IR and Shift-DR, so where ours is the last device
before the chip's TDO pin, the chip provides that pin's high-impedance state.

=======  ============  ==========  ============================================
code     instruction   DR length   data register
=======  ============  ==========  ============================================
0001     IDCODE        32          32'h1A1D_0001: version 1, part 16'hA1D0,
                                   manufacturer 0 until the chip assigns one
1000     BIST_START    1           captures 0, and Update-DR with a 1 starts
                                   BIST unless it is busy
1001     BIST_STATUS   16          bit 0 done, bit 1 busy, bits 15:2 pass of
                                   macros 0 to 13 (0 until done)
1111     BYPASS        1           captures 0
others   BYPASS        1           captures 0
=======  ============  ==========  ============================================

The macros are numbered as in the interface specification, section Register map.

Memory BIST
===========

BIST is started and read through the TAP, and the hand-off contains the sequence
as SVF (``bist.svf``, written by ``svf/bist_svf.py``). BIST runs at speed on
``clk``. The cache first stops accepting requests and drains, so the memory
controller must answer every transaction in flight, and no object may be held by
a relocation. The sequence is:

1. Reset the TAP, with ``trst_n`` and five ``tck`` cycles with TMS high. The TMS
   sequence alone is enough on a chain without TRST.
2. Load IDCODE and check 32'h1A1D_0001.
3. Load BIST_START and shift a 1 through Update-DR.
4. Wait at least 4,000 ``tck`` cycles and 200 us. BIST itself took 10,290 ``clk``
   cycles in the bench run ``tap_bist`` (77 us at 133.33 MHz), and the wait also
   covers draining the cache and the clearing sweep. A slower ``clk`` needs a
   proportionally longer wait.
5. Load BIST_STATUS and shift out 16 bits. A passing block returns 16'hFFFD
   (done set, busy clear and all 14 pass bits set).

On a failing block the pass bits show which macro failed. BIST destroys the cache
contents, dirty lines included.

The SVF in the daisy chain
--------------------------

``bist.svf`` is written for the block alone, with HIR, TIR, HDR and TDR set to 0.
In the chip's copy those four lines are replaced by the lengths of the other TAPs,
all of which are kept in BYPASS. An SVF player shifts the header first, then the
block's bits, then the trailer, and the bits shifted first travel farthest. The
header therefore covers the devices after ours in the chain, between our ``tdo``
and the chip's TDO, and the trailer those before ours, between the chip's TDI and
our ``tdi``:

=====  ==================================================================
line   value
=====  ==================================================================
HIR    total instruction length of the devices after ours, TDI all ones
HDR    one bit per device after ours (its BYPASS register), TDI 0
TIR    total instruction length of the devices before ours, TDI all ones
TDR    one bit per device before ours, TDI 0
=====  ==================================================================

For example, in a chain from the chip's TDI through a device with a 5-bit
instruction register, then our block, then devices with 8-bit and 4-bit
instruction registers to the chip's TDO, the four lines become::

    HIR 12 TDI (FFF);
    TIR 5 TDI (1F);
    HDR 2 TDI (0);
    TDR 1 TDI (0);

Every other command stays as it is. Each instruction scan is then 21 bits long,
and the BIST_STATUS scan 19 bits, of which the SVF compares only the block's 16.
The SVF runs ``tck`` at 20 MHz, the block's limit, and its waits are given both in
cycles and in seconds, so a slower chain clock still waits long enough.

Scan
====

The block has 12 scan chains, balanced within 10 flops and ordered by placement.
In the chain definition of run r23, nine chains have 627 flops and three have 628
(7,527 flops), with 354 lockup latches. The stitch of run r27 on the present
floorplan also gave 627 or 628 flops per chain, with 337 lockup latches. A chain
load takes 628 ``clk_scan`` cycles, 25.1 us at 25 MHz.

Lockup latches are already inside wherever a chain changes clock tree or branch.
Each chain starts and ends on a rising-edge flop of the ``clk_scan`` tree, so a
chip that joins our chains to chains on another tree adds its own lockup latch
there. ``test_mode`` is held at 1 for the whole test and at 0 in mission mode.
``scan_en`` is 1 to shift and 0 to capture, and it also opens every clock gate.
It must be 0 whenever ``test_mode`` is 0: the block's implementation leaves the
scan data inputs untimed for setup at ``clk`` and ``clk_ctl``.
Shift and capture run at up to 25 MHz on ``clk_scan``. The TAP stays on ``tck``
and is not scanned.

The chain definition file in the hand-off gives, for each chain, its scan input
and output ports, its length and its flops and lockup latches in shift order.

Hand-off
========

Every view is built by ``make handoff`` from the final database of one run into
``build/handoff``, and the same target checks each view against the netlist and
the specification. ``make signoff`` finishes the flow first and then runs it among
the project's own checks.

=========================  ==================================  =====================================
view                       file                                contents
=========================  ==================================  =====================================
GDS                        ``levin_l1d.gds``                   final layout with the cells and SRAM
                                                               macros merged, nothing on TopMetal2
LEF abstract               ``levin_l1d.lef``                   outline, signal pins, the TopMetal1
                                                               supply taps, and obstructions on
                                                               Metal1 to Metal5 and TopMetal1
                                                               everywhere else
netlist                    ``levin_l1d.v``                     final netlist with scan inserted,
                                                               without fill, decap and tap cells
SPEF                       ``levin_l1d_slow.spef`` and so on   parasitics at each corner
Liberty, mission mode      ``levin_l1d_slow.lib`` and so on    slow, typical and fast corners
Liberty, scan shift        ``levin_l1d_shift_slow.lib``,       slow and fast corners
                           ``levin_l1d_shift_fast.lib``
SDC                        ``sdc/func.sdc`` and so on          constraints at the pins for func,
                                                               bist, tap, shift and capture
scan chain definition      ``levin_l1d.scan_chains``           chains, ports, flop order and
                                                               lockup latches
SVF                        ``bist.svf``                        the BIST sequence above
=========================  ==================================  =====================================

The timing models are written from the routed design with its extracted
parasitics, each corner in a session of its own, and each names its mode and SPEF
in its first line. The mission-mode models time the core channel, AXI4,
AXI4-Lite and TAP ports. The scan ports are timed only in the shift models, where
``test_mode`` and ``scan_en`` are held at 1 and the functional ports are timed
against ``clk_scan`` as well.

The SPEF comes from the flow's extraction rules, which are nominal. The slow and
fast SPEF scale its capacitance by 1.11 and 0.89, the spread of the kit's maximum
and minimum rule sets. Note that the kit's nominal rule set gave about three times
the flow's capacitance on run r23's layout, so the models and the SPEF may be
optimistic on long nets.

The SDC files carry the same clocks, port budgets, port loads and drivers as the
block's own constraints. Inside the block the budgets count from the mean clock
arrival at our registers, measured on the layout (3.546 ns for ``clk`` at the
slow corner in run r23, with the flow's extracted parasitics). At the chip's level
the registers on both sides of a port are taken at the 3.0 ns insertion delay
that the trees are built to, so ``clk``, ``clk_ctl`` and ``clk_scan`` are ideal
there with a latency of 3.0 ns. Constraints on cells and pins inside the block
(macro output loads, the BIST enables in bist mode) and the crossings between
``tck`` and the other clocks are left out, since they lie wholly inside the block
and are timed there.

The SVF is replayed on ``levin_l1d.v`` in simulation as part of the same target.
``make views`` copies the abstract, the timing models and the chain definition of
a hand-off that passed its check into ``views/``. The views committed there now
are run r23's, with the earlier pin sides and without the shift models.

Memory controller
=================

The memory controller sees an ordinary AXI4 master with a register slice on every
channel. The AXI4 signals that never change (lock, cache, prot, qos and region)
are not ports, and the controller ties its inputs to the values given in the
interface specification, section Signals that are not ports. The IDs, burst kinds
and outstanding reads it may assume are in the section What the memory controller
may assume. The controller must return a read issued after a write's B response
with that write's data, since the block orders a refetch behind a write-back only
by waiting for that response.

Misses that still stand
=======================

Each of these stands in the pending list of the sign-off configuration with its
figure. The figures come from the run named; r69 is the last run that reached
sign-off, on the present floorplan. On r69, routing, antenna, LVS, crossings,
clocks, IR and hold pass.

=====================  ==============================================================  ==========
check                  figure                                                          run
=====================  ==============================================================  ==========
setup                  -1.375 ns in func, bist and tap at the slow corner              r69
                       (``u_mbist.expect_stage2[0]`` to ``u_mbist.pass_flags[12]``),
                       563 of 18,387 endpoints, TNS -152 ns
slew and capacitance   248 pins over their slew limit (worst 1.189 ns at a macro       r69
                       data input against 0.595 ns) and 55 over their capacitance
                       limit (worst 415.7 fF), slow corner
parasitics             one net (``net28135``) only partly annotated by the             r69
                       extraction; the timing views of the hand-off were not
                       written from r69 for that reason, and the views in the
                       repository are still run r23's
clock insertion and    not measured on r69 (the project's clock check stops on the     r23
skew                   same net); r23: ``clk`` 3.129 to 4.602 ns at the slow corner
                       against 3.0 ns, skew 1.473 ns against 0.6 ns
DRC                    not ended when this was written (NWell and latch-up decks       r69
                       still running); the other decks reported no marker
four-state TAP reset   a reset by TMS alone leaves control outputs unknown in          r23, r69
                       four-state gate simulation, by pessimism; proven by the
                       formal checks on the RTL, after coarse synthesis and on the
                       synthesized netlist
=====================  ==============================================================  ==========
