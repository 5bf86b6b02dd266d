# Witney-DAN settings after placement, by stage

# Spare cells (the specification's Spare cells section)
# The anti-windup change is built from spares alone, so the base holds every gate, flop
# and buffer that its mapping (flow/change_map.tcl, flow/eco.tcl) needs, with a margin,
# and a general set for fixes that nobody foresaw. Each group has tie cells of its own;
# inputs are tied, outputs open, flops on clk_core and outside the scan chains.
#
# Change groups, from the mapping of the change onto each lane (flow/change_map.tcl):
# - at the least crowded place near the centre of each component's error drivers, the
#   growth test (flow/change_map.tcl): its 180 gates wired among themselves, with the
#   signals that the change joins tied, and a buffer on each of its tie cells;
# - at the centre of each cluster of four of a component's current registers, a gate
#   group: an and2 for each of those current bits with the flag, from a buffer of the
#   group, wired alike;
# - beside the driver of each error bit that the test reads, a tap (below);
# - at the centre of the gates of each half of a component's 24 step values, by place,
#   two a22o of drive 4 that hold and pass the half's twelve bits, the inverters that
#   give them the test's carry and holds inverted, a buffer, and a buffer on the group's
#   tie cell;
# - beside each cluster of two of those gates, an a22o for each bit, which passes the
#   step value or, where the component holds, its current value, one more, and a buffer
#   on the group's tie cell;
# - at the centre of the lane's current registers, the clip flag's flop and the buffer of
#   drive 8 that carries the flag, one more of each gate of the change, buffers and delay
#   cells.
# The test's gates are of drive 2 where they drive other gates of the test, and its
# outputs of drive 4: with half adders, xor3 and or4 gates of drive 1 and no gating, the
# test took 7.6 ns at the slow corner, the revisions missed setup by 2.5 to 4.5 ns, and
# the tests, their inputs' repeaters and the isolation buffers of the current bits,
# switching with the data while the flag stood clear, drew 1.8 of the 80 MHz revision's
# 3.2 mW above its base (runs 97 to 99). A mux2i of drive 4 reached 1.24 ns of slew on a
# hold group's twelve step gates, where an a22o of drive 4 stays under 0.5 ns.
set spares(growth_masters) {
  buf sky130_fd_sc_hd__buf_2 nand2 sky130_fd_sc_hd__nand2_2 nor2 sky130_fd_sc_hd__nor2_2
  nor2b sky130_fd_sc_hd__nor2b_2 nand2b sky130_fd_sc_hd__nand2b_2
  xnor2 sky130_fd_sc_hd__xnor2_2 nand4 sky130_fd_sc_hd__nand4_2 nand4b sky130_fd_sc_hd__nand4b_2
  nor3 sky130_fd_sc_hd__nor3_2 a21oi sky130_fd_sc_hd__a21oi_2 o21ai sky130_fd_sc_hd__o21ai_2
  a21o sky130_fd_sc_hd__a21o_2 or2 sky130_fd_sc_hd__or2_2 or4 sky130_fd_sc_hd__or4_1
  and2 sky130_fd_sc_hd__and2_2 and3 sky130_fd_sc_hd__and3_2
}
set spares(compare_cells) {}
set spares(compare_anchor) sky130_fd_sc_hd__buf_4
# Each hold group inverts the carry and the two holds beside its a22o gates: from
# inverting gates of drive 4 in the test, whose pull-up is weak, the inverses reached
# 0.92 to 1.03 ns of slew at those inputs over 150 to 320 um (runs 104 and 105).
set spares(hold_cells) {
  sky130_fd_sc_hd__a22o_4 2
  sky130_fd_sc_hd__inv_2 3
  sky130_fd_sc_hd__buf_4 1
}
# The step gates are a22o of drive 2, which draw half the power of drive 4 at the same
# delay on a step value's loads: of drive 4 they drew 0.32 mW at 80 MHz while the nuller
# did not clip (trial on run 98's base). Where the growth tests stood among them, the
# router found no way into 30 to 60 of their inputs; the tests now stand by the error
# drivers.
set spares(step_cells) {
  sky130_fd_sc_hd__a22o_2 3
}
# Beside the gates of a component's state values that take gates of their own (the
# specification's Spare cells section), two a22o for each such value, one that holds it and
# one for its held value and run, one more, an inverter and two buffers
set spares(state_value_cell) sky130_fd_sc_hd__a22o_2
set spares(state_cells) {
  sky130_fd_sc_hd__inv_2 1
  sky130_fd_sc_hd__buf_4 2
}
set spares(lane_cells) {
  sky130_fd_sc_hd__nand3_1 1
  sky130_fd_sc_hd__nor2_1 1
  sky130_fd_sc_hd__xor2_1 1
  sky130_fd_sc_hd__xnor2_1 1
  sky130_fd_sc_hd__o21ai_1 1
  sky130_fd_sc_hd__a22o_1 1
  sky130_fd_sc_hd__nand2_1 2
  sky130_fd_sc_hd__inv_1 2
  sky130_fd_sc_hd__a21oi_1 1
  sky130_fd_sc_hd__or2_1 1
  sky130_fd_sc_hd__mux2_1 1
  sky130_fd_sc_hd__buf_2 4
  sky130_fd_sc_hd__buf_4 2
  sky130_fd_sc_hd__buf_8 1
  sky130_fd_sc_hd__dlygate4sd3_1 2
}
set spares(lane_flops) {
  sky130_fd_sc_hd__sdfrtp_1 1
  sky130_fd_sc_hd__sdfxtp_1 1
}
# Each change group holds a spare antenna diode too. The ECO joins it to a net of the base
# that loses its other loads near a pin, where that pin's held wiring alone breaks the
# antenna rule.
set spares(change_diode) sky130_fd_sc_hd__diode_2
# The clip flag group, at the centre of the three registers that each lane's clip flag
# copy reads (the output's clip flag and DAC load, the register port's run bit): a flop
# with a mux, a nand and an inverter in front for each lane, one spare set more, and
# buffers to start the flag's long nets to the lanes
set spares(flag_lane_cells) {
  sky130_fd_sc_hd__mux2_1 1
  sky130_fd_sc_hd__nand2_1 1
  sky130_fd_sc_hd__inv_1 1
}
set spares(flag_cells) {
  sky130_fd_sc_hd__buf_4 4
  sky130_fd_sc_hd__buf_2 2
  sky130_fd_sc_hd__dlygate4sd3_1 2
}
set spares(flag_lane_flops) {
  sky130_fd_sc_hd__sdfrtp_1 1
}
# General groups for fixes that nobody foresaw, a few tens of gates in all, beside the
# register port, the frame stream, each lane's decimator and phase generator, and the
# ADC and DAC ports
set spares(general_cells) {
  sky130_fd_sc_hd__nand2_1 2
  sky130_fd_sc_hd__nor2_1 2
  sky130_fd_sc_hd__and2_1 1
  sky130_fd_sc_hd__or2_1 1
  sky130_fd_sc_hd__xnor2_1 1
  sky130_fd_sc_hd__a21oi_1 1
  sky130_fd_sc_hd__o21ai_1 1
  sky130_fd_sc_hd__inv_1 2
  sky130_fd_sc_hd__mux2_1 1
  sky130_fd_sc_hd__buf_2 1
  sky130_fd_sc_hd__buf_4 1
  sky130_fd_sc_hd__dlygate4sd3_1 1
}
set spares(general_flops) {
  sky130_fd_sc_hd__sdfrtp_1 1
  sky130_fd_sc_hd__sdfxtp_1 1
}
# Registers (RTL names, glob) whose centre places each general group, then the groups
# of every lane, by the registers' names inside the lane
set spares(general_groups) {
  regs {u_regs.* u_cfg_core.*}
  cfg {u_cfg_front.*}
  stream {u_stream.*}
}
set spares(lane_general_groups) {
  dec u_decimator.*
  phase u_phase.*
}
# Groups beside the cells that the ADC inputs drive and that drive the DAC outputs
set spares(port_groups) {
  adc {adc_*}
  dac {dac_*}
}
# Repeater sites: a square grid over the core, with a few buffers, a delay cell and an
# inverter at the centre of the cells of each square that holds logic, so that a long
# net of a change, such as a lane's clip flag from the output sums, finds a buffer every
# pitch along its way, and a hold repair finds a delay cell nearby. The ECO's new nets run
# on met1 to met3 alone, where the edit's repair buffers every 200 um.
set spares(repeater_cells) {
  sky130_fd_sc_hd__buf_4 1
  sky130_fd_sc_hd__buf_2 1
  sky130_fd_sc_hd__dlygate4sd3_1 1
  sky130_fd_sc_hd__inv_2 1
}
set spares(repeater_pitch) 120.0
# A square holds logic if this many cells stand in it.
set spares(repeater_min_cells) 60
set spares(tie_cell) sky130_fd_sc_hd__conb_1
# Tied pins on each tie cell, at most
set spares(tie_pins) 12
set spares(prefix) spare
# Spares stand in a block this wide, in microns, before legalization.
set spares(block_width) 40.0
# Three free sites beside every spare keep room for legalization around it.
set spares(padding) 3
# The growth tests' groups stand in a wider block with more free sites beside each
# spare: with three sites in a block 40 um wide, the ECO's router, on met1 to met3
# among the base's wires, left 60 to 329 faults, most of them in those groups, at every
# level, and with eight sites in a block 80 um wide it found no way into 22 to 40 pins.
set spares(compare_padding) 10
set spares(compare_block_width) 60.0
# The test's gates that the change does not join keep two free sites on each side.
set spares(compare_inner_padding) 2
# A growth test stands at the least crowded place within this distance of the centre of
# its inputs (um), where each step of 20 um away counts as much as this many cells in its
# square
set spares(compare_search) 120.0
set spares(compare_distance_cells) 8
# The step gates' a22o spares stand beside the growth tests, among whose wiring the router
# found no way into 25 to 49 of their inputs with three free sites beside each, so they
# keep six.
set spares(step_padding) 6
# A tap beside the driver of each error bit that a growth test reads: an and2 of drive 4
# with the flag, which carries the bit the 100 to 250 um to the test, so that the error
# net, a net of the base's adder, gains one input and no wire, and the long wire stands
# still while the nuller does not clip. Taken straight from the error nets, the test's
# wire cost the 100 MHz revision's adder paths 0.33 ns at a gate of drive 4 (run 104);
# behind buffers that switched with the errors, the 80 MHz revision drew 92.34 mW. A
# buffer of drive 8 at the centre of each component's error drivers brings the taps the
# flag.
set spares(tap_cells) {
  sky130_fd_sc_hd__and2_4 1
}
set spares(tap_flag_cells) {
  sky130_fd_sc_hd__buf_8 1
}
# The error bits' drivers keep their size, and at 100 MHz are of drive 2 at least, since
# each carries its tap's input: an o21ai_0 and its tap took 1.2 ns there.
set spares(error_drive) [dict get {witney_dan 0 witney_dan_100 2 witney_dan_lanes3 0} $::env(LEVEL)]

# Clock tree
# Registers on port paths must lie within 2% of the period (250 ps on clk_core) of the
# mean arrival. A bound of 150 ps on the tree leaves room for routing, but balances every
# gated branch to it. At 80 MHz a bound of 250 ps took about 1 mW off the tree with the
# engine running and left the port registers within 156 ps (trial on the 80 MHz grade),
# and the 100 MHz grade keeps 150 ps.
set cts(max_skew) [dict get {witney_dan 0.25 witney_dan_100 0.15 witney_dan_lanes3 0.25} $::env(LEVEL)]
set cts(root_buffer) sky130_fd_sc_hd__clkbuf_16
set cts(buffers) {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
# Clock pins may see 150 ps of slew at the typical corner, and slews at the slow corner
# run about 1.6 times larger. An aim of 250 ps at the slow corner gave 151 ps at the
# typical one, so we aim at 200 ps. The 80 MHz levels aim at 220 ps, which took 0.3 mW
# off the tree (fewer, fuller leaves) and kept the typical slew under 150 ps.
set cts(max_slew) [dict get {witney_dan 0.22 witney_dan_100 0.20 witney_dan_lanes3 0.22} $::env(LEVEL)]
# The clock buffer that the registers behind frame_ready take on each leaf, by level
# (flow/cts.tcl); none at 80 MHz, where the stream has about 5.3 ns inside the block
set cts(stream_buffer) [dict get {witney_dan {} witney_dan_100 sky130_fd_sc_hd__clkbuf_8 witney_dan_lanes3 {}} $::env(LEVEL)]
# The placement spreads the registers thinly, so a leaf cluster 60 um across held
# only three of them and the tree took 2,100 buffers. At 120 um it takes 1,240.
set cts(cluster_size) 30
set cts(cluster_diameter) 120.0
# Each SRAM clock pin gets a buffer of its own, which drives the wire from the leaf to the pin.
set cts(macro_buffer) sky130_fd_sc_hd__clkbuf_8
# Leaves whose buffer lies within this many microns of an SRAM clock pin may serve it.
set cts(macro_reach) 150.0
# Only the trunk gets double spacing, because the channels between the macros are full.
set cts(ndr) root_only
# Clock trunks stay off met1 and met2, which carry the cell pins.
set cts(trunk_layers) met3-met4
# A hold margin of 0.15 ns at the fast corner has held hold at sign-off on large
# sky130 blocks. Here it left 0.11 ns after routing and extraction.
set cts(hold_margin) 0.15
set cts(setup_margin) 0.05

# Global route
# Capacity cuts: met1 and met2 lose most to cell pins and their access, met3 and
# met4 little. With 0.45 on met1 the south pin channel overflowed by 173 tracks,
# and with 0.3 by 14, each on an edge that still has free tracks.
set route(adjustment) {met1 0.30 met2 0.30 met3 0.10 met4 0.10}
set route(congestion_iterations) 100

# Antennas
set route(diode) sky130_fd_sc_hd__diode_2
# Repair on the global routes keeps 30% below the allowed ratios, which has cleared
# the antenna faults of large sky130 blocks.
set route(antenna_margin) 30
# The SRAM LEFs state no gate area on their inputs, so nets into them would pass the
# antenna check unprotected. Their masters and the LEF copies for sign-off get this much.
set route(sram_gate_area) 0.06

# Detailed route
set route(end_iteration) 64
# A route still short of clean after two hours is not converging.
set route(time_limit) 7200

# Repair on the routed wires
# Sign-off's own extraction and timer read slews up to 9% above the flow's on the same
# wires (1.24 against 1.14 ns) and loads up to 3% above, so the repair keeps 15% and 10% in hand.
set route(repair_slew_margin) 15
set route(repair_cap_margin) 10
# Setup repair on the routed wires aims this far above zero, because the flow's extraction
# read 0.15 ns below sign-off's on the worst path of run 20 (+0.23 against +0.386 ns).
set route(repair_setup_margin) 0.05
# The repair weighs period against cell area. At its default price it stopped the 100 MHz
# grade's stream paths from frame_ready at -0.23 ns on the routed wires, reporting that
# further steps gained less than they cost, with 394% of the cell area still free in the
# core. Cell area counts for little here, so 1% of the period is worth 20% of area.
set route(repair_period_price) 20
# Drive strengths that an input port's buffer may take where its paths miss setup after
# that repair (flow/route_repair.tcl)
set route(port_buffer_sizes) {6 8 12 16}
# Nets that a round adds can be led round the south pin channel again. Four rounds
# cleared the last of them, and two more are kept in reserve.
set route(repair_rounds) 6
# A net whose routed wire is longer than this many times its pins' span, plus 20 um, and
# longer than this many microns is routed again alone before a round's extraction. On the
# 100 MHz grade (run 83) detailed routing led six nets 1.5 to 2.4 mm round the south pin
# channel, where their pins lie 215 to 418 um apart, and one of them kept 1.17 ns of slew
# that the repair could not mend. Routed again alone they took 240 to 450 um.
set route(detour_ratio) 3.0
set route(detour_length) 1000

# Finish
# Fill cells only, because decap cells added after routing can break spacing to the wires.
set finish(fillers) {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
