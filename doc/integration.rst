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

``clk_ctl`` comes from the chip's clock generator, divided by two from ``clk``
(specification, section Clocks and modes). Its rising edges must coincide with
every other rising edge of ``clk`` at our pins, and the block uses only its
rising edges. The block's constraints create both clocks on their ports with a
rising edge at zero and a 50% duty cycle, and time the paths between them as
ordinary synchronous paths. They give an offset between the two edges at our
pins no allowance of its own, so any offset eats into the clock uncertainty of
225 ps for setup and 50 ps for hold, which also has to cover jitter. The
AXI4-Lite ports are timed against ``clk_ctl`` at our boundary, so the control
master launches and captures them on ``clk_ctl`` with that same phase.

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

The block has not been shown to meet the 3.0 ns yet. On run r69 (commit
``a468cc9``) the insertion delay at every flop and macro clock pin was not
measured, because the project's clock check stopped before reading timing on
a net of the final database that is only partly extracted. Sign-off's clock
check on the same run reads the registers on port paths only. It gives their
mean clock arrival and the largest distance of one of them from that mean:

=========  ==============  ========  ========  ========  ===============
clock      port registers  slow      typical   fast      spread, slow
=========  ==============  ========  ========  ========  ===============
clk        620             2.443 ns  1.571 ns  1.078 ns  0.193 ns
clk_ctl    81              2.234 ns  1.438 ns  0.979 ns  0.185 ns
clk_scan   3,288           2.451 ns  1.572 ns  1.081 ns  0.329 ns
tck        9               0.908 ns  0.576 ns  0.384 ns  0.013 ns
=========  ==============  ========  ========  ========  ===============

At the slow corner our port registers are therefore reached about 0.56 ns
(``clk``) and 0.77 ns (``clk_ctl``) ahead of the 3.0 ns that the neighbours
build to. Sign-off counts the port budgets from these means, so against
neighbours at 3.0 ns each input has that much less time inside the block than
sign-off gave it, and each output that much more. On r69 the outputs keep at
least 2.05 ns of setup slack at the slow corner (``lsu_rsp_data[33]``). The
inputs' own slack at the slow corner was not read, since the worst setup path
there lies inside the block. On the routed design of run r23 (commit
``52e888a``), on the floorplan before the present one, the ``clk`` registers
were reached at 3.129 to 4.602 ns at the slow corner (mean 3.546 ns, skew
1.473 ns).

Until a routed run meets the limit, the chip should time our ports with the
Liberty models of the hand-off, which are written from the routed design with
its propagated clocks, and not with the 3.0 ns latency of the hand-off SDC.
Note that no Liberty model has been written from r69, since the hand-off
stopped on the same partly extracted net, and the models in ``views/`` are
run r23's. Until a hand-off writes them, the figures above are all that the
chip has for our side of the boundary.

Resets
======

``rst_n`` and ``rst_ctl_n`` may be asserted at any time. Each enters a
synchronizer, so the internal reset asserts and releases on the block's own clock
edges, two edges after the port. ``trst_n`` resets the TAP directly, without a
synchronizer. Both ``clk`` and ``clk_ctl`` must keep running while either reset
is asserted, since the lengths below are counted in their edges, and while a
domain is in reset its ports show neither valid nor ready. The lengths are the
specification's (section Resets), which derives them from the transfers between
``clk_ctl`` and ``clk``.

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
trst_n     tck       1 tck cycle, and at    the TAP, to Test-Logic-Reset with   the chip's TAP reset
                     power-up; after that,  IDCODE selected, and the TAP's
                     5 tck cycles with TMS  copy of the BIST status
                     high may replace it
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
domain. ``trst_n`` neither starts nor stops BIST. The sequencer keeps its result
until the next start or ``rst_n``, and the TAP takes it again within three
``tck`` cycles of leaving reset. ``trst_n`` must be asserted at power-up, from the
chip's TRST or its power-on reset, as IEEE 1149.1 requires of a TAP without a
power-up reset of its own. After that, five ``tck`` cycles with TMS high also reset
the TAP. ``trst_n`` must be released while TMS is high, so that the TAP stays in
Test-Logic-Reset over the release. The block's constraints give ``trst_n`` only
a bound of half a ``tck`` period and no hold check against ``tck``, and that
rests on this rule.

In test mode ``rst_n`` and ``rst_ctl_n`` drive the internal resets directly. They
must be held high while the chains shift, and in capture the tester drives them
as pattern inputs timed against ``clk_scan``.

Pins
====

The flow places the pins by script on the sides that the specification gives
(section Pins) and holds them there with the floorplan check. The script fixes a
region for each group, 10 um inside the ends of the spine or of the macro-free
column, and the pin placer chooses the positions within it. Every signal pin is a
0.2 x 0.72 um shape on the die edge, on Metal3 at the west and east edges and on
Metal2 at the north and south edges. The table gives the positions in the
abstract that the hand-off wrote from run r69's final database (commit
``a468cc9``, 600 pins). That abstract was written but not judged by the
hand-off's check, which stopped before it.

=======  ===============================================  =======  =============================
edge     ports                                            layer    r69, along the edge
=======  ===============================================  =======  =============================
west     core channel (``lsu_*``, 206 pins), across the   Metal3   y = 521.54 to 875.18 um
         spine's height
east     AXI4 master (``m_axi_*``, 258 pins), across the  Metal3   y = 513.98 to 875.18 um
         spine's height
south    AXI4-Lite (``s_axil_*``), TAP (``tms``,          Metal2   x = 857.18 to 1,077.98 um
         ``tdi``, ``tdo``, ``trst_n``) and scan
         (``test_mode``, ``scan_en``, ``scan_in``,
         ``scan_out``), below the macro-free column
north    ``clk``, ``clk_ctl``, ``tck``, ``clk_scan``,     Metal2   x = 857.18 to 1,069.34 um
         ``rst_n``, ``rst_ctl_n``, above the same column
=======  ===============================================  =======  =============================

The macro-free column is 569.6 um wide, from x = 846.56 um to 1,416.16 um of the
die, so the south and north groups may lie anywhere from 856.56 um to 1,406.16 um
in a later run. The chip should therefore plan with these regions and take the
exact positions from the abstract of the hand-off that it receives. Note that the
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
core channel, AXI4 and AXI4-Lite       clk_scan  as above  as above  shift, capture
TAP (``tms``, ``tdi``, ``tdo``)        tck       20 ns     20 ns     every mode
``scan_in``, ``scan_en``,              clk_scan  10 ns               shift, capture
``test_mode``
``scan_out``                           clk_scan            10 ns     shift, capture
``rst_n``, ``rst_ctl_n``               clk_scan  10 ns               shift, capture
=====================================  ========  ========  ========  ======================

The budgets of the core channel, AXI4, AXI4-Lite and TAP are the specification's
(specification, section Timing budgets, Ports), and the table is what the mode
constraints (``flow/sdc/ports.sdc``) and the sign-off limits give.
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

These positions are read from the abstract that the hand-off wrote from run
r69's final database (commit ``a468cc9``), with 5.0 x 5.0 um tap shapes. The
committed abstract in ``views/`` is still r23's, whose 4 um straps put each tap's
west side 0.5 um further east. In each column the VSS and VDD taps are 18.9 um
apart centre to centre (13.9 um of gap), and the columns are 453.6 um apart. The
chip must feed all ten taps of each rail, since the block's IR drop is analysed
with all of them as the only feeds.

The block draws its current through these taps only. The figures below are for
one rail at 1.2 V, and the same current returns through the other. How the
current divides between the taps was not measured, so the per-tap figures are
averages over the ten taps.

=================================  ==========  ========  ===========  ==================
load                               power       per rail  per tap      source
=================================  ==========  ========  ===========  ==================
sign-off workload, typical corner  79.7 mW     66.4 mA   6.6 mA       r69, ``a468cc9``
the same at 1.25 times             99.6 mW     83.0 mA   8.3 mA       r69, ``a468cc9``
scan shift                         not         not       not          r69
                                   measured    measured  measured
scan shift, estimate               41.9 mW     35 mA     3.5 mA       r23, ``52e888a``
=================================  ==========  ========  ===========  ==================

The project's IR check estimates the scan-shift power, and on r69 it stopped
before reading any figure, on the same partly extracted net as the clock check.
Run r23's workload drew 83.2 mW, so the workload was the higher of the two loads
there.

The specification gives the block a static drop of 2% of the supply per rail at
1.25 times the higher of the two loads, the workload and scan shift, which is
1.6% (19.2 mV) at that load's own power (specification, section Power, IR drop).
The drop is measured from the taps held at the ideal supply. Our share of the
chip's IR-drop budget is this limit, not the figure measured on one run, so a
later run may use the whole of it. The drops of the levels add, so the chip's
own drop from its pads to our taps, at the same load, must stay within what its
total budget leaves after our 2%. For example, a chip budget of 5% at 1.25 times
the load leaves 3% for the chip's grid above our taps.

=======================================  ====================  ==========================
figure                                   drop                  source
=======================================  ====================  ==========================
limit at the workload's power            1.6% (19.2 mV)        specification
sign-off, workload's power, VDD          0.78% (9.33 mV)       r69, ``a468cc9``
sign-off, workload's power, VSS          0.74% (8.9 mV)        r69, ``a468cc9``
project check, 1.25 times the workload   not measured          r69 (stopped); r23: 0.89%
                                                               (VSS)
project check, 1.25 times scan shift     not measured          r69 (stopped); r23: 0.35%
=======================================  ====================  ==========================

Static drop is linear in the current, so r69's 0.78% at the workload's power
stands for about 0.97% at 1.25 times it, against the 2%. That is arithmetic, not
a measurement, and the scan-shift load of r69 has not been measured.

TopMetal2
---------

The block contains no TopMetal2 (the project's TopMetal2 check on r69's GDS), and
the abstract leaves TopMetal2 free, so the chip may route its straps and fill
anywhere above the block. Its straps reach the taps with TopVia2 onto the
TopMetal1 tap shapes. The kit's TM2.bR rule applies to these straps, and to any
ring, as to every TopMetal2 line: two lines must be at least 5.0 um apart where
one of them is wider than 5.0 um and they run side by side for more than
50.0 um (SG13G2 Open Source Layout Rules, section 5.25 TopMetal2). The kit's
KLayout deck checks TM2.bR only among its recommended rules and not inside
inductor regions, so a chip DRC run without the recommended rules does not
report it, and the specification requires it to be kept all the same.

For example, a VSS and a VDD strap of equal width laid over the two taps of one
column and run across the block are 18.9 um apart centre to centre, so each may
be at most 13.9 um wide. The same section bounds the global TopMetal2 density
to 25% to 70%, counted over the whole chip, and the block adds nothing to it.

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
                                   BIST unless a run is under way
1001     BIST_STATUS   16          bit 0 done, bit 1 busy, bits 15:2 pass of
                                   macros 0 to 13 (0 until done)
1111     BYPASS        1           captures 0
others   BYPASS        1           captures 0
=======  ============  ==========  ============================================

The codes and the IDCODE value are those of ``l1d_tap`` and of the interface
specification, section Test access port, and the macros are numbered as in its
section Register map. The IDCODE value is a constant of the RTL, so a
manufacturer code assigned by the chip is an RTL change of ``l1d_tap``, and the
IDCODE compare in ``bist.svf`` changes with it.

Memory BIST
===========

BIST is started and read through the TAP, and the hand-off contains the sequence
as SVF (``bist.svf``, written by ``svf/bist_svf.py``). BIST runs at speed on
``clk``. The cache first stops accepting requests and drains, so the memory
controller must answer every transaction in flight. The sequence is:

1. Reset the TAP, with ``trst_n`` and five ``tck`` cycles with TMS high.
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
In the chain definition that run r69 wrote from its final database (commit
``a468cc9``), chains 3, 7 and 11 have 628 flops and the other nine 627 (7,527
flops), with 525 lockup latches, and the project's shift simulation flushed
every chain of r69's final netlist. The definition committed in ``views/`` is
run r23's, with the same lengths and 354 lockup latches. A chain load takes 628
``clk_scan`` cycles, 25.1 us at 25 MHz.

The pins that select each mode are set as follows. The block's constraints take
the inputs marked 0 as constant, so the chip holds them there.

=================  =========  =======  ==================================  ===============================
mode               test_mode  scan_en  clocks                              resets and other inputs
=================  =========  =======  ==================================  ===============================
mission, BIST and  0          0        ``clk``, ``clk_ctl``, ``tck``;      functional; ``clk_scan`` and
TAP access                             ``clk_scan`` at 0                   ``scan_in`` at 0
shift              1          1        ``clk_scan`` up to 25 MHz,          ``rst_n`` and ``rst_ctl_n``
                                       ``tck``; ``clk`` and ``clk_ctl``    high
                                       at 0
capture            1          0        as in shift                         ``rst_n``, ``rst_ctl_n`` and the
                                                                           functional inputs are pattern
                                                                           inputs on ``clk_scan``
=================  =========  =======  ==================================  ===============================

``test_mode`` is held at 1 for the whole test and at 0 in mission mode. It
selects ``clk_scan`` for both functional clocks through ``l1d_clock_mux``, which
is a plain multiplexer (``sg13g2_mux2_2``), so ``test_mode`` must change only
while ``clk``, ``clk_ctl`` and ``clk_scan`` are all low, to avoid a short clock
pulse. The state that a test leaves is arbitrary, so the block is reset with
``rst_n`` and ``rst_ctl_n`` before mission use. ``scan_en`` is 1 to shift and 0
to capture, and it also opens every clock gate. It must be 0 whenever
``test_mode`` is 0, because the block's implementation leaves the scan data
inputs untimed for setup at ``clk`` and ``clk_ctl``. Memory BIST runs with
``test_mode`` at 0 on ``clk``. The TAP stays on ``tck`` in every mode and is not
scanned.

In shift, position 0 of a chain is the flop that takes ``scan_in``, and a bit
shifted in appears at ``scan_out`` after as many ``clk_scan`` cycles as the chain
has flops. Lockup latches add no cycle. They are already inside wherever a chain
changes clock tree or branch. Each chain starts and ends on a rising-edge flop of
the ``clk_scan`` tree, so a chip that joins our chains to chains on another tree
adds its own lockup latch there.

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
parasitics, each corner in a session of its own, and each names its mode and
SPEF in its first line (the r23 models committed in ``views/`` were written
before that and name them in the library's comment instead). The mission-mode
models time the core channel, AXI4, AXI4-Lite and TAP ports. The scan ports are
timed only in the shift models, where ``test_mode`` and ``scan_en`` are held at
1 and the functional ports are timed against ``clk_scan`` as well.

The SPEF comes from the flow's extraction rules, which are nominal. The slow and
fast SPEF scale its capacitance by 1.12 and 0.88, the factors by which sign-off
times its slow and fast corners. Note that the kit's nominal rule set gave about
three times the flow's capacitance on run r23's layout, so the models and the
SPEF may be optimistic on long nets.

The SDC files carry the same clocks, port budgets, port loads and drivers as the
block's own constraints. Inside the block the budgets count from the mean clock
arrival at our registers, measured on the layout (for ``clk`` at the slow corner,
2.443 ns in run r69 and 3.546 ns in run r23). At the chip's level
the registers on both sides of a port are taken at the 3.0 ns insertion delay
that the trees are built to, so ``clk``, ``clk_ctl`` and ``clk_scan`` are ideal
there with a latency of 3.0 ns. Constraints on cells and pins inside the block
(macro output loads, the BIST enables in bist mode) and the crossings between
``tck`` and the other clocks are left out, since they lie wholly inside the block
and are timed there.

The SVF is replayed on ``levin_l1d.v`` in simulation as part of the same target.
``make views`` copies the abstract, the timing models and the chain definition of
a hand-off that passed its check into ``views/``. The views committed there now
are run r23's, with the earlier pin sides and without the shift models. On run
r69 the hand-off wrote the GDS, the abstract, the netlist and the SPEF, and
stopped at the first timing model on the partly extracted net, so no Liberty
model or SDC was written from r69 and none of its views was checked.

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
sign-off, on the present floorplan. On r69, routing, antenna, DRC, LVS,
crossings, clocks, IR and hold pass.

=====================  ==============================================================  ==========
check                  figure                                                          run
=====================  ==============================================================  ==========
setup                  -1.375 ns in func, bist and tap at the slow corner              r69
                       (``u_mbist.expect_stage2[0]`` to ``u_mbist.pass_flags[12]``),
                       563 of 18,387 endpoints, TNS -152 ns
slew and capacitance   248 pins over their slew limit (worst 1.189 ns at a macro       r69
                       data input against 0.595 ns) and 55 over their capacitance
                       limit (worst 415.7 fF), slow corner, in func and bist (57
                       over their capacitance in shift and capture)
parasitics             one net (``net28135``) only partly annotated by the             r69
                       extraction; the timing views of the hand-off were not
                       written from r69 for that reason, and the views in the
                       repository are still run r23's
clock insertion and    the project's clock check stops on the same net on r69; a       r69
skew                   separate timing session on r69's slow SPEF, without derates,
                       reads ``clk`` at 2.22 to 2.80 ns at the registers and 2.08 to
                       2.69 ns at the macros, a spread of 0.72 ns against 0.6 ns
IR drop at 1.25 times  the project's IR check stops on the same net on r69; sign-off   r69
                       reads 0.78% at the workload against 1.6%
four-state TAP reset   a reset by TMS alone leaves control outputs unknown in          r23, r69
                       four-state gate simulation, and from a random power-up state
                       it can start BIST, which the power-up ``trst_n`` excludes;
                       the reset by TMS is proven by the formal checks on the RTL,
                       after coarse synthesis and on the synthesized netlist
=====================  ==============================================================  ==========
