Witney-DAN integration notes
============================

These notes are for placing four Witney-DAN engines on the readout chip. The
ports, registers and protocols are in the interface specification
(Witney-DAN interface), and the function in the specification.

Placement
---------

The engines stand in a column between the ADC and DAC columns, each with its
south edge facing the digital spine. Neighbours meet north edge to north edge,
so every second copy is mirrored about its north edge. The north edge carries
no pins.

The outline follows from the synthesized area at 45% utilization, with the
width 1.5 times the height and the height an odd multiple of 27.2 um. The
floorplan script derives it at every build and prints the derivation. At the
time of writing it is 2,733.6 um by 1,822.4 um (67 strap units), and it will
be fixed at RTL freeze.

Pins
----

Signal pins are on met3 on the west and east edges and on met2 on the south
edge. ``flow/pin_order.tcl`` fixes their order, and the flow writes the
placed pin list (edge, port, layer, position) to ``witney_dan.pins`` in its
build folder.

.. list-table::
   :header-rows: 1

   * - Edge
     - Order
   * - west, south to north
     - ``adc_valid``, ``adc_data[0]`` to ``adc_data[13]``
   * - east, south to north
     - ``dac_strobe``, ``dac_nuller[0:15]``, ``dac_carrier[0:15]``
   * - south, west to east
     - register port, ``rst_cfg_n``, ``clk_cfg``, ``clk_core``,
       ``rst_core_n``, frame stream, ``test_mode``, ``scan_en``, ``scan_in``,
       ``scan_out``

Power
-----

``VPWR`` and ``VGND`` are block pins on met5. The engine's met5 straps lie on
the chip's pattern: the two nets alternate 54.4 um apart, 3.2 um wide, with
the first ``VPWR`` centred 27.2 um above the south edge. The strap line on the
north edge belongs to the chip and is drawn by neither engine, so a mirrored
neighbour meets the same net on that line. The chip's grid feeds the engine
through these straps. The specification's 2% static drop is for the engine's
own grid, and the chip's grid above it adds its own share.

Signals use met1 to met4 only, so met5 above the engine is free for the chip
apart from the straps.

Clocks and resets
-----------------

``clk_core`` (80 MHz) and ``clk_cfg`` (25 MHz) are asynchronous to each other.
Both are balanced inside the engine. Port budgets count from the mean clock
arrival at the registers, so the chip's clock tree needs to account for that
latency at each engine. The figures of both revisions are under `Figures of
the two revisions`_.

Each reset must be held low for at least 200 ns with both clocks running.
Two rules bind the logic next to the engine:

* The register-port requester must drop ``cfg_req`` while ``rst_cfg_n`` is
  low.
* The serializer must discard its partial frame when the engine's
  ``rst_core_n`` is asserted, and take the next word as word 0 of a new frame.

Test
----

Every flop is on one of eight scan chains. Chains 0 to 6 run on ``clk_core``
and chain 7 on ``clk_cfg``. In shift mode ``scan_en`` and ``test_mode`` are
1 and both clocks run at 20 MHz. ``test_mode`` bypasses the reset
synchronizers, so the reset pins act on the flops directly.

Speed grades
------------

The engine comes in two speed grades, with ``clk_core`` at 80 MHz (12.5 ns)
or at 100 MHz (10 ns, for an ADC at 25 MSPS). Both are built from the same
RTL and have the same outline, ports, pin order, pin positions and met5
straps, so the chip's floorplan, routing and power grid take either one
unchanged. Each grade has its own layout, netlist, timing views and SDC, and
each comes in both revisions, so the chip chooses one of four deliveries:

.. list-table::
   :header-rows: 1

   * - Grade
     - Revision
     - Sign-off level
     - Hand-off folder
   * - 80 MHz
     - base
     - ``witney_dan``
     - ``build/flow/handoff``
   * - 80 MHz
     - anti-windup
     - ``witney_dan_eco``
     - ``build/eco/handoff``
   * - 100 MHz
     - base
     - ``witney_dan_100``
     - ``build/flow100/handoff``
   * - 100 MHz
     - anti-windup
     - ``witney_dan_eco_100``
     - ``build/eco100/handoff``

The file names inside each folder are the same (``witney_dan.gds``,
``witney_dan_func.sdc`` and so on), and the top module is ``witney_dan`` in
all four. The chip takes the grade by its views and the revision by its
metal masks, as under `Revisions`_: the two revisions of one grade share
every layer below the contact to met1, but the two grades share none, since
each grade has its own placement. ``make handoff GRADE=100`` writes the
100 MHz grade's views, and ``make handoff`` the 80 MHz grade's.

The port budgets outside the engine are the same in ns in both grades (see
`Timing at the ports`_), because they are the neighbours' and the chip's
wires. At 100 MHz the frame stream keeps about 2.8 ns inside the engine in
each direction, so the chip must meet the 6.8 ns budget at the frame stream's
neighbour exactly as at 80 MHz. The crossings and the reset release are
bounded by one ``clk_core`` period, 10 ns in the 100 MHz grade. The 100 MHz
grade draws more power, about in proportion to the clock, so the chip's
power budget and grid should take that grade's figures where it may be
used.

All four levels were signed off from one commit in runs 39 and 40
(runs/runs.rst, Release 1.4). Their figures, from sign-off and the project's
clock report:

.. list-table::
   :header-rows: 1

   * - Figure
     - 80 MHz base
     - 80 MHz anti-windup
     - 100 MHz base
     - 100 MHz anti-windup
   * - ``clk_core`` latency (skew), ss_100C_1v60
     - 3.351 to 3.622 ns (271 ps)
     - 3.352 to 3.631 ns (278 ps)
     - 3.200 to 3.610 ns (409 ps)
     - 3.201 to 3.612 ns (411 ps)
   * - Setup, hold slack
     - +0.719, +0.136 ns
     - +0.705, +0.134 ns
     - +0.056, +0.129 ns
     - +0.052, +0.129 ns
   * - Power, whole workload
     - 79.8 mW (estimate)
     - 80.1 mW (estimate)
     - 100.4 mW (estimate)
     - 100.8 mW (estimate)
   * - Power with the engine running (sign-off's window; goals 89.0 and 111.0 mW, not met)
     - 91.7 mW (estimate)
     - 92.0 mW (estimate)
     - 116.9 mW (estimate)
     - 117.3 mW (estimate)
   * - Static IR drop, worst rail, at the running power
     - 0.15% (2.4 mV) (estimate)
     - 0.15% (2.4 mV) (estimate)
     - 0.19% (3.0 mV, estimate)
     - 0.19% (3.0 mV) (estimate)

Within a grade, the chip takes either revision by the masks from mcon to met4
alone: the revision's cells, fill, macros, clock tree and power grid are its
base's, and so are via4 and met5. Across grades nothing is shared
below the pins, so a chip that may take either grade keeps the grade's GDS
whole. Release 1.3's figures below remain those of the earlier delivered
pair, at 80 MHz.

Three-lane derivative
---------------------

For a chip that reads 12 bolometers per SQUID, the derivative
``witney_dan_lanes3`` has three lanes (12 channels) in a smaller outline. Its
ports, pin order, pin spacing, pin layers, clocks, modes and port budgets are
the engine's at 80 MHz, so the chip's wiring to it is the same. Every
hand-off view names the block ``witney_dan_lanes3`` (the GDS top cell, the LEF
macro, the Liberty cell, the netlist module and the SPEF design), so one chip
library can hold both blocks. Their GDS files share 513 structure names, the
kit's cells and the SRAMs' among them, each with the same contents in both.
``make handoff LEVEL=witney_dan_lanes3`` writes the views of both revisions
into ``build/flow_lanes3/handoff`` and ``build/eco_lanes3/handoff``, with the
file names taken from the cell name.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``witney_dan``, 80 MHz
     - ``witney_dan_lanes3``
   * - Outline
     - 2,733.6 um by 1,822.4 um (67 units of 27.2 um)
     - 2,407.2 um by 1,604.8 um (59 units)
   * - West pins (``adc_*``), pin centres
     - y = 878.22 to 944.86 um
     - y = 759.90 to 826.54 um
   * - East pins (``dac_*``)
     - y = 835.38 to 987.70 um
     - y = 717.06 to 869.38 um
   * - South pins, 136 at 0.92 um
     - x = 1,304.79 to 1,428.99 um
     - x = 756.47 to 880.67 um
   * - met5 straps
     - 33 across the die
     - 29 across the die
   * - Power, whole workload / running window (base)
     - 79.8 / 91.7 mW
     - 61.3 / 69.1 mW
   * - Static IR drop, worst rail, at the running power (base)
     - 0.15% (2.4 mV)
     - 0.13% (2.1 mV)

The side pins are centred on the band between the macro rows and the south
pins under the pin channel between lanes 0 and 1, so their positions along
the edges follow the outline. The met5 straps keep the chip's pitch and
offset: ``VPWR`` and ``VGND`` alternate 54.4 um apart, 3.2 um wide, with the
first ``VPWR`` centred 27.2 um above the south edge. With 59 units the line on
the north edge is the chip's ``VGND`` line, as it is for the engine, so
derivatives abut north edge to north edge with one copy mirrored, and a
derivative may face an engine across that edge as well. The grid, the supply
pins on met5 and the 2% drop limit are those of the engine, with each table
at 5 mW and each frame buffer at 1 mW. The figures above are sign-off's
estimates from run 46 (runs/runs.rst, Release 1.5), the drop at the running
power from run 51 (runs/runs.rst, Running power after release 1.5); the anti-windup revision draws 61.5 mW over
the whole workload and 69.4 mW with the engine running, with the same drop.

Timing at the ports
-------------------

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget outside the engine
   * - ``adc_*``
     - 4.4 ns input delay on ``clk_core``
   * - ``dac_*``
     - 5.0 ns output delay on ``clk_core``
   * - ``frame_*``
     - 6.8 ns in and out on ``clk_core``
   * - ``cfg_*``
     - 18 ns in and out on ``clk_cfg``

Every port is timed with a ``sky130_fd_sc_hd__buf_4`` driver and a 20 fF
load. Every output comes straight from a register.

Revisions
---------

Two revisions are delivered. The base revision clamps each integrator only at
its own limit. When the previous nuller DAC word clipped, the anti-windup
revision also holds each component of a channel's integrator exactly when the
step would grow its I or Q magnitude, and takes every other step, including
one that crosses zero and ends with a magnitude no larger than before (the
specification's Anti-windup revision section). The anti-windup rule still awaits approval after the cryogenic
tests.

The anti-windup revision is a metal-only change of the base. Every gate,
flop and buffer of the change is a spare cell of the base (the
specification's Spare cells section): no cell is added, removed, moved or
resized, and fill, the macros, the clock trees' cells and wiring and the
power grid are the base's. The ECO routes only the nets that it creates or
whose pins it changes, on met1 to met4, so via4 and met5 are the base's too.

The revision's masks are checked by a layer-by-layer XOR of the two
revisions' GDS (``make eco-masks``), which fails on any difference below the
contact to met1 and was seen to fail on a copy of the revision's GDS with one
cell moved by a site. On the present bases the revisions of runs 109 to 111
differ from their bases in mcon, met1, via, met2, via2, met3, via3 and met4
alone (runs/masks_run109.txt to runs/masks_run111.txt); release 1.5's revisions
differ in mcon to met3 alone (runs/masks_run46.txt to runs/masks_run48.txt).

The chip therefore takes either revision by its metal masks alone: the base
layers (wells, diffusion, implants, poly, licon1 and li1) are made once for
both, and the masks mcon, met1, via, met2, via2, met3, via3 and met4 are those
of the revision chosen; via4 and met5 are common. Each revision's GDS is
complete, so a chip-level merge takes one or the other whole, and their DRC
and LVS were run on each.

The ports, pins and pin order are the same in both revisions, so the chip
can take either one without changing its own floorplan or routing. The
hand-off check holds each revision's pin list, read from its own routed
database, to the list that the base's floorplan wrote. Any pin that differs
in edge, layer or position fails the hand-off.

Figures of the two revisions
----------------------------

The figures below come from the bases of runs 109 to 111, laid out from commit
42e52db with the growth test's taps and the hold groups' inverters (runs/runs.rst,
Taps, inverters and chain heads). They are not a release: the three bases meet
every target but power with the engine running, and so do the 80 MHz and
three-lane anti-windup revisions, while the 100 MHz revision misses setup by
0.001 ns on one path of the base and its power figure (the README's Targets and
results). Until every revision is signed off, the chip takes release 1.5, whose
revisions hold by the first rule. Latency is taken from the clock port to each
register's clock pin, midway between early and late, and skew is the spread
over all registers of the clock (the project's clock report, on the flow's
extraction). Power and IR drop are sign-off's own.

.. list-table::
   :header-rows: 1

   * - Figure
     - 80 MHz base (run 109)
     - 100 MHz base (run 110)
     - Three-lane base (run 111)
   * - ``clk_core`` latency (skew), ss_100C_1v60
     - 3.120 to 3.716 ns (596 ps)
     - 3.991 to 4.598 ns (608 ps)
     - 3.497 to 3.848 ns (351 ps)
   * - ``clk_core`` latency (skew), tt_025C_1v80
     - 1.716 to 2.017 ns (301 ps)
     - 2.197 to 2.532 ns (335 ps)
     - 1.914 to 2.098 ns (184 ps)
   * - ``clk_core`` latency (skew), ff_n40C_1v95
     - 1.138 to 1.331 ns (193 ps)
     - 1.451 to 1.654 ns (203 ps)
     - 1.260 to 1.380 ns (119 ps)
   * - ``clk_core`` port registers, farthest from the mean, ss / tt / ff
     - -166 / -88 / -59 ps
     - +346 / +205 / +122 ps
     - -154 / -79 / -48 ps
   * - SRAM clock pins, from the register mean at ss
     - -489 to +106 ps
     - -150 to +253 ps
     - -194 to +49 ps
   * - ``clk_cfg`` mean latency (skew), ss / tt / ff
     - 0.986 ns (5 ps) / 0.544 ns (8 ps) / 0.366 ns (8 ps)
     - 1.407 ns (29 ps) / 0.765 ns (9 ps) / 0.510 ns (9 ps)
     - 1.128 ns (15 ps) / 0.626 ns (11 ps) / 0.421 ns (9 ps)
   * - Power with the engine running (the locked window)
     - 90.6 mW (estimate)
     - 116.7 mW (estimate)
     - 68.4 mW (estimate)
   * - Static IR drop, worst rail
     - 0.15% (2.4 mV, estimate)
     - 0.19% (3.0 mV, estimate)
     - 0.13% (2.1 mV, estimate)

At 100 MHz the 50 registers that ``frame_ready`` reaches take their clock
through a buffer of their own on each leaf (the specification's Floorplan
section), so they are the latest of the port registers, up to +346 ps from the
mean at ss, and the clock's skew at ss is 608 ps. Sign-off's clocks check
passed with them (run 110).

The chip's power budget should take the running figure above, and not a
figure over the whole workload, which includes the table and channel set-up
over the register port, when the engine is stopped and the tables' ports
rest. Since release 1.5 the locked limits set sign-off's window with the
engine running, so the running figure is sign-off's own power figure and the
static IR drop is taken at it (runs/runs.rst, Running power after release
1.5).

The ECO adds no clock buffer and leaves the tree's cells and wiring as they
were: its clip flag flops are spare flops of the base, on the leaves that the
base gave them.

Every SRAM port's clock passes a clock gate of its own, enabled by the port's
select, so a chip-level power analysis should take the SRAM clock pins as
toggling only in the cycles in which their ports are selected.

Power and IR drop are estimates because the SRAMs have a typical view only.
The IR drop is the engine's own grid fed over every met5 strap, and the
chip's grid adds its own share.

Hand-off views
--------------

``make handoff`` writes each revision's views into a folder of its own:
``handoff`` in the base's build folder and in the ECO's build folder. Every
file is written from that revision's routed database or copied from its
final outputs, and the two folders hold the same file names.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``witney_dan.gds``
     - layout
   * - ``witney_dan.lef``
     - abstract, with signal pins and the met5 supply pins
   * - ``witney_dan.v``, ``witney_dan_pg.v``
     - routed netlist without fill, and with supply pins for LVS
   * - ``witney_dan_CORNER.spef``
     - extracted parasitics, largest RC at ss and smallest at ff
   * - ``witney_dan_func.sdc``, ``witney_dan_shift.sdc``
     - constraints of the two modes, standing alone
   * - ``witney_dan_func_CORNER.lib``, ``witney_dan_shift_CORNER.lib``
     - timing model of each mode
   * - ``witney_dan.pins``
     - placed pin list (edge, port, layer, position)

The derivative's files carry its cell name instead (``witney_dan_lanes3.gds``
and so on). CORNER is ``ss_100C_1v60``, ``tt_025C_1v80`` or ``ff_n40C_1v95``. Each
SPEF, each timing model and each mode's SDC is written in a session of its
own.

Delivered constraints
---------------------

The design's own constraints source a file of port budgets that is common to
both modes, and that file uses sign-off's helper to time the ports from the
mean clock arrival. Neither can be read at the chip. The hand-off therefore
resolves the reference on each revision's layout and delivers one file per
mode that needs nothing else:

* The common file is written inline in place of its ``source`` line.
* The helper is no longer sourced. For each clock, the register whose clock
  pin lies nearest the mean arrival at all three corners is found with the
  layout's parasitics, and the port budgets name it as their reference:

  .. code-block:: tcl

     set outside [list -clock clk_core -reference_pin [get_pins {gen_lane\[1\].u_lane.u_demod.product_i\[17\]$_DFF_P_/CLK}]]

* ``set_propagated_clock [all_clocks]`` is added, because the reference
  only counts with the built clock trees.

The register is chosen again for every revision and every build, so its name
may differ between them. On run 109's build the 80 MHz base chose
``gen_lane[3].u_lane.u_decimator.gen_channel[2].value_q[16]`` for ``clk_core``
(3.484 ns at ss, against 3.482 ns) and ``u_cfg_front.hold_wdata[25]`` for
``clk_cfg`` (0.985 ns, against 0.986 ns). On run 110's build the 100 MHz base
chose ``gen_lane[3].u_lane.u_synth.nuller_sum[3]`` (4.253 ns, against 4.252
ns) and ``u_cfg_front.cfg_rdata[4]`` (1.405 ns, against 1.407 ns). On run
111's build the three-lane base chose
``gen_lane[0].u_lane.u_decimator.gen_channel[3].value_i[25]`` (3.685 ns,
against 3.684 ns) and ``u_cfg_front.cfg_rdata[30]`` (1.128 ns, the mean).
Each revision's hand-off on those builds wrote its 16 views and its checks
passed, the anti-windup revisions' too, although the 100 MHz revision does not
pass sign-off, and no revision of this work is released, so none is for a
chip. The driving cells stay in the delivered SDC.

``make handoff`` reads each delivered SDC alone in OpenSTA, from inside the
hand-off folder, against the delivered netlist, the kit's slow Liberty and
the SRAM views. Any warning or error while reading fails the hand-off. The
same check fails on the design's own functional SDC, which sources a file
that the hand-off folder lacks (``make handoff-sdc-check-fails``).

Timing models
-------------

The timing models are written from the delivered SDC of their mode with the
``set_driving_cell`` lines removed, because the model would count the driver
into every arc and the chip adds its own. Each corner's model is written in
a session with that corner alone, since a session with several corners gives
the fast model the slow clock-to-output.

A model holds arcs, not clock periods, so the shift models time the 20 MHz
shift only with the chip's own shift SDC. In the shift mode ``test_mode``
bypasses the reset synchronizers, and the arcs of ``rst_core_n`` and
``rst_cfg_n`` are therefore the ones that differ between the two models. The
functional inputs keep their arcs in the shift model, because the kit's scan
flops check their data input whatever the scan enable. At 50 ns these arcs
leave wide margins. Path exceptions with ``-through`` or ``-to`` are left out
of the models, which makes them slightly tighter than the block.

