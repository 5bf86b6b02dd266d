# Witney-DAN flow settings, by stage

# Floorplan
# Starting utilization, cells and macros over the core
set floorplan(utilization) 0.45
# The engine stack between the ADC and DAC columns sets a width of 1.5 times the height.
set floorplan(aspect) 1.5
# The chip's met5 pattern repeats every 54.4 um, so an odd multiple of half of it
# reflects the pattern onto itself across the north edge.
set floorplan(height_unit) 27.2
# The outline frozen with the RTL, by lane count: with four lanes 67 units (1,822.4 um)
# gave 46.3% at freeze, against 43.7% at 69 units. Empty lets the floorplan derive the
# height again.
set floorplan(frozen_height_units) [dict get {4 67 3 59} $::env(LANES)]
# Core margins of two rows top and bottom and 12 sites at the sides keep the rails
# clear of the pins and put the core on the row and site grid.
set floorplan(margin_y) 5.44
set floorplan(margin_x) 5.52
# Tables stand 40 um below the north edge for the port 1 read registers.
set floorplan(north_channel) 40.0
# Frame buffers stand as far above the south edge, for the stream and register port.
set floorplan(south_channel) 40.0
# Channels beside a macro face with pins carry its address lines. At 60 um and over they routed.
set floorplan(min_channel) 60.0
# Rows are cut this far around every macro, which keeps cells off the pin faces.
set floorplan(halo) 10.0
# The kit's latch-up rule asks for a tap every 15 um along each well.
set floorplan(tap_distance) 14.0
set floorplan(tap_cell) sky130_fd_sc_hd__tapvpwrvgnd_1
# The south row channel above the south pins carries every pin net north into the band,
# and must hold at least this width (derived in the specification's floorplan section).
set floorplan(min_pin_channel) 130.0
# Channels narrower than this between macros of one row get a soft blockage.
set floorplan(block_channels_below) 200.0
# Pins sit on met3 at the west and east edges and on met2 at the south edge.
set floorplan(pin_layer_side) met3
set floorplan(pin_layer_south) met2
# Side pins stand seven met3 tracks apart. South pins stand two met2 tracks apart, so that
# the whole south cluster lies under its channel.
set floorplan(pin_pitch_side) 4.76
set floorplan(pin_pitch_south) 0.92

# Power grid
# Rails on met1 follow the rows.
set pdn(rail_width) 0.48
# met4 straps cover the standard cells. Pairs every 27.2 um keep any rail within 14 um of a strap.
set pdn(met4_width) 1.6
set pdn(met4_pitch) 27.2
# met5 follows the chip's straps exactly. Fed only at its west and east ends, one strap
# carrying its share of the placed design's 92 mW drops about 10 mV (0.6%) at the middle.
set pdn(met5_width) 3.2
set pdn(met5_step) 54.4
set pdn(met5_first_vpwr) 27.2

# Placement
# At 0.65 the cells packed into one block in the middle of the band. At 0.40 the lanes spread
# west to east towards their tables and setup gained 0.3 ns. At 0.30 the lanes mixed again.
# At 0.55 the registers lay closer (the clock tree took 1,206 buffers and 198 mm of wire
# against 1,541 and 225 mm, for 1.7 mW less), but the anti-windup ECO could not route its
# changed nets among the held wiring: pins of the loads that it moves and of its spares had
# no way in past the denser met1. 0.40 stays.
set place(density) 0.40
# Cells are padded by one site on each side to leave room for repair buffers.
set place(padding) 1
# Signals stay on met1 to met4, with met5 left to the grid.
set place(min_layer) met1
set place(max_layer) met4

# Scan
set scan(chains) 8
# Chain 7 holds the clk_cfg flops, chains 0 to 6 the clk_core flops.
set scan(cfg_chain) 7
# No chain starts on a register behind frame_ready where the clock tree gives those a
# buffer of their own (the 100 MHz grade, flow/cts.tcl): their clock comes late, and at a
# chain's head the hold repair put 1.75 ns of delay cells after scan_in[4], whose path to
# the flop then missed setup in the functional mode by 0.016 ns at sign-off.
set scan(late_heads) [dict get {witney_dan 0 witney_dan_100 1 witney_dan_lanes3 0} $::env(LEVEL)]
# Bands of the path through a column, in um, inside which flops are grouped by clock gate.
# About half a column wide, so a group's stitches stay within a square of that size.
set scan(band) 200.0
# Each scan_in port gets one buffer, as every other input has from synthesis.
set scan(port_buffer) sky130_fd_sc_hd__buf_2
# scan_en reaches every flop, so it gets a tree of buffers with this fanout at most.
set scan(enable_fanout) 24

# Repair
# The SRAM pins need a steep edge, so repair keeps 20% in hand on slew and load.
set repair(slew_margin) 20
set repair(cap_margin) 20
# A port's outside driver is a buf_4 and may see little wire, and a buffer of the same
# strength at the pin drives the long way into the core.
set repair(port_buffer) sky130_fd_sc_hd__buf_4
# Setup repair is left out while the worst slack stands this far above its margin: 2% of
# the clk_core period, the amount by which the estimate after the clock tree fell short of
# sign-off's slack in release 1.1 (+0.63 against +0.88 ns).
set repair(setup_guard) 0.25
# The anti-windup revision adds an a22o after each step value of the integrators, about
# 0.5 ns with its wires at the slow corner, so the repairs keep that much more in hand at
# the integrators' registers (flow/common.tcl), on top of the SDC's setup uncertainty. On
# the 80 MHz base without it the revision missed the integrator step by 0.67 ns with a mux
# in that place. With 0.75 the bases drew 92.6 mW at 80 MHz and 117.2 mW at 100 MHz,
# over their running-power figures (trials on the bases of runs 97 and 98).
set repair(change_reserve) 0.5
set repair(setup_uncertainty) 0.375
