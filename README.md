# Witney-DAN

Witney-DAN is the digital active nulling engine for one SQUID of a
frequency-multiplexed bolometer readout chip, in sky130 (sky130_fd_sc_hd). It
takes one 14-bit ADC sample every fourth cycle of its core clock, demodulates
it at each of 16 channel carriers (four lanes of four channels), integrates
the error into a nuller amplitude per channel, and sends two 16-bit DAC words
per sample: the carrier comb and the nuller comb. Decimated amplitudes leave
through a 32-bit frame stream, and a four-phase register port on a separate
25 MHz clock configures the engine. The block is closed flat with eight SRAMs
(a sine table and a frame buffer per lane). It comes in two speed grades from
one RTL, with the core clock at 80 MHz (20 MSPS) or at 100 MHz (25 MSPS), in
the same outline with the same pins (the specification's Speed grades
section). A three-lane derivative (`witney_dan_lanes3`: 12 channels, six
SRAMs, 80 MHz) comes from the same RTL in an outline of its own, for a chip
that reads 12 bolometers per SQUID (the specification's Three-lane derivative
section).

![Routed layout of the 80 MHz grade: tables and frame buffers in two alternating rows, lanes in the band between](doc/layout.png)

![Routed layout of the 100 MHz grade, in the same outline and floorplan](doc/layout_100.png)

![Routed layout of the three-lane derivative: tables along the north, each frame buffer centred under its table](doc/layout_lanes3.png)

The pictures are the routed layouts of the base revision of the 80 MHz grade
in run 109, of the 100 MHz grade in run 110 and of the derivative in run 111,
made by `make readme-picture`, `make readme-picture GRADE=100` and `make
readme-picture LEVEL=witney_dan_lanes3` from the final DEFs. They show the
macros, the standard-cell rows in two shades (N and FS) and the signal wires
on met2 (blue), met3 (green) and met4 (orange). The power grid is left out
because it would cover every wire at this scale.

## Targets and results

All six levels were laid out again for the anti-windup revision's growth
test: while the nuller clips, a component holds exactly when its step would
grow its magnitude (the specification's Anti-windup revision section). The
base's spare plan holds each component's growth test, wired among itself, a
tap beside the driver of each error bit that it reads, gate groups beside the
current registers that gate the test's operands by the clip flag, and hold
groups that invert the test's carry and holds themselves (the specification's
Spare cells section; runs/runs.rst, Taps, inverters and chain heads). The
present figures come from `make signoff SIGNOFF_FLAGS="--record -j 4"
THREADS=5`, with `GRADE=100` and with `LEVEL=witney_dan_lanes3`, each on a
clean checkout of commit 42e52db in its own clone and build folder, the three
side by side: runs 109 (80 MHz), 110 (100 MHz) and 111 (three lanes).
runs/signoff_run109.txt to runs/signoff_run111.txt hold excerpts of their
reports.

| Target | Limit, 80 MHz / 100 MHz / three lanes | 80 MHz base | 80 MHz anti-windup | 100 MHz base | 100 MHz anti-windup | Three lanes, base | Three lanes, anti-windup |
|---|---|---|---|---|---|---|---|
| Sign-off | SIGNOFF PASS | OPEN, on the power goal only | OPEN, on the power goal only | OPEN, on the power goal only | FAIL, on setup; open on the power goal | OPEN, on the power goal only | OPEN, on the power goal only |
| Setup, func and shift, three corners | slack not negative at 12.5 / 10 / 12.5 ns | +0.457 ns | +0.321 ns | +0.015 ns | -0.001 ns, 1 endpoint | +0.540 ns | +0.526 ns |
| Hold, func and shift, three corners | slack not negative | +0.126 ns | +0.121 ns | +0.088 ns | +0.092 ns | +0.132 ns | +0.126 ns |
| Slew, capacitance, fanout | sign-off's limits | all met | all met | all met | all met | all met | all met |
| Power with the engine running at ss_100C_1v60 (the locked window) | at most 89.0 / 111.0 / 67.0 mW | 90.573 mW, not met | 91.103 mW, not met | 116.70 mW, not met | 117.33 mW, not met | 68.435 mW, not met | 68.841 mW, not met |
| Latency, ADC pin to DAC pin | at most 13 cycles | 11 cycles | 11 cycles | 11 cycles | 11 cycles | 11 cycles | 11 cycles |
| Cycles per sample | at most 4.0 | 4.0 | 4.0 | 4.0 | 4.0 | 4.0 | 4.0 |
| Cells after synthesis, standard cell area | about 35,000 planned; at most 70,000 / 70,000 / 54,000 | 35,229, 520,980 um2 | 36,200 of the patched RTL; the base's cells | 38,072, 542,310 um2 | 39,745 of the patched RTL; the base's cells | 26,839, 396,610 um2 | 27,461 of the patched RTL; the base's cells |
| ECO disturbance | at most 250 cells added or moved | - | 0 added, moved or resized; 2,185 of the 3,226 spares that it may take | - | 0 added, moved or resized; 2,202 of 3,237 | - | 0 added, moved or resized; 1,697 of 2,441 |

The three bases passed every check but their power goal, and the project's
own checks passed on them (the scan shift through every chain, the four-state
reset check, the floorplan and scan targets). Their power with the engine
running stays above each goal, whose recovery is deferred, and below the
figures of release 1.5's layouts (91.7, 116.9 and 69.1 mW). The anti-windup
revisions were made on them by the ECO, metal-only, with no cell added, moved
or resized, and pass equivalence with the patched RTL, the bench, the
gate-level bench, the frozen check and the slew, capacitance and fanout
limits. The 80 MHz and three-lane revisions meet every target but power, each
below release 1.5's revision's figure (92.0 and 69.4 mW). The 100 MHz revision
misses setup by 0.001 ns on one endpoint, the base's own worst path from
`frame_ready` to the stream's data register, which keeps +0.015 ns in the
base, and draws 117.33 mW, 0.03 mW above release 1.5's revision's 117.3 mW
(runs/runs.rst, Runs 109 to 111). signoff/pending lists each open item.

Release 1.5 (commit 74bdf30) stays the signed-off release of all six levels,
with the first hold rule; no release was made from this work, because the
100 MHz revision does not pass. The last finished layouts of all six levels
are those of commit 42e52db (runs 109 to 111).

### Release 1.5's layouts against the running-power window

The locked limits measure power with the engine running: sign-off's power
window is 100 to 210 us of the workload at 80 MHz, 85 to 170 us at 100 MHz and
90 to 200 us with three lanes, inside the bench's measuring window, and the
static IR drop takes that power. The goals keep their values (89.0, 111.0 and
67.0 mW). No level reaches its goal over that window with both revisions signed
off (runs/runs.rst, Running power after release 1.5): all six levels keep release 1.5's layouts,
byte for byte, and release 1.5 stays their signed-off release, against the
whole-workload limits that it was signed off under. Against the present
limits each level gives SIGNOFF OPEN, open only on its power goal, which
signoff/pending lists with its figure (runs 50, 51 and 56). A base of the 80
MHz grade at 88.2 mW passed sign-off (run 49), but its anti-windup revision
could not be made from spares within the integrator step's timing.

Release 1.5: runs 46 to 48 (`make signoff
LEVEL=witney_dan_lanes3 SIGNOFF_FLAGS=--record THREADS=8`, `make signoff
SIGNOFF_FLAGS=--record THREADS=7` and the same with `GRADE=100`, side by
side, each on a clean checkout of commit 9fd12e0 in its own clone and build
folder) gave SIGNOFF PASS on `witney_dan_lanes3`, `witney_dan` and
`witney_dan_100` (29 checks each) and on `witney_dan_eco_lanes3`,
`witney_dan_eco` and `witney_dan_eco_100` (30 checks each, the frozen check
among them). The project's own checks passed on all six. The four-lane bases
are byte for byte those of runs 39 and 40 (and of runs 30 and 31), and the
derivative's base that of run 43. The power and IR rows below are over the
new window (runs 50, 51 and 56); the other figures are release 1.5's.

| Target | Limit, 80 MHz / 100 MHz / three lanes | 80 MHz base | 80 MHz anti-windup | 100 MHz base | 100 MHz anti-windup | Three lanes, base | Three lanes, anti-windup |
|---|---|---|---|---|---|---|---|
| Setup, func and shift, three corners | slack not negative at 12.5 / 10 / 12.5 ns | +0.719 ns | +0.705 ns | +0.056 ns | +0.052 ns | +0.780 ns | +0.779 ns |
| Hold, func and shift, three corners | slack not negative | +0.136 ns | +0.134 ns | +0.129 ns | +0.129 ns | +0.118 ns | +0.116 ns |
| Power with the engine running at ss_100C_1v60 (the locked window) | at most 89.0 / 111.0 / 67.0 mW | 91.7 mW, not met | 92.0 mW, not met | 116.9 mW, not met | 117.3 mW, not met | 69.1 mW, not met | 69.4 mW, not met |
| Power over the whole workload, release 1.5's target (runs 46 to 48) | - | 79.8 mW | 80.1 mW | 100.4 mW | 100.8 mW | 61.3 mW | 61.5 mW |
| Latency, ADC pin to DAC pin | at most 13 cycles | 11 cycles (137.5 ns) | 11 cycles | 11 cycles (110 ns) | 11 cycles | 11 cycles (137.5 ns) | 11 cycles |
| Cycles per sample | at most 4.0 | 4.0 | 4.0 | 4.0 | 4.0 | 4.0 | 4.0 |
| Static IR drop, each rail, at the running power | at most 2% (tables at 5 / 6.25 / 5 mW) | 0.15% (2.4 mV) | 0.15% (2.4 mV) | 0.19% (3.0 mV) | 0.19% (3.0 mV) | 0.13% (2.1 mV) | 0.13% (2.1 mV) |
| Slew, capacitance, fanout, port buffers, clocks at port registers | sign-off's limits | all met | all met | all met | all met | all met | all met |
| DRC, LVS, antennas, routing | clean | clean | clean | clean | clean | clean | clean |
| Cells after synthesis, standard cell area | about 35,000 planned; at most 70,000 / 70,000 / 54,000 | 35,051, 505,093 um2 | 35,245 of the patched RTL; the base's cells | 38,232, 522,058 um2 | 38,409 of the patched RTL; the base's cells | 26,699, 379,968 um2 | 26,966 of the patched RTL; the base's cells |
| ECO disturbance | at most 250 cells added or moved | - | 0 added, removed, moved or resized; 266 spares used; 644 nets rerouted | - | 0 added, removed, moved or resized; 286 spares used; 648 nets rerouted | - | 0 added, removed, moved or resized; 173 spares used; 420 nets rerouted |
| Hold delay cells | - | 161 | the base's | 246 | the base's | 135 | the base's |
| `clk_core` insertion at ss (skew) | - | 3.35 to 3.62 ns (271 ps) | 3.35 to 3.63 ns (278 ps) | 3.20 to 3.61 ns (409 ps) | 3.20 to 3.61 ns (411 ps) | 3.01 to 3.33 ns (325 ps) | 3.01 to 3.34 ns (330 ps) |
| Outline | 4.97 to 4.99 mm2 (four lanes), 3.855 to 3.871 mm2 (three) | 2,733.6 x 1,822.4 um | the same, frozen | the same | the same, frozen | 2,407.2 x 1,604.8 um (3.863 mm2) | the same, frozen |

The derivative's cells after synthesis are sign-off's count (the flow's
count, 26,705, includes the six macros). Its power limit is the four-lane
goal of 89.0 mW scaled by the lane count; three quarters of 89.0 mW is 66.75
mW, and both revisions stay below that too. runs/runs.rst (Release 1.5) gives
the derivative's trial, floorplan, net lengths and both revisions' figures
beside run 47's.

The 100 MHz grade's worst path runs from the `frame_ready` pin to the stream's
data register, which has about 2.8 ns inside the block at that clock.
runs/runs.rst (Release 1.4) gives the trial, each path class before and
after, each change that closed it, and the anti-windup ECO's runs.

### Release 1.3, 80 MHz

Two revisions are delivered: the base (`witney_dan`) and the anti-windup
revision (`witney_dan_eco`), a metal-only change of the base made by a
scripted ECO on its routed database from the base's spare cells. Setup is at
ss_100C_1v60 and hold at ff_n40C_1v95, with 5% OCV (10% on the SRAMs, which
have a typical view only, so every SRAM path, and the SRAMs' power, are
estimates) and the specification's clock uncertainties. Every figure below is
from run 20 (runs/runs.rst), one `make signoff` on a clean checkout of commit
35058ab, which gave SIGNOFF PASS on both revisions; it is release 1.3.
Release 1.2's figures (run 18) are in runs/runs.rst beside them.

| Target | Limit | Base | Anti-windup |
|---|---|---|---|
| Power on the workload at ss_100C_1v60 | at most 89.0 mW | 80.7 mW (release 1.2: 79.8) | 81.0 mW (79.9) |
| Power with the engine running (the workload's measuring window), reported beside it | - | 92.8 mW | 93.1 mW |
| Setup, func and shift, three corners | slack not negative at 12.5 ns | +0.386 ns | +0.384 ns |
| Hold, func and shift, three corners | slack not negative | +0.136 ns | +0.136 ns |
| Latency, ADC pin to DAC pin | at most 13 cycles | 11 cycles | 11 cycles |
| Cycles per sample | at most 4.0 | 4.0 (9,596 cycles for 2,399 DAC words) | 4.0 (9,596 for 2,399) |
| Static IR drop, each rail | at most 2% | 0.13% (2.1 mV) | 0.13% (2.1 mV) |
| Slew, capacitance, fanout, port buffers | Liberty's and the SDC's limits | all met | all met |
| Clocks at port registers | sign-off's bound | passed, port skew 115 ps | passed, port skew 117 ps |
| DRC, LVS, antennas, routing | clean | clean | clean |
| Cells | about 35,000 planned | 36,157 after synthesis, 45,711 placed, 1,041 of them spares (and 199 tie cells) | 36,312 after synthesis of the patched RTL; the ECO used 292 spares and added no cell (45,711 placed) |
| ECO disturbance | at most 250 cells added or moved | - | 0 (0 added, removed, moved or resized) |
| ECO wiring and masks | the specification freezes the macros, the clock tree and the power grid; the revision changes metal only | - | 642 nets rerouted (sign-off's count), new wiring on met1 to met3; masks that differ: mcon, met1, via, met2, via2, met3 |
| Outline | 4.97 to 4.99 mm2; width 1.5 times height, height an odd multiple of 27.2 um | 2,733.6 x 1,822.4 um (4.982 mm2, 67 x 27.2 um) | the same, frozen |
| Starting utilization | 45% | 46.3% at floorplan | - |
| Signals on met1 to met4 | no signal above met4 | met1 to met4 only | met1 to met4 only |

The clock report of the same run gives a `clk_core` insertion delay of 3.27
to 3.69 ns at the slow corner (skew 417 ps), 1.81 to 2.01 ns at typical (200
ps) and 1.19 to 1.32 ns at fast (130 ps) in the base, against 3.95 to 4.34 ns
(390 ps), 2.17 to 2.36 ns (193 ps) and 1.42 to 1.54 ns (122 ps) in release
1.2. The anti-windup revision's clock tree and its wiring are the base's.
doc/integration.rst gives both revisions' clock, power and IR figures side by
side, and the masks that the revision changes.

The spare plan (the specification's Spare cells section) puts every gate,
flop and buffer that the anti-windup change maps to into the base, where the
change's nets need them: a four-input nor with two buffers beside each cluster
of four current registers, an xnor2 beside each product register, the new
hold terms' gates beside the hold term's register, the nands, nor2s and the
clones of split gates at each lane's centre, a clip flag group with a flop, a
mux, a nand and an inverter for each lane, 13 general groups beside the
register port, frame stream, decimators, phase generators and ADC and DAC
ports, and a 120 um grid of 121 repeater sites with buffers, a delay cell and
an inverter each. It costs the base 1,240 cells with the tie cells, 8,412
um2 of cells (1.6%), 2.5 uW of leakage, and about 1.0 mW of power, nearly all
of it clock power (the tree also reaches the spare flops at the ports);
setup and hold moved by +0.08 and +0.01 ns with the new placement. While the
base is routed, keep-outs on met1 and met2 over one shape of each spare output
keep its outputs reachable; they are removed before the final views.

The ECO takes each cell of the change from the nearest free spare of its
function: the patch's 112 gates and flops, a buffer after each of the 48
nor4s, 8 clones of gates that the hold term's fan-out splits, and 124 buffers
for loads that nets of the base gain, for long new nets (the clip flag runs
from the output sums to each lane through repeater sites) and for the new
nets' design rules; no hold delay cell was needed. The clip flag flops keep
their spare names, which both equivalence checks pair with the patched RTL's
registers. The change's paths keep wide margins: at least +3.57 ns of setup
and +0.34 ns of hold (runs/change_paths_eco.txt).

The ECO routes only the nets that it creates or whose pins it changes, in
scratch sessions where every other net is held as special wiring, and splices
their wiring into the patched DEF. New nets and changed nets without met4 are
routed on met1 to met3. Changed nets with met4 that lost pins are cut back by
the router, and the splice puts back the met4 and via3 that it took, with the
old wiring that joins them to the net; the nets with met4 that gained pins keep
their wiring, their new pins joined by branches on met1 to met3. Where the
router finds no way into a spare's pin among held wiring, or leaves a fault
between a routed net and a held one, those held neighbours without met4 are
routed again with the change (35 nets in run 20). Sign-off freezes placement,
the base layers (the same cells in the same places, fill too), via3, met4,
via4 and met5 beside the clock tree, ports, pins, pin order and outline; `make
eco-held-wiring` holds the supply wiring on every layer and every clock net's
wiring to the base, and `make eco-masks` lists the masks that differ and fails
on any below the contact to met1.

Placement, the clock tree and repair add 9,554 cells to the 36,157 of
synthesis (9,139 in release 1.2): 5,510 repair buffers for slew, load and
setup, 1,549 clock tree buffers (1,314), 471 hold delay cells (775), 367
buffers of the scan enable tree and scan inputs, 166 port buffers, 1,240
spares and tie cells (145), 149 antenna buffers and 142 antenna diodes, and
the rest inverters and gates that repair adds, less buffers of synthesis that
it takes out (runs/cell_growth_run20.tsv). The standard cell area is 510,318
um2 (505,086).

## Status

The anti-windup revision's rule is exact: while the nuller clips, a
component holds exactly when its step would grow its magnitude, and every
other step is taken. The table write that a reset catches stores its own word
or nothing. The patched RTL, the specification, the bench's model and a check
in every run of the revision follow the rule, the bench's table reset run
follows the write, and the layouts of commit 42e52db carry both at all six
levels (runs 109 to 111, above). The growth test reads the error bits through
taps gated by the flag beside their drivers, and the hold groups invert its
carry and holds beside their a22o gates, so that the error nets gain no wire
and no inverse runs far from a weak gate. The three bases and the 80 MHz and
three-lane revisions meet every target but power, each below release 1.5's
figure. The 100 MHz revision misses setup by 0.001 ns on one path of the base
and its power figure by 0.03 mW. No script or patch of the ECO was set aside:
the ECO's scripts changed in place, and commit 45d6bb2 runs their earlier form
(runs 103 to 105). signoff/pending lists each item, and release
1.5 stays the signed-off release of all six levels. The power goals with the
engine running are still open at every level; their recovery is deferred.

Release 1.5 is commit 74bdf30: the three-lane derivative of both revisions at
80 MHz, `witney_dan_lanes3` (base) and `witney_dan_eco_lanes3` (anti-windup
revision), beside the four released levels. `make signoff
LEVEL=witney_dan_lanes3` builds it in build/flow_lanes3 and build/eco_lanes3
against signoff/witney_dan_lanes3.toml and signoff/witney_dan_eco_lanes3.toml.
Its design description (design_lanes3.json) sets the lane count for the RTL,
the model and the bench, and no source file is kept twice. The outline
follows the same rule: 59 units, 2,407.2 x 1,604.8 um, with the tables along
the north and each frame buffer centred under its table. Its revision is a
metal-only ECO from its own spares (0 cells added, moved or resized; masks
mcon to met3, runs/masks_run46.txt), and the change's paths keep at least
+4.333 ns of setup and +0.262 ns of hold (runs/change_paths_eco_lanes3.txt).
Runs 46 to 48 signed off all six levels from commit 9fd12e0; the released
levels were built again from a clean checkout because their stage inputs
changed (the level switch, the floorplan and spare scripts, and the ECO's
spare choice and splice), and their bases came out byte for byte as before.
The hand-off views of both derivative revisions name the cell
`witney_dan_lanes3`.

Release 1.4 is commit d7bdcc6: a 100 MHz speed grade of both revisions
beside the 80 MHz grade, from one RTL in one outline with the same pins. All four levels were
signed off from commit 9c2bdbd in runs 39 and 40 (above; runs/runs.rst,
Release 1.4). Each grade builds alone: `make signoff` runs the 80 MHz grade
and `make signoff GRADE=100` the 100 MHz grade, in build/flow100 and
build/eco100, against signoff/witney_dan_100.toml and
signoff/witney_dan_eco_100.toml.

The anti-windup revision of each grade is a metal-only ECO on that grade's
routed base, built from the base's own spares by the same method. The ECO
changed this release (runs 36 to 38): each lane's clip flag now comes from
the lane's own spares, the loads that a net of the base gains go behind one
buffer at its driver, and where the router finds no way into a gate's input
the ECO replaces that gate by a clone that takes over its output and runs
again (once in each grade). Neither revision adds, removes, moves or resizes
a cell, and both differ from their base only in the masks from mcon to met3
(runs/masks_run39.txt, runs/masks_run40.txt). At 10 ns the change's paths keep
at least +0.627 ns of setup and +0.324 ns of hold on sign-off's extraction
(runs/change_paths_eco_100.txt), and at 12.5 ns +2.875 and +0.243 ns
(runs/change_paths_eco.txt).

The hold delay cells are down to 161 (80 MHz) and 246 (100 MHz) from 471 in
run 20, with the scan chains ordered by clock-gate group.

The sections below describe release 1.3.

Release 1.3 is commit 6e76637 (run 20): the anti-windup revision is a
metal-only change of the base, built from the base's spares, and both
revisions are signed off at the power goal, 80.7 mW (base) and 81.0 mW
(anti-windup revision).

Run 20 (`make signoff SIGNOFF_FLAGS=--record THREADS=8` on a clean checkout
of commit 35058ab, beside the locked limits) gave SIGNOFF PASS on the base,
29 checks, and on the anti-windup revision, 30 checks. The revision's frozen
check passed all eleven items, base_layers among them, with 0 cells added,
removed, moved or resized, and its equiv check passed. The project's own checks passed on both: the scan shift
simulation through every chain of each final netlist, the four-state reset
check, the floorplan and scan targets on each final layout, the clock
reports, and on the revision the held wiring check and the mask list, each
of which failed on its bad copies.

With run 20's figures committed, `signoff run signoff/NAME.toml --release`
on run 20's build, from a checkout of commit 6e76637, gave SIGNOFF PASS on
both revisions, the lock and record checks passing (runs/release_1.3.txt).
The hand-off was then made on the same build by `make handoff-revision` for
each revision, with the layout's files marked as not to be remade (`make
-o`): both wrote 16 views, their checks passed (LEF pins equal to the netlist
ports, the pin list to the floorplan's), and both delivered SDCs read alone
without a warning.

Sign-off's rtl check compares each final netlist with its RTL register by
register: some compare points of each revision (the first that it names are
bits of the demodulators' products) rest on 20,000 random cycles rather than a
proof, as its note in runs/signoff_run20.txt says.

Releases:

| Release | Content | Run | Commit |
|---|---|---|---|
| 1.0 | both revisions signed off | run 11, on commit 100cce3; release runs from a checkout of commit ca7973f (runs/release_1.0.txt) | 18be01f |
| 1.1 | the anti-windup ECO routes its changed nets alone and holds met4, via3, placement, the supply and the clock wiring | run 13, on commit 621e7b1; release runs from a checkout of commit 55039e2 (runs/release_1.1.txt) | 54d2b0e |
| 1.2 | power recovery to 79.8 and 79.9 mW: clock gates on the SRAM ports and idle register banks, less buffering by layout, the lane's synthesis unit built once | run 18, on commit 8c6c87c; release runs from a checkout of commit 161ee9b (runs/release_1.2.txt) | fd14096 |
| 1.3 | the anti-windup revision as a metal-only change: a spare plan of 1,041 cells in the base, the ECO built from spares alone (masks mcon to met3), the mask list, running power | run 20, on commit 35058ab; release runs from a checkout of commit 6e76637 (runs/release_1.3.txt) | 6e76637 |
| 1.4 | a 100 MHz speed grade of both revisions beside the 80 MHz grade, in the same outline and pin order; the frame stream's RTL for 2.8 ns at its pins; scan chains by clock-gate group; the ECO's clip flag in the lane and its clones for unreachable inputs | runs 39 (80 MHz) and 40 (100 MHz), on commit 9c2bdbd; release runs of all four levels from a checkout of commit d7bdcc6 (runs/release_1.4.txt) | d7bdcc6 |
| 1.5 | the three-lane derivative (12 channels, six SRAMs) of both revisions at 80 MHz, in its own outline, from the same RTL and bench; the four released levels built again | runs 46 (three lanes), 47 (80 MHz) and 48 (100 MHz), on commit 9fd12e0; release runs of all six levels from a checkout of commit 74bdf30 (runs/release_1.5.txt) | 74bdf30 |

For each release, `signoff run signoff/witney_dan.toml --release` and
`signoff run signoff/witney_dan_eco.toml --release` gave SIGNOFF PASS on the
run's build, from a checkout of the named commit beside the locked limits,
with that run's figures committed (the lock and record checks passed on both);
for release 1.4 also `signoff/witney_dan_100.toml` and
`signoff/witney_dan_eco_100.toml`, on run 40's build. Release 1.4's hand-off
(`make handoff-revision` on each of the four levels, on runs 39 and 40's
builds) wrote 16 views for each, and its checks passed. For release 1.5 the
same ran on all six levels on runs 46 to 48's builds, and the hand-off of both
derivative revisions wrote 16 views each under the cell name
`witney_dan_lanes3`.
The base revision is the same in releases 1.0 and 1.1; releases 1.2 and 1.3
change it (1.3 adds the spares, so a chip that takes release 1.3's base
layers takes release 1.3's base or anti-windup metal). Release 1.1's build still rebuilds from its commit (run 14 rebuilt it on
this machine with the same figures), but its limits files are older than the
lock, which now carries the power goal, so its lock check fails against
today's lock. Release 1.2's base release run was made twice, because a
mistaken rebuild of its layout stages ran into the same build while the first
was reading it (the rebuilt final DEF was byte for byte the same); both passed
(runs/runs.rst, Release 1.2).

Open:

- The 100 MHz anti-windup revision misses setup by 0.001 ns (run 110) on the
  base's worst path, from `frame_ready` to `u_stream.frame_data[15]`, which
  keeps +0.015 ns in the base: the path's cells are the base's, and the mean
  clock arrival at ss from which the port budgets count is 15 ps later in the
  revision (4.267 against 4.252 ns in the hand-off's search for its reference
  register). The clock wires are the base's, but the revision's new wires run
  beside them and add 0.42 pF to the clock nets on the flow's extraction, so
  the registers' clock arrives 12 ps later on average (up to 46 ps in lane 1's
  integrator). Keeping the change's wires off the tracks beside the clock
  wires was not tried. It draws 117.33 mW, 0.03 mW
  above release 1.5's revision's 117.3 mW; its base drew 116.70 mW, where a
  trial's base with another scan chain head drew 115.92 mW (runs/runs.rst,
  Taps, inverters and chain heads). The power at this level moves by up to
  0.8 mW between layouts that differ in a few spare or scan cells.
- The 80 MHz and three-lane revisions draw 91.103 and 68.841 mW against
  release 1.5's revisions' 92.0 and 69.4 mW.
- Power with the engine running exceeds the goal at all six levels
  (signoff/pending); its recovery is deferred.
- The ECO's outcome moves with every base: on this work's trial bases it met
  shorts with held nets, spare pins without a way in, step nets on met4 whose
  branch found no old pin or that break the antenna rule once their driver
  moves, far spares, state gates of their own, and nets of the base that the
  change loads over the slew limit; each is mended in the flow, where runs 109
  to 111 made all three revisions, and the next base may show another.
- The ECO's finish judges the nets of the base that the change loads on the
  flow's extraction, which read 5% above sign-off's on two nets of the
  three-lane revision (1.033 against 0.981 ns) and 1% below it on one of the
  100 MHz revision (1.169 against 1.178 ns).
- The table reset testbench works in zero delay at one timing point, a
  write with both resets, and represents the write data's clock gate by the
  register that it loads; the core reset alone is not covered there.
- In the derivative the output sums and DAC registers stand between x = 1,150
  and 1,800 um, where the three lanes' sums meet, and not at the east end as
  the plan draws them; the east 360 um of the band holds few cells. Timing
  meets with +0.78 ns, so the placement was kept (design review, L1).
- The derivative's power limit of 67.0 mW is the four-lane goal scaled by the
  lane count and rounded up from 66.75 mW.
- The bench sizes its amplitude history for 16 channel addresses at every
  lane count, because the simulator mis-indexes an array of queues whose size
  is not a power of two.
- The 100 MHz base closes with +0.015 ns of setup slack at sign-off (run 110),
  on the paths from `frame_ready` to the stream's registers. Those
  registers take their clock through a clkbuf_8 of their own on each leaf,
  0.24 to 0.34 ns after their leaf's other sinks, which makes them the latest
  port registers (+346 ps from the mean at ss in run 110), keeps them off the
  scan chains' heads, and leaves the paths from them
  to the frame pins +0.51 ns on the flow's extraction (run 97). Without the buffers the
  same paths missed by 0.10 ns (run 92): they take about 1.7 ns through ten
  cells after the port buffer and 0.67 ns of setup, and about 0.4 ns of their
  budget goes to the derates on the clock's insertion. Holding the registers
  in a block beside the pins, or keeping 0.25 ns more in hand at them in the
  repairs, did not help in trials.
- The ECO's route pass lets through the faults that its router reports
  between a branch and the held net that it joins, and those whose only source
  is that held net or a branch (but for spacing faults of a branch), which are
  one net once spliced; the spliced layout is judged by the finish's design
  rule check and by sign-off's DRC, both clean in run 20. Its antenna count is only reported, since held nets whose pins a
  branch took read as open there; the finish's antenna check on the spliced
  layout found none.
- The splice keeps the old met1 over a lost pin where the old met4 joins its
  net only through it. The pin's new net may then find no way in, and the route
  pass stops; at a placement density of 0.55 that happened, so the base stays
  at 0.40, which costs about 1.7 mW.
- The ECO's route pass moves a branch to its next old pin when the router
  reports a spacing fault on that branch alone. A base on which no old pin of
  a net serves stops the route pass. It routes again held neighbours of a
  spare pin that it finds no way into, or of a fault that it cannot clear,
  only where they carry no met4 and are no clock, supply or branch's net;
  with such a neighbour it stops.
- The spare plan follows this change's mapping; a later fix of a few tens of
  gates has the general groups and repeater sites, whose kinds are the common
  gates, buffers, delay cells and inverters. The plan's spare flops at the
  ADC and DAC ports take clock tree branches out to the die's edges, part of
  the plan's 1.07 mW of clock power.
- Release 1.2's review asked for the lane's synthesis unit to be given the
  flat design's placed times at its ports. Synthesis takes a kept unit's port
  times only from a record that its own earlier run wrote, so this was not
  done. The path read again lies inside the unit, register to register, where
  port times do not bound it; in run 20 the unit's worst setup path has
  +0.558 ns and the design's worst lie outside it (+0.386 ns at sign-off).
- The clock tree is shallower than release 1.2's but its slow-corner skew is
  417 ps (390), inside its bound.
- The held wiring check compares wiring statement by statement. A tool that
  wrote the same wires in other statements would fail it, which has not
  happened: the held nets' entries are copied from the start's DEF text.
- All SRAM timing and power is an estimate, because the SRAMs have typical-only
  views (derated 10%).
- IR drop is fed over every met5 strap of the block. It was not analysed with
  feeds only at the chip's bumps.
- The hand-off timing models leave out the path exceptions with `-through` or
  `-to`, which makes them slightly tighter than the block.
- The anti-windup rule awaits approval after the cryogenic tests, so both
  revisions are delivered and the chip can take either.

The RTL is frozen at commit cbfdd26 (see the specification, RTL freeze), after
the freeze of a63ba9e was reopened once for power. Synthesis changed once more
at commit ba76253 (the lane's synthesis unit built once), with the RTL as it
was: 36,157 cells and 378,049 um2 of standard cells after synthesis, and a die of 2,733.6 x 1,822.4 um (4.982
mm2), unchanged. The freeze was reopened for the 100 MHz grade in the frame
stream alone (commit 056da61), which both grades take, and synthesis now runs
at high effort: 35,051 cells at 80 MHz and 38,232 at 100 MHz after synthesis.
Coverage is in CI from freeze on, and met sign-off's bar of
90% of lines and of branches in run 20.

Mutants: in runs 30 and 31 the bases of both grades catch 29 of 30 (19 of 20 in
control logic), with survivors 21 and 93. Sign-off's bars are met in run 20 on both revisions (29 of 30 caught
on each; in control logic 18 of 20 on the base and 19 of 20 on the revision,
against a bar of 14). The reports list survivors 21 and 93 on both, the same
changes as in releases 1.1 and 1.2, and on the base also 107, which the
revision's run sets aside by its own rule (a change only of a RAM's idle pins,
unused reads or order of words, or of scan mode) and redraws, as both
revisions' runs did in release 1.2.

Run 7 also left the register port's core acknowledge without its reset
alive (mutant 13). With that mutant a core reset leaves the acknowledge up
while the request is up, so a request that the core had acknowledged but the
front had not yet sampled completes with the value read before the reset. The
interface asks for the request to be performed again after the reset. The
`reset_core` run now times one request, repeats it at the same clock phases
and asserts the reset between the core's acknowledge and the front's first
sample of it, which catches the mutant.

The two survivors were each read against the RTL, and no test at the ports
can tell them from the design:

- 21: the timebase's period count steps at the end of slot 2 instead of slot 3
  (`slot[0]` inverted in `slot == 2'd3`). It is one ahead only during slot 3,
  and its readers (the window step in slot 2 and the carry load in slot 0)
  see the same value. A stop holds it and the next alignment clears it, as in
  the design.
- 93: the window length is loaded in every cycle of a window's last sample
  (`window_step` stuck at 1 for `window_k`). It then takes `DECIM.K`, the
  value that the next window step loads anyway. Nothing reads it early: the
  frame takes its length in the cycle after the step that starts the last
  sample, before the first early load, and the rounding half is used only in a
  window's first sample, which is never its last because `DECIM.K` is at
  least 4.

They are listed here as known weaknesses of the mutant set, not as caught.
Mutant 107, a survivor on the base in run 20 and set aside by sign-off on the
revision, was also read against the RTL: lane 1's
`amplitude_valid` stuck at 1, which only enables the decimator's sums. They
then also load before the first integrator result after a start, and while
stopped. The first sample's results reach the decimator in cycles a + 8 to
a + 11 (a is the aligning cycle), which are exactly the cycles in which window
0's first-sample flag is set, so each channel's first real update restarts its
sum from the rounding half. A frame word reads a sum only after that channel's
update in the window's last sample, and no frame is written while stopped, so
every frame is the same.

The block is one flat level, so flat timing across a hierarchy has nothing to
judge.

## Test command

```
bash .ci/run
```

It runs the steps of `make ci`: sign-off's function checks on the RTL of each
revision (lock, design description, every testbench run, coverage and the
mutants; the anti-windup revision's on the patched copy), the flow through
placement with the floorplan and scan checks (the floorplan check is also
seen to fail on a copy with one macro turned), equivalence of the placed
netlist with the RTL, sign-off's early checks on the placed design, the
four-state reset check, the 100 MHz grade's flow through placement with
its floorplan and scan checks and its early checks, and for the three-lane
derivative its function checks, its flow through placement with the
floorplan and scan checks, its equivalence and its early checks. It closes
with a line counting passed and failed steps. On a clean checkout of commit
9fd12e0, with an empty HOME, it passed all twelve steps in 14 minutes at 8
threads, beside three sign-off runs, and on one of commit 74bdf30 in 15
minutes 30 seconds, beside the last release runs.

Every target takes `GRADE=100` for the 100 MHz grade, which builds in
build/flow100 and build/eco100 and writes its run records with a `_100`
suffix, and `LEVEL=witney_dan_lanes3` for the three-lane derivative, which
builds in build/flow_lanes3 and build/eco_lanes3 with a `_lanes3` suffix;
`GRADE=80` is the default. `make net-lengths` writes
runs/net_lengths_lanes3.txt (for the derivative), the net-length models'
estimates of the loop's long nets on the floorplan against their routed wire.

`make signoff` rebuilds the design to GDS and runs the whole sign-off, then
the project's own checks: the scan shift simulation of the final netlist, the
four-state reset check, the floorplan and scan targets on the final layout,
and the clock report (skew and insertion delay). It then does the same for the
anti-windup revision: the patched RTL and bench, the ECO on the routed base
(`make eco`, which also runs the ECO netlist's scan shift and its equivalence
with the patched RTL), and that revision's whole sign-off and own checks, the
held wiring check and the mask list among them. It runs outside CI and took 62 minutes at 8
threads in run 16, 51 minutes in run 18 and 80 minutes in run 20, about 20
minutes of each sign-off in DRC and, since release 1.3, about 25 minutes in
the two mask comparisons.

`make handoff` writes the hand-off views of both revisions, each into a
`handoff` folder of its own: GDS, abstract LEF, SPEF for each corner, a
Liberty model for each corner and mode, the netlists with and without supply
pins, a stand-alone SDC for each mode and the pin list. It checks that the
LEF's pins equal the netlist's ports, that the pin list equals the base's
floorplan, and that each SDC reads alone in OpenSTA. doc/integration.rst has
the notes for placing the block on the chip.

`make worst-paths` writes runs/worst_paths.txt, the three worst setup and
hold paths of the final database in short form, each named by its structure,
and the worst setup slack of the integrator step and of the output sums. It
times sign-off's own extraction when that is newer than the database.
`make eco-worst-paths` writes the same for the anti-windup revision to
runs/worst_paths_eco.txt.

`make eco-held-wiring` compares the anti-windup revision's supply wiring on
every layer and the wiring of every clock net with the base's, and `make
eco-held-wiring-self-test` sees it fail on copies with one met4 strap and one
clock wire moved; `make signoff` runs both.

`make eco-masks` compares the two revisions' GDS layer by layer (a KLayout
XOR, scripts/mask_diff.py), lists every layer and datatype with its count of
differing shapes, and fails if any layer below the contact to met1 differs;
`make eco-masks-self-test` sees it fail on a copy of the revision's GDS with
one cell moved by a site. `make signoff` runs both (about 12 minutes each).

`make eco-change-paths` writes runs/change_paths_eco.txt, the slack of the
anti-windup change's paths in the revision, and `make power-units` splits
sign-off's power of the base, over the specification's window with the engine
running, by unit and kind (scripts/power_units.py), with the SRAMs' figures of
the specification apart from their Liberty energy.

Other targets: `make placed`, `make picture`, `make readme-picture`,
`make scan-shift` (the scan
shift simulation through every chain of the placed netlist, about 3 minutes),
`make scan-self-test` (the same check seen to fail on a broken chain), and
`make versions`.

## Tools

The project needs the installed `signoff` command, which is its sign-off:
only SIGNOFF PASS is signed off. The synthesis, place-and-route, simulation
and equivalence tools are named only under tools/, whose README gives their
versions and which tool runs each step. The flow also uses OpenROAD (for
pictures), Verilator and KLayout, and the sky130A kit in `$PDK_ROOT`. The
README's picture needs KLayout's Python module (`klayout`) in `python3`.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | the RTL, one module per file |
| tb/ | reference model, testbench, scan shift testbench |
| doc/ | specification, interface, design review |
| constraints/ | SDC by mode |
| flow/ | stage scripts and settings of the layout flow |
| scripts/ | the project's own checks and small utilities |
| signoff/ | sign-off configuration and the locked limits |
| tools/ | tool command lines, synthesis script, versions |
| runs/ | run table and run records |
