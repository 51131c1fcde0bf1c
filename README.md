# levin-l1d

levin-l1d is the L1 data cache of an object-capability controller. The load/store
unit asks for an 8-byte word of an object (24-bit object ID, 32-bit offset), and the
cache answers with the data or a bounds or permission fault, checking every access
against the object's table entry. It is four-way set associative with 256 sets of
16-byte lines (16 KB), write-back and write-allocate, and fetches lines and table
entries over a 64-bit AXI4 master. Software controls it over AXI4-Lite, and
production test reaches it through twelve scan chains, a March C- memory BIST and
an IEEE 1149.1 TAP. It is built in IHP SG13G2 at 133.33 MHz as one flat block with
14 SRAM macros.

![Routed design of run r23, on the floorplan before the seven-row plan](runs/r23_layout.png)

![Run r66 after the clock tree (commit 73027ef), on the current floorplan: capture registers along the macros' pin edges, taller north channels; its global route after the tree has no overflow](runs/r66_layout.png)

The design is **not signed off**. The RTL is frozen at commit a4007da, with two
later changes to the TAP (see RTL freeze). Run r23, `make signoff` with the flow
of commit 52e888a, continued from run r22's clock tree in a clean clone, took it
through routing and GDS and into the complete sign-off run, every mode at the
slow, typical and fast corners. Its verdict is SIGNOFF FAIL: 20 checks pass,
crossings fails, and routing, antenna, DRC, LVS, slack, clocks and electrical are
open. Every item that fails is listed in `signoff/pending` with its figure.
Against run r13 the new floorplan cut the router's violations from 14,483 to 2,075
and hold from -0.43 to -0.06 ns, but the clock tree, which met its targets on
estimated parasitics, came out 0.7 ns later and 1.47 ns wide on the routed wires,
and setup, recovery and slew still miss (record r23).

Since r23 the floorplan has seven rows of at most two macros, the pins are on
the requirements' sides, Metal4 is blocked over every macro, and the flow no
longer routes on a global route that overflows. With the macro-free column at
the east edge (runs r26 to r46), the global route after the clock tree
overflowed by 257 to 6,505, because the nets from the west halves of the rows
had only 192 um of channels to cross the band of rows north of the spine; no
layer setting, number of rip-up rounds or exchange of rows brought that to zero
(record floorplan-trials). Since commit 4c2cb1c the column lies in the middle of the
core, beside both macros of every row, with 52 um channels at the ends (commit
8aaa6fb), way 1 beside the spine and tags 0 and 1 one row beyond it, and no
cells in the pocket beside tag 1. On that plan (trial r52, 3 threads) the
global route after the tree ended without overflow and without
`-allow_congestion`, with 7.14 m of wire, against 2,322 of overflow for the
same flow with the column at the east edge (r35). After the flow's repair on
the global routes, setup missed by 0.615 ns and hold by 0.082 ns, so the timing
gate before detailed routing (0.2 ns) stopped r52.

Runs r55 and r56 took the committed flow through the tree and the global route
(3 threads). The flow no longer times scan shift paths at `clk`, the tree's
repair sizes freely to a 0.2 ns margin, and from r56 on every clock gate with
more than 40 registers or 600 um of spread is split by place. Both global
routes ended without overflow. After two repairs on the global routes, setup
missed by 1.040 ns (r55) and 0.918 ns (r56), at read-data capture registers
that placement put near the spine, so their nets from the macros go round the
rows (record r56). The timing gate stopped both.

Since commit dd3a167 the 832 capture registers are fixed beside their macro's
pins during global placement (run r58: all within 150 um of their pin, placed
wire 4.54 m against r56's 4.55 m). The global route after the tree then
overflowed by 481, across the macro-free column at the spine's edge, where
r56 had had no margin (record r58). Filling the column only in part cost 14%
of placed wire (r59, r60). The power grid's via stacks from the rails to
TopMetal1, as wide as the straps, took a fifth of the vertical tracks; since
commit 1a2cda1 they take two cuts a layer, which gave the global router 22%
more Metal2 and Metal4 and cleared the column (r62). Its overflow, 583, lay
at the north data channel's and the north strip's eastern mouth beside the
column. Since commit 73027ef the spine gives 6% of the free height to those
two (north strip 52.9 um, north data channel 139.9 um, spine 381.8 um), and
the TopMetal1 straps are 5 um wide, which covers 26.5% of TopMetal1 by their
width and pitch. Run r66 (3 threads to the global route) placed 4.23 m of wire
against r62's 4.50 m, ended the tree's repair at +0.178 ns against its 0.2 ns
margin, and routed globally after the tree without overflow (6.53 m); after
the flow's repair, timing on the global routes read setup -0.053 ns and hold
-0.161 ns, within the timing gate, so it is the first run on this floorplan
to go on to detailed routing (record r64). Its detailed route ended without
violations and without antenna violations (5.50 m of wire, 2 hours 50 minutes
on 8 threads). The ECO stage then repaired setup from -1.105 ns to +0.001 ns
and hold from -0.058 ns to +0.052 ns on the changed nets' estimates, but its
route of the 588 changed nets stopped after round 2 with 936 violations, and
the stage was stopped; since commit 70a4e80 (with the ECO settings in
`flow/config_eco.mk`) its route may take 20 rounds. So r66 has no finished
database, GDS or sign-off run yet, and the table below gives r23's figures
where a later run did not measure them.

## Targets and results

Figures come from the run named in each row, on the commit given there. A dash
means the figure has not been measured.

| target | limit | measured | run, commit |
|---|---|---|---|
| logic cells (buffers, ties and macros aside) | about 31,000; ceiling 62,000 | 35,372 (45,128 with buffers and ties) | synthesis of r13, frozen RTL a4007da |
| macro area | at least 1,215,000 um2 | 1,215,205 um2 | r23, 52e888a |
| core outline, starting utilization | 53% | 2,242.56 x 1,549.80 um, 52.98% (die 2,262.72 x 1,572.48 um) | r23, 52e888a (fixed at RTL freeze) |
| hit throughput | 100% | 100% | `make bench`, RTL of c290702 |
| load hit latency | at most 4 cycles | 4 | same |
| BIST length | under 50,000 cycles | 10,290 | same, run tap_bist |
| sweep overhead, nothing dirty | at most 264 cycles | 262 | same, run reloc |
| RTL coverage, lines and branches | 90% each | 98.8% / 96.3% (landing checks); sign-off coverage passes | landing checks a4007da; r23, 52e888a |
| mutants caught | 26 of 30, and 14 of 20 in control | 26 of 30 and 18 of 20 (mutant 28 proved equivalent and replaced); other runs on unchanged inputs kept 28 as a survivor, 25 of 30 (`tool:` row in `signoff/pending`); survivors argued equivalent in `tb/README.rst`, one (100) open | landing check of 3203bb7; 25 of 30 on c8b87a7, f990a37, 095d5da and 0daee39 |
| clock insertion delay and skew, every flop and macro pin | 3.0 ns, 0.6 ns | slow corner: clk 3.129 to 4.602 ns, skew 1.473 ns; typical 2.233 to 3.269 ns, skew 1.036 ns (phys-clock fails) | r23, 52e888a |
| macro clock taps ahead of the registers | about 0.3 ns | 0.42 ns early to 0.33 ns late against the registers' mean (slow, routed); 0.30 early to 0.04 late on estimated parasitics after the tree | r23, 52e888a |
| hold buffers | under 10% of cell area | 1,154 cells, 19,028 um2, 1.86% | r23, 52e888a |
| static IR drop, fed only at the ten taps of each rail | 1.6% at the workload (sign-off); 2% at 1.25 times the higher of workload and scan shift (own) | sign-off ir passes; own: 0.89% (VSS) at 1.25 times the workload's 83.2 mW, 0.35% at scan shift | r23, 52e888a |
| TopMetal2 in the block | none | none | r23, 52e888a |
| global-route overflow | none | 0 after the tree (6.53 m of wire); r62, before the north channels grew: 583 (7.04 m) | r66 (3 threads), 73027ef; r62, 1a2cda1 |
| setup and hold on the global routes, after repair | the flow's gate before detailed routing: within 0.2 ns | setup -0.053 ns (TNS -0.18 ns), hold -0.161 ns: gate passed; r65 (9% and 22%): setup -0.312 ns, stopped | r66 (3 threads), 73027ef |
| detailed-route violations | none | 0 after the detailed route and its three antenna repairs (0 antenna nets); the ECO's route of 588 changed nets left 936 after its round 2 and was stopped; r23: 2,075 (2,149 sign-off markers, 456 shorts) | r66, 3fa678d; r23, 52e888a |
| sign-off, every mode and corner | SIGNOFF PASS | SIGNOFF FAIL: 20 pass; crossings fails; routing, antenna, DRC (221 metal-layer markers), LVS (54 shorts), slack, clocks and electrical open; goals pass | r23, 52e888a |
| scan shift, four-state check, SVF BIST replay on the final netlist | pass | pass (12 chains; 0 unknown control outputs; SVF replay passes) | r23, 52e888a |

`runs/runs.rst` has the table of flow runs and a record of each run that decided
something. The bench figures come from `make bench` on the RTL of c290702, the
coverage percentages from the landing checks of a4007da, and the rest from r23.

## What is needed

- `signoff`, the project's sign-off command. Only its verdict SIGNOFF PASS signs the
  design off.
- OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`,
  Verilator, Icarus Verilog, KLayout and the IHP SG13G2 PDK (`$PDK_ROOT/ihp-sg13g2`).
- rumur, from Debian's `rumur` package, for `make model` only.

## Using it

The landing checks are run by `.ci/run`, which installs the Debian packages it uses
and calls `make ci`. That runs the function checks of `signoff` (lock, design,
bench, coverage and mutants), synthesis through global placement with the
placement checks, `signoff run --early` on the placed database, the scan chain
check and the floorplan check, and ends with a line `ci: N passed, N failed`.

`make signoff` rebuilds every result from a clean checkout: the flow to GDS, the
chain definition, the complete `signoff run`, and then the project's own checks,
each counted. From the tree on, run r23 took 44 minutes to the global route with
its repair, 57 for detailed routing and a few for the finishing stages, and its
sign-off run 56 minutes more. `make signoff SIGNOFF_ARGS=--record`
renews `runs/signoff.csv`, which the check `record` compares against.

| command | what it does |
|---|---|
| `make ci` | the landing checks |
| `make signoff` | the flow to GDS, `signoff run` and the project's own checks |
| `make selftest` | the project's own checks on their bad inputs, where each must fail |
| `make bench`, `make bench-units` | the testbench runs on the RTL; the unit bench that forces tag parity errors and failing BIST macros |
| `make model` | the protocol models in rumur (outside CI, about ten minutes) |
| `make synth` ... `make finish` | the flow by stage (synth, floorplan, global-place, place, cts, global-route, route, eco, finish) in `build/flow`; a stage reruns only when its inputs' content changes |
| `make formal-tap` | the proofs of the TAP reset by TMS alone (SymbiYosys) |
| `make handoff` | the hand-off views of the final database in `build/handoff` (GDS, LEF abstract, netlist, SPEF and Liberty per corner, SDC per mode, scan chains, SVF), each checked against the netlist and the specification; `make views` copies the text views of a passing hand-off to `views/` |
| `make place-check`, `make floorplan-check` | the landing checks of the placed design |

`build/` holds every result and is not committed.

### The project's own checks

`signoff` judges the block. These scripts cover what it leaves to the project,
each fails when it cannot run, and each was seen to fail on the bad inputs of
`make selftest`.

| target | checks |
|---|---|
| `scan-check` | 12 chains within 10 flops, a lockup latch at every clock-branch change, every `clk` and `clk_ctl` flop on a chain, no chain ending on a synchronizer's first stage |
| `scan-shift` | a pattern shifted through every chain of the final netlist in Icarus, with the reset synchronizers bypassed (R14) |
| `netsim-xcheck` | no control output unknown after minimum-length resets, four-state Icarus on the final netlist |
| `netsim-xcheck-tms` | the same with the TAP reset by five TMS-high cycles instead of `trst_n`; it fails by four-state pessimism, since an unknown controller state stays unknown in the gates, and the proofs below stand for it |
| `netsim-svf` | the BIST SVF (IDCODE, BIST_START, wait, BIST_STATUS with every macro passing) replayed on the final netlist |
| `formal-tap`, `formal-tap-recoded` | five rising `tck` edges with TMS high reach Test-Logic-Reset from any state, and the BIST start request is low from the next falling edge (abc pdr, unbounded); on the RTL, and again after the flow's coarse synthesis |
| `formal-tap-netlist` | the same four properties on a gate-level netlist (`FORMAL_NETLIST`, by default the synthesized one), with the kit's Liberty cell functions, cut to the TAP's `tck` domain with the outputs of other clocks' registers left free; bad input: the netlist with the request flop holding its value (`formal-tap-netlist-selftest`) |
| `phys-clock`, `phys-slew` | insertion delay (3.0 ns) and skew (0.6 ns) at every flop and macro clock pin, every mode and corner; clock-pin slew |
| `phys-holdarea` | hold buffers under 10% of cell area |
| `phys-ir` | static drop of each rail at 1.25 times the higher of the workload's and the scan-shift power, fed only at the taps |
| `phys-tm2`, `phys-util` | no TopMetal2 in the GDS; starting utilization 53% |
| `handoff` | every hand-off view rebuilt from the final database, present and not empty; pins on the specification's edges, five supply taps per rail on each of the north and south edges, obstructions up to TopMetal1; corners in order; the budgets of the specification in each mode's SDC; 12 chains; the SVF replayed on the hand-off netlist (bad inputs: `make handoff-selftest`) |

One item of `signoff` is open as the command's own: its mutant check gives
different verdicts on unchanged inputs. It kept mutant 28 as an undecided
survivor in four runs (25 of 30) and proved it equivalent in the landing check
of 3203bb7 (26 of 30), so the verdict turns on whether that proof ends in time
(`tool:` row in `signoff/pending`). In its
place stand the written argument that the mutant changes no output and its
replay on the bench, where all 11 runs pass (`tb/README.rst`, Mutants).

## RTL freeze

The RTL is frozen at commit a4007da, and the specification says so in its section
RTL freeze. A later RTL change needs a reason from a report, a review or a failing
test, named in its commit. Two have been made, both in the TAP for design review
R22: Test-Logic-Reset clears the BIST start request (commit e9cc838), and the
controller keeps the standard's state encoding (commit c290702), since the one-hot
state that synthesis chose never left an all-zero power-up state by TMS
(`formal-tap-recoded` failed).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file, with wrappers for SRAMs, clock gates, clock muxes and synchronizers |
| `tb/`, `model/` | the self-checking testbench, the unit bench, the gate-level benches, the reference model and the Murphi protocol models |
| `flow/` | constraints by mode (`flow/sdc`), the flow's configuration by stage and its Tcl hooks |
| `signoff/` | the sign-off configuration, the specification's limits and the pending list |
| `doc/` | the specification, the interface specification, integration notes, the design review and the protocol models |
| `runs/` | the table of flow runs, their records and pictures |
| `views/` | hand-off views of run r23: LEF abstract, Liberty per corner (written with the mission-mode SDC), scan chain definition; the GDS, final netlist and SPEF are rebuilt by `make signoff` under `build/flow/results` and not committed |
| `svf/` | the BIST sequence for the chip's TAP chain and its generator |
| `scripts/` | the floorplan check and the project's own scan, netlist and physical checks, and the timing-view writer |
| `formal/` | the proofs of the TAP reset by TMS alone |
