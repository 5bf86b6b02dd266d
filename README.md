# Witney-DAN

Witney-DAN is the digital active nulling engine for one SQUID of a
frequency-multiplexed bolometer readout chip, in sky130 (sky130_fd_sc_hd). It
takes one 14-bit ADC sample every fourth cycle of an 80 MHz clock, demodulates
it at each of 16 channel carriers (four lanes of four channels), integrates
the error into a nuller amplitude per channel, and sends two 16-bit DAC words
per sample: the carrier comb and the nuller comb. Decimated amplitudes leave
through a 32-bit frame stream, and a four-phase register port on a separate
25 MHz clock configures the engine. The block is closed flat with eight SRAMs
(a sine table and a frame buffer per lane).

![Routed layout: tables and frame buffers in two alternating rows, lanes in the band between](doc/layout.png)

The picture is the routed layout, made by `make readme-picture` from the final
DEF. It shows the eight macros, the standard-cell rows in two shades (N and FS)
and the signal wires on met2 (blue), met3 (green) and met4 (orange). The power
grid is left out because it would cover every wire at this scale.
runs/routed.png shows the routed layout of run 7, made by `make routed-picture`.

## Targets and results

Setup is at ss_100C_1v60 and hold at ff_n40C_1v95, with 5% OCV (10% on the
SRAMs, which have a typical view only, so every SRAM path, and the SRAMs'
power, are estimates) and the specification's clock uncertainties. Every
figure below is from run 7 (runs/runs.rst), a `make signoff` on a clean
checkout of commit 2da097a, whose sign-off gave SIGNOFF PASS.

| Target | Limit | Measured |
|---|---|---|
| Setup, func and shift, three corners | slack not negative at 12.5 ns | +0.833 ns |
| Hold, func and shift, three corners | slack not negative | +0.110 ns |
| Latency, ADC pin to DAC pin | at most 13 cycles | 11 cycles (`FIGURE latency_cycles 11`) |
| Cycles per sample | at most 4.0 | 4.0 (9,596 cycles for 2,399 DAC words) |
| Static IR drop, each rail | at most 2% | 0.15% (2.4 mV) at 99.4 mW |
| Slew, capacitance, fanout, port buffers | Liberty's and the SDC's limits | all met |
| Clocks at port registers | sign-off's bound | passed, port skew 341 ps |
| DRC, LVS, antennas, routing | clean | clean, 0 router violations |
| Cells | about 35,000 planned | 36,681 after synthesis, 47,388 placed without taps |
| Starting utilization | 45% | 46.3% at floorplan |
| Outline | width 1.5 times height, height an odd multiple of 27.2 um | 2,733.6 x 1,822.4 um (67 x 27.2 um) |
| Signals on met1 to met4 | no signal above met4 | met1 to met4 only |

The clock report of the same run gives a `clk_core` insertion delay of 4.03
to 4.51 ns at the slow corner (skew 477 ps) and 1.46 to 1.61 ns at the fast
corner (skew 150 ps).

## Status

Not signed off at the current commit. Run 7 (commit 2da097a) gave SIGNOFF
PASS on the base revision, and the figures above are its own. Since then the
floorplan changed (run 8: a 155.5 um channel above the south pins, pins 0.92
um apart under it), which took global routing from 12 tracks of overflow to
none, the routed repair from four rounds to one, and the slow-corner
`clk_core` skew from 477 ps to 258 ps (typical 107 ps, fast 69 ps). A whole
sign-off of run 8 was stopped after its first 26 checks had passed (DRC, LVS
and the record check had not run), and was not run again before this commit.
runs/signoff.csv still holds run 7's figures, so sign-off's record check will
fail on the next run until it is run with `--record`.

The anti-windup revision (witney_dan_eco) is built: a patch of the RTL and the
bench in eco/, and a scripted ECO on the routed base (`make eco`, flow/eco.tcl)
that adds 85 cells and moves none (run 9). Its netlist is proved equal to the
patched RTL, the scan shift passes through every chain, and the floorplan
check passes. Its function checks (lock, design, bench, coverage and mutants)
pass and run in CI. Its whole sign-off (`make signoff` runs both revisions) has
not been run, so the revision is not signed off either, and release 1.0 is not
made.

Open:

- A whole `make signoff SIGNOFF_FLAGS=--record` of both revisions on a clean
  checkout.
- The ECO's [frozen] table holds met5 and via4 of the grid, not met4, because
  the ECO's signal wiring changes on met4, which also carries the grid's
  north-south straps. The router also rejogged a few segments of four clock
  leaf nets, which the clock tree check (cells, places and sinks) does not see.
- Hand-off views of the revision were checked only on a stand-in copy of the
  base; the integration notes still give run 7's clock figures.

The RTL is frozen at commit a63ba9e (see the specification, RTL freeze):
36,681 cells and 383,176 um2 of standard cells after synthesis, and a die of
2,733.6 x 1,822.4 um (4.982 mm2). Coverage is in CI from freeze on, and met
sign-off's bar of 90% of lines and of branches in run 7.

Mutants: sign-off's bars are met (29 of 30 caught, and 18 of 20 in control
logic). Run 7 also left the register port's core acknowledge without its reset
alive. With that mutant a core reset leaves the acknowledge up while the
request is up, so a request that the core had acknowledged but the front had
not yet sampled completes with the value read before the reset. The interface
asks for the request to be performed again after the reset. The `reset_core`
run now times one request, repeats it at the same clock phases and asserts the
reset between the core's acknowledge and the front's first sample of it, which
catches the mutant.

The three survivors were each read against the RTL, and no test at the ports
can tell them from the design:

- The timebase's period count steps at the end of slot 2 instead of slot 3
  (`slot[0]` inverted in `slot == 2'd3`). It is one ahead only during slot 3,
  and its readers (the window step in slot 2 and the carry load in slot 0)
  see the same value. A stop holds it and the next alignment clears it, as in
  the design.
- The window length is loaded in every cycle of a window's last sample
  (`window_step` stuck at 1 for `window_k`). It then takes `DECIM.K`, the
  value that the next window step loads anyway. Nothing reads it early: the
  frame takes its length in the cycle after the step that starts the last
  sample, before the first early load, and the rounding half is used only in a
  window's first sample, which is never its last because `DECIM.K` is at
  least 4.
- Lane 1's `amplitude_valid` is stuck at 1, and it only enables the
  decimator's sums. They then also load before the first integrator result
  after a start, and while stopped. The first sample's results reach the
  decimator in cycles a + 8 to a + 11 (a is the aligning cycle), which are
  exactly the cycles in which window 0's first-sample flag is set, so each
  channel's first real update restarts its sum from the rounding half. A frame
  word reads a sum only after that channel's update in the window's last
  sample, and no frame is written while stopped, so every frame is the same.

They are listed here as known weaknesses of the mutant set, not as caught.

The block is one flat level, so flat timing across a hierarchy has nothing to
judge.

## Test command

```
bash .ci/run
```

It runs the steps of `make ci`: sign-off's function checks on the RTL (lock,
design description, every testbench run, coverage and the mutants), the flow through
placement with the floorplan and scan checks (the floorplan check is also
seen to fail on a copy with one macro turned), equivalence of the placed
netlist with the RTL, sign-off's early checks on the placed design, and the
four-state reset check. It closes with a line counting passed and failed
steps, and takes about 8 to 10 minutes at 8 threads.

`make signoff` rebuilds the design to GDS and runs the whole sign-off, then
the project's own checks: the scan shift simulation of the final netlist, the
four-state reset check, the floorplan and scan targets on the final layout,
and the clock report (skew and insertion delay). It runs outside CI and takes
about an hour, most of it in DRC.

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
