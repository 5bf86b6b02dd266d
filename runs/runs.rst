Runs
====

One row per run that decided something. Setup figures are at ss_100C_1v60
and hold at ff_n40C_1v95, with 5% OCV, 10% on the SRAMs and the clock
uncertainties. Before the clock tree the clocks are ideal. Area is standard
cell area without taps. A dash means the stage did not produce the figure.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - clk_core WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - 1
     - cf5ed15
     - synthesis, three and four lanes
     - +0.05 (estimate)
     - 0
     - -
     - -
     - -
     - 293,156 / 384,372
     - `Lane count`_
   * - 2
     - cf5ed15
     - placed, three lanes
     - +1.17
     - 0
     - +0.05
     - -
     - -
     - 364,602
     - `Placement density`_
   * - 3
     - a423f43
     - placed, four lanes, crossings check
     - +1.15
     - 0
     - +0.08
     - -
     - -
     - 481,395
     - `Crossing of the table write data`_
   * - 4
     - abbef9d
     - placed, four lanes
     - +1.30
     - 0
     - +0.08
     - -
     - -
     - 481,963
     - this table
   * - 5
     - a63ba9e
     - placed, four lanes, CI steps
     - +1.08
     - 0
     - +0.02
     - -
     - -
     - 479,375
     - `Synchronous clear of CARRIER and CHCTRL`_
   * - 6
     - d3501dc
     - routed, GDS, whole sign-off
     - +0.61 (sign-off)
     - 0
     - +0.10 (sign-off)
     - 44 tracks after repair, at the south pins
     - 0 (router), DRC and LVS pass
     - 501,380
     - `First whole sign-off`_
   * - 7
     - 2da097a
     - routed, GDS, whole sign-off from a clean checkout
     - +0.833 (sign-off)
     - 0
     - +0.110 (sign-off)
     - 12 tracks after repair, at the south pins
     - 0 (router), DRC and LVS pass
     - 507,559
     - `Sign-off pass`_
   * - 8
     - 9580a86
     - routed, GDS, sign-off stopped before the decks
     - +0.76 (flow)
     - 0
     - +0.13 (flow)
     - 0 (14 gcell edges over the adjusted capacity, all with free tracks)
     - 0 (router)
     - see `South pin channel and clock skew`_
     - `South pin channel and clock skew`_
   * - 9
     - 714af9c
     - anti-windup ECO on run 8, GDS
     - +0.76 (flow)
     - 0
     - +0.13 (flow)
     - 0
     - 0 (router)
     - 85 cells added
     - `Anti-windup ECO`_
   * - 10
     - e53689a
     - both revisions to GDS, whole sign-off of each
     - +0.883
     - 0
     - +0.136
     - 0 (14 gcell edges over the adjusted capacity, all with free tracks)
     - 0
     - 505,864
     - `Clean sign-off and the revision's equivalence`_
   * - 11
     - 100cce3
     - both revisions to GDS, whole sign-off of each
     - +0.883
     - 0
     - +0.136
     - 0 (as run 10)
     - 0
     - 505,864
     - `Release sign-off of both revisions`_
   * - 12
     - 2897245
     - anti-windup ECO on its changed nets alone, on run 11's base, GDS and
       whole sign-off of the revision
     - +0.882
     - 0
     - +0.136
     - 0 (as run 10)
     - 0
     - 506,735
     - `The anti-windup ECO on its changed nets alone`_
   * - 13
     - 621e7b1
     - both revisions to GDS, whole sign-off of each
     - +0.883
     - 0
     - +0.136
     - 0 (as run 10)
     - 0
     - 505,864
     - `The anti-windup ECO on its changed nets alone`_
   * - 14
     - 54d2b0e
     - release 1.1 rebuilt on this machine, both revisions to GDS, whole
       sign-off of each
     - +0.883
     - 0
     - +0.136
     - 0 (as run 10)
     - 0
     - 505,864
     - `Power recovery`_
   * - 15
     - 12425d0
     - power changes with placement at 0.55: base to GDS and whole sign-off;
       the revision's ECO stopped in its trim pass
     - +0.791
     - 0
     - +0.116
     - 0
     - 0
     - 498,304
     - `Power recovery`_
   * - 16
     - b13d70d
     - power changes with placement at 0.40 and the ECO reworked: both
       revisions to GDS, whole sign-off of each
     - +0.537
     - 0
     - +0.107
     - 0
     - 0
     - 506,700
     - `Power recovery`_

Lane count
----------

The first synthesis of the full RTL, with registers kept as written, counted
28,267 cells (5,992 flops) with three lanes and 36,950 (7,833 flops) with
four. The plan asks for the lane count that comes nearer 35,000 cells, so
``LANES`` became 4: 1,950 over the target against 6,733 under. The floorplan
took the plan's four-lane arrangement, two rows of alternating tables and
frame buffers.

.. list-table::
   :header-rows: 1

   * - Lanes
     - Cells
     - Flops
     - Area with macros (um2)
   * - 3
     - 28,267
     - 5,992
     - 1,718,858
   * - 4
     - 36,950
     - 7,833
     - 2,285,376

Placement density
-----------------

At a target density of 0.65 the placer packed all logic into one block in
the middle of the band, so the lanes lost their west-to-east order under
their macros. At 0.30 the lanes mixed. At 0.40 the lanes spread in order
(median flop x of lanes 0 to 2 at 588, 1,167 and 1,447 um with three lanes),
so 0.40 was kept. Timing met at all three (three lanes, clk_core WNS +1.17 ns
at 0.40). Not checked: routability at global route, which these placements
never reached.

Crossing of the table write data
--------------------------------

Sign-off's crossings check, run alone on the placed four-lane design, failed
one item of eight::

  FAIL qualified/u_cfg_front.hold_write: gen_lane[0].u_lane.u_table.p0_wdata[0]
  takes u_cfg_front.hold_wdata with no select, enable or clock gate that
  follows from a listed synchroniser out of clk_cfg ... and 125 more

The table's write-data flops loaded the register port's held word every
cycle. The value was used only with a table write, but the structure did not
show it. The flops now load only on a table write, whose enable comes from
the synchronized request. Run 4 is the same flow after that fix: 100 cells
more after synthesis (37,050), and placed timing unchanged within noise
(+1.30 ns). The crossings check has not been run again on it yet.

Synchronous clear of CARRIER and CHCTRL
---------------------------------------

The testbench's combined-reset run, started from a random state, failed::

  ERROR t=3123000 core cycle 250: register 0x102 reads 0x0000cb74, expected 0x00000000

CARRIER and CHCTRL sat behind clock gates that stay closed in reset, with an
asynchronous reset. A power-up already at zero gives no falling edge, so in
simulation these flops kept their random start values. Both now take the
synchronous clear, like FREQ and CAL. Every bench run passed afterwards, and
the CI steps ran clean at this commit in 7 minutes 40 seconds.

The synthesized count fell to 36,689 cells. The floorplan script then chose 67
strap units of height (46.3% at floorplan) instead of 69 (43.7%), because the
two lie almost equally far from 45%. The outline is therefore not yet stable
against small changes of area, and is to be fixed at RTL freeze.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 4
     - Run 5
   * - Cells after synthesis
     - 37,050
     - 36,689
   * - Die (um)
     - 2,815.2 x 1,876.8
     - 2,733.6 x 1,822.4
   * - Placed utilization
     - 45.5%
     - 48.3%
   * - clk_core WNS (ns)
     - +1.30
     - +1.08
   * - clk_core hold (ns)
     - +0.08
     - +0.02

First whole sign-off
--------------------

The first run through clock trees, routing and the GDS, with the whole
sign-off on it. The router ended with no violations and the antenna check
with none. Sign-off passed 25 checks, among them slack in both modes at all
three corners (setup +0.614 ns, hold +0.102 ns), clocks, crossings,
equivalence, the RTL comparison, DRC (48 minutes) and LVS. It failed five.
The report's lines are in runs/signoff_run6.txt.

.. list-table::
   :header-rows: 1

   * - Check
     - Cause
     - Fix
   * - gatesim (final netlist), power, ir
     - The testbench required ``scan_out`` to read zero in the functional
       mode. The chains are stitched in the layout, so on the final netlist
       ``scan_out`` carries each chain's last flop.
     - The check was removed from the testbench (commit cca369d). Power and
       IR drop were not computed, since the workload run failed first.
   * - electrical
     - Eleven pins over the 1 ns slew limit at the slow corner, on a long net
       of the stream's queue, two load buffers, the ``scan_en`` tree and the
       port net of ``cfg_addr[6]``. Twelve input ports reach logic with no
       port buffer.
     - Open, worked on in the flow.
   * - record
     - runs/signoff.csv had no row yet.
     - A later whole run with ``--record``.

The clock report of this run gave a ``clk_core`` skew of 278 ps at the slow
corner (latency 3.66 to 3.94 ns), 143 ps at typical and 102 ps at fast, with
the registers on port paths within 101 ps of the mean. ``clk_cfg`` has 87
registers and 11 ps of skew. Every SRAM clock pin lay within 231 ps of the
register mean at the slow corner.

Sign-off pass
-------------

``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit 2da097a
rebuilt the design from the RTL to the GDS and ran the whole sign-off and
the project's own checks in 50 minutes. DRC was the longest check, at 39
minutes. The verdict was
SIGNOFF PASS, with 29 checks passing and frozen, rebuilt, levels, faults and
record not applicable (record wrote runs/signoff.csv, which later runs are
compared with). The report's lines are in runs/signoff_run7.txt, and the
picture of this layout is runs/routed.png (``make routed-picture``).

The changes since run 6 were the testbench's ``scan_out`` check removed, a
buffer beside every port's pin, and a repair stage on the routed wires that
reroutes only the nets it changed, in rounds until nothing is left (four
rounds here).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 6
     - Run 7
   * - Verdict
     - FAIL, 25 passed
     - PASS, 29 passed
   * - Setup slack (ns)
     - +0.614
     - +0.833
   * - Hold slack (ns)
     - +0.102
     - +0.110
   * - Slew misses at ss
     - 11 pins, worst 2.77 ns
     - 0
   * - Ports without buffer
     - 12
     - 0
   * - Power (mW)
     - not computed
     - 99.4 (54.1 of it the macros' stated power)
   * - Static IR drop
     - not computed
     - 0.15% (2.4 mV)
   * - Cell area (um2)
     - 501,380
     - 507,559
   * - Placed cells
     - 46,522
     - 47,388

The IR drop is fed over every met5 strap of the block, which the chip's
straps continue. The clock report gave a ``clk_core`` skew of 477 ps at the
slow corner (latency 4.03 to 4.51 ns), 259 ps at typical and 150 ps at fast,
with registers on port paths within 306 ps of the mean at slow. Sign-off's
own clock check, which allows 300 ps or 2% of the period at port registers
and 500 ps or 3% with macros, passed with a port skew of 341 ps over all port
registers.

The project's own checks that follow in the same target: the scan trace and
the scan shift simulation of the final netlist passed (chains of 1,107 six
times, 1,104 and 87 flops, 15 unused spare flops off the chains), and the
four-state reset check passed. The floorplan and scan target check failed on
the final layout, at two faults of the check itself: it did not follow the
hold delay cells that repair had put on a chain, and it counted the unused
spare flops as flops off every chain. Both were mended, and the mended check
passed on the same final DEF.

South pin channel and clock skew
--------------------------------

Run 7's global routing overflowed at the south-east corner of the lane 1
table, at (1297, 0) um. All 136 south pins stood 4.6 um apart over 621 um,
above a 79 um channel of the south row. The 59 pin nets west of the channel
ran east along the 34 um south channel first, which has about 45 free met3
tracks. The floorplan now gives every south-row channel 60 um except the one
above the pins, which takes the rest (155.5 um), and the pins stand 0.92 um
apart under it (the derivation is in the specification's floorplan section).
A first try at 1.38 um put 11 pins on each side under the macros and still
left an overflow of 2 tracks at the same corner, so the pitch went to 0.92 um.

The clock report of run 7 showed why its skew rose. Its latest sinks were the
317 registers of the south channel (stream queue and the lane 1 table's port 1
read registers), at up to 4.51 ns. Their branch left the root buffer beside
the clk_core pin, went to the tree's centre at (1458, 1253) um, came back
down through the crowded channel on a net of 1,543 um for a 650 um span, and
then took four delay buffers. With the channel open, the root buffer stands in
the band above it at (1410, 421) um, and the south-channel sinks lie between
3.42 and 3.57 ns. The remaining skew is set by gated branches (the latest
registers sit behind the channel register clock gates of lane 1), which the
tree builder balances coarsely.

.. list-table::
   :header-rows: 1

   * - Figure (flow extraction)
     - Run 7 layout
     - Run 8
   * - Global route overflow
     - 611, then 12 tracks
     - 0
   * - Routed repair rounds
     - 4
     - 1 (nothing left to repair)
   * - clk_core skew slow / typical / fast (ps)
     - 477 / 259 / 150
     - 258 / 107 / 69
   * - clk_core mean latency slow / typical / fast (ns)
     - 4.20 / 2.31 / 1.52
     - 3.55 / 1.94 / 1.29
   * - Port registers, farthest from the mean, slow (ps)
     - +306
     - -67
   * - clk_core setup, slow (ns)
     - +0.83 (sign-off)
     - +0.76 (flow)
   * - clk_core hold, fast (ns)
     - +0.11 (sign-off)
     - +0.13 (flow)

A whole sign-off of run 8 was started and stopped after 684 s, to be started
again with ``--record``. By then 26 checks had passed, among them bench,
crossings, equiv, rtl, gatesim, slack, corners, electrical, clocks, placement,
routing, power and ir. DRC, LVS and the record check did not finish, and the
run was not started again before the end of this work, so run 8 is not signed
off. The floorplan check passed on its final DEF after the chain trace was
taught the ``bufinv`` cells that repair puts on long chain links.

Anti-windup ECO
---------------

``make eco`` on run 8's final database: the logic edit with spares, a local
repair, incremental routing of 375 nets, antenna jumpers on 3 nets, fill and
GDS, in about 6 minutes. No tool computes a functional patch, and the changed
registers' whole fan-in cones (every amplitude and state flop of each
integrator) are far over the budget, so the edit adds only the new logic: per
lane the clip flag copy (a renamed spare scan flop with a spare mux in front)
and per component a hold term joined to the existing enable of the
integrator's select. The enable's fan-out is traced to the I and Q registers
and gates that reach both sides are cloned.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells added (the ECO's own count)
     - 85 (64 in the zero tests, 11 clones, 10 repair buffers)
   * - Spares used
     - 48, 4 of them renamed as the flag flops
   * - Cells moved or resized
     - 0
   * - Integrator step setup, slow, before and after (ns)
     - +1.099 / +1.087
   * - Integrator step hold, fast, before and after (ns)
     - +0.277 / +0.308
   * - clk_core skew slow / typical / fast (ps)
     - 260 / 108 / 69
   * - Router violations
     - 0

The scan shift simulation passed on every chain of the ECO netlist, the
equivalence check proved it equal to the patched RTL, and the floorplan check
passed on its DEF. On an earlier start database (run 7's layout) the same
script gave sign-off's figures cells_added 89 and cells_moved 1, and the
frozen, equiv, timing, placement, routing and antenna groups passed. A
first run on run 8 failed the floorplan check, because the flag flops took
the scan enable of their chain neighbour and one branch of the tree reached 25
pins. The flags now take the nearest branch with room.

The same script on run 11's base gave the same cells and wires (its DEF is
byte for byte run 10's). The paths that it touched, before and after, with
sign-off's own extraction of each revision (runs/worst_paths.txt and
runs/worst_paths_eco.txt, from ``make worst-paths`` and ``make
eco-worst-paths`` on run 11):

.. list-table::
   :header-rows: 1

   * - Path, slow corner setup unless named
     - Base
     - Anti-windup
   * - Integrator step (gain shift, accumulate, clamp, hold select), into
       which the hold terms join
     - +1.335 ns
     - +1.326 ns
   * - Output sums into the DAC and nuller clip registers, whose clip feeds
       the flag copies
     - +0.983 ns
     - +0.981 ns
   * - Worst setup of the block (a decimator sum in both)
     - +0.883 ns
     - +0.880 ns
   * - Worst hold of the block, fast corner (scan stitches, lane sums)
     - +0.136 ns
     - +0.136 ns

Sign-off counted 89 cells added (the ECO's 85 and the 4 renamed spare flops,
which it also counts as 4 removed), none moved or resized, and 403 nets
rerouted, against the ECO's own list of 375 nets to route. Its whole
sign-off is run 11 (`Release sign-off of both revisions`_).

Clean sign-off and the revision's equivalence
---------------------------------------------

``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit e53689a
rebuilt both revisions from the RTL to the GDS and signed each off. The base
revision gave SIGNOFF PASS (28 checks passed; lock not applicable, since that
checkout stood apart from the locked limits), with the figures of run 11 below.
The anti-windup revision passed 28 checks and failed one::

    ERROR equiv        5 of 6 items passed, 331 s
            error registers: 7 of 7837 registers' next states are undecided:
            gen_lane[0].u_lane.u_synth.partial_i_low[16], gen_lane[0].u_lane.u_synth.partial_i_low[17],
            gen_lane[0].u_lane.u_synth.partial_i_low[18], gen_lane[3].u_lane.u_synth.partial_q_high[16],
            gen_lane[3].u_lane.u_synth.partial_q_high[17] and 2 more

The seven registers are product bits of the nuller multipliers of lanes 0 and
3, which the ECO does not touch. The ECO netlist keeps the base's multipliers,
but the flat synthesis of the patched RTL, which sign-off takes as the
reference (``files.synth``), had built some of them anew: synthesis is timing
driven, and the patch moved its estimate (0.09 ns of slack in the base, 0.07
ns with the patch, the latest path moving from lane 0's multiplier to lane
1's). Two different multiplier structures are hard to prove equal, and the
proof ran out of its budget at both of its efforts. The flow's own
equivalence step had proved the same ECO netlist equal to the patched RTL.

The fix keeps the base's structure in the reference wherever the patch leaves
an operator as it was. The revision's synthesis now runs the base's synthesis
again with a record of how it built each operator, holds that rerun's netlist
byte for byte equal to the start's, and builds the patched RTL like the record
(``tools/eco_synth.tcl``, ``eco/source.mk``). All 120 operators were built as in
the base, and sign-off's equivalence, run alone on the run 10 layout with
that reference, passed in 31 s. The check that the rerun equals the start was
seen to fail on a start folder holding another netlist. The base's own
synthesis script is unchanged. Run 11 is the whole sign-off after this fix.

Release sign-off of both revisions
----------------------------------

``make signoff SIGNOFF_FLAGS=--record THREADS=8`` on a clean checkout of commit
100cce3, beside the locked limits, rebuilt both revisions from the RTL to the
GDS in 56 minutes and gave::

    SIGNOFF PASS witney_dan: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS witney_dan_eco: 30 passed; not applicable: rebuilt, levels, faults, record

Both verdicts with every check's line are in runs/signoff_run11.txt. The
project's own checks in the same target passed on each revision: the scan
shift simulation through every chain of the final netlist (chains of 1,107
flops six times, 1,104 and 87), the four-state reset check, the floorplan and
scan targets on the final DEF, and the clock report. DRC took 21 minutes of
each sign-off. runs/signoff.csv holds the figures of both revisions.

With those figures committed (commit ca7973f), ``signoff run
signoff/NAME.toml --release`` on run 11's build, from a checkout beside the
locked limits, gave::

    SIGNOFF PASS witney_dan: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS witney_dan_eco: 31 passed; not applicable: rebuilt, levels, faults

The record check passed on both (every figure within 2% of runs/signoff.csv),
as did the lock check. The lines of both release runs are in
runs/release_1.0.txt. DRC took 18 and 19 minutes. ``make handoff`` on the same
build wrote both revisions' views in 2 minutes, and its checks passed on each.

The base revision against run 7, the last earlier sign-off pass. The
floorplan and clock changes between them are in `South pin channel and clock
skew`_; the RTL is the same.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 7
     - Run 11
   * - Global route overflow before detailed routing
     - 12 tracks
     - 0 (14 gcell edges over the adjusted capacity, all with free tracks)
   * - Routed repair rounds
     - 4
     - 1 (nothing to repair)
   * - clk_core skew slow / typical / fast, clock report (ps)
     - 477 / 259 / 150
     - 258 / 107 / 69
   * - clk_core insertion delay at slow (ns)
     - 4.03 to 4.51
     - 3.42 to 3.68
   * - Port skew, sign-off's clocks check (ps)
     - 341
     - 106
   * - Setup slack, worst of both modes and three corners (ns)
     - +0.833
     - +0.883
   * - Hold slack, worst of both modes and three corners (ns)
     - +0.110
     - +0.136
   * - Static IR drop, worst rail
     - 0.15% (2.4 mV)
     - 0.15% (2.4 mV)
   * - Power, sustained workload (mW)
     - 99.4
     - 99.0
   * - Standard cell area (um2)
     - 507,559
     - 505,864
   * - Wire length (um)
     - 3,506,320
     - 3,472,099
   * - Die
     - 2,733.6 x 1,822.4 um
     - the same (sign-off's outline goal passed)

The worst paths of this run, with sign-off's own extraction, are in
runs/worst_paths.txt (``make worst-paths``). The worst setup path is a
decimator sum (+0.883 ns), the worst hold paths are scan stitches and the lane
sums carried to the east edge (+0.136 ns), the integrator's one-cycle step has
+1.335 ns and the output sums +0.983 ns at the slow corner.

The anti-windup revision:

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Anti-windup
   * - Setup slack, worst (ns)
     - +0.883
     - +0.880
   * - Hold slack, worst (ns)
     - +0.136
     - +0.136
   * - Cells added, removed, moved (sign-off's count)
     - -
     - 89, 4, 0 (ECO disturbance 89 of at most 250)
   * - Nets rerouted (sign-off's count)
     - -
     - 403
   * - Standard cell area (um2)
     - 505,864
     - 506,650
   * - Wire length (um)
     - 3,472,099
     - 3,486,177
   * - Power (mW) and static IR drop
     - 99.0, 0.15%
     - 99.2, 0.15%
   * - Latency (cycles) and cycles per sample
     - 11, 4.0
     - 11, 4.0

The anti-windup ECO on its changed nets alone
---------------------------------------------

Release 1.0's ECO destroyed the wiring of the 375 nets that the edit changed
and ran the router over the whole design, which rerouted 403 nets (28
neighbours among them), rejogged four clock leaf nets and changed met4. Run 12
developed the ECO that routes the changed nets alone, on a build folder holding
run 11's base, and run 13 signed both revisions off from a clean checkout.

What was tried, in order, each in a scratch session read from the edit's DEF,
with every other net's wiring made special so that the router holds it:

1. The changed nets given to the router with their old wiring and a layer
   range of met1 to met3 (a preference, not a bound). 48 pins of the new
   cells had no access point: the legalizer had put the cells on free sites
   under the base's met1. With the cells moved clear of held met1 the route
   was clean, and 88 of the 242 changed nets kept all their old wiring, but
   7 nets that carry met4 came out with their met4 split at a new via3 or
   with no met4 at all, and the clip flag net ``u_output.nuller_clip`` took
   met4 for its east-west run.
2. The same, with each changed net's met4 and via3 held as special wiring of
   the net itself. The router did not count those shapes as joining the net,
   and laid met4 of its own over them.
3. The scheme that stands (``flow/eco_route.tcl``): a trim pass cuts back the
   two changed nets with met4 that lost pins (``net1419``, ``net2112``), and
   must leave their met4 and via3 as they were; a route pass routes the new
   nets and the changed nets without met4 with no met4 capacity in global
   routing and met3 as the top layer in detail; and the changed nets with met4
   that only gained pins are held whole, their gained pins joined to one old
   pin of the net by a branch of their own, which the splice adds to the net.
   The branch takes the held net's via onto that pin, and the met1 that lands
   on it, as its own shapes, so that other nets keep clear of them. The
   nearest old pins were often shut in by held wiring, and the pass tries the
   next while the router finds no way in (four tries in run 13).

The first full route of scheme 3 broke the slew limit on three flop outputs
(1.07 to 1.18 ns against 1.0 at the slow corner), whose branches ran 117 to
133 um from the flop to a far zero test. The edit now drives a pin that a net
with met4 gains more than 60 um from its driver through a buffer beside the
driver (15 buffers), which left no slew, capacitance or fanout violation. Long
clip flag nets broke the antenna side-area rule on met2 (684 against 400); the
route pass lays bridges on the routed nets below met4 and routes them again.

The route pass gave the same DEF, byte for byte, at 4 threads in another
build folder as at 8. With the new scheme, sign-off's frozen check on run 12's
layout passed every key, met4 and via3 included, and counted 390 nets
rerouted: the edit's changed nets, 15 of them from the branch buffers. Run 12's
whole sign-off of the revision passed every check but the record, whose
eco_disturbance had been recorded as 89.

The project's held wiring check (``make eco-held-wiring``) compares the supply
wiring on every layer and the wiring of every clock net between the start DEF
and the final DEF. It passed on run 12's layout, failed on release 1.0's ECO
layout (four clock leaf nets, ``clknet_leaf_36_clk_core`` among them, with
3 to 5 statements changed), and failed on copies of the final DEF with one
met4 strap of ``VPWR`` and with one wire of the clock net ``_00513_`` moved
by a site (``make eco-held-wiring-self-test``, in every ``make signoff``).

Run 13 is ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` on a clean
checkout of commit 621e7b1, beside the locked limits. It rebuilt both revisions
from the RTL to the GDS in 47 minutes and gave::

    SIGNOFF PASS witney_dan: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS witney_dan_eco: 30 passed; not applicable: rebuilt, levels, faults, record

Both verdicts with every check's line are in runs/signoff_run13.txt. The
project's own checks passed on both revisions: the scan shift simulation of
each final netlist, the four-state reset check, the floorplan and scan targets
on each final DEF, the clock reports, and on the revision the held wiring check
and its two failing copies. The base's synthesis netlist, sign-off figures and
clock report are those of run 11, and the revision's routed DEF is byte for
byte run 12's. ``make worst-paths``, ``make eco-worst-paths`` and ``make
handoff`` ran on run 13's build; the hand-off checks passed on both revisions.

The revision in release 1.0 (run 11) and now (run 13), sign-off's figures
unless named:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 11
     - Run 13
   * - Nets rerouted
     - 403 (the 375 changed nets and 28 neighbours)
     - 390, the edit's changed nets alone (375 of the patch and 15 of the
       branch buffers)
   * - Layers whose wiring changed, against the start DEF (statements gone
       and new, all nets)
     - met1 to met4, mcon and via to via3 (met4: 33 gone, 77 new; via3: 54
       gone, 121 new)
     - met1 to met3, mcon, via and via2 only
   * - met4 wire length (um)
     - 413,650 (base 412,332)
     - 412,332, as the base
   * - Frozen keys
     - clock_tree, ports, pins, pin_order, outline; layers met5 and via4
     - the same, with placement; layers via3, met4, via4 and met5: all
       passed with 0 changes
   * - Supply and clock wiring (the held wiring check)
     - four clock leaf nets changed
     - equal to the base on every layer
   * - Cells added, removed, moved, resized
     - 89, 4, 0, 0
     - 104, 4, 0, 0 (100 new cells: 85 of the patch and 15 branch buffers;
       4 spares renamed)
   * - ECO disturbance (at most 250)
     - 89
     - 104
   * - Setup, worst (ns)
     - +0.880
     - +0.882
   * - Hold, worst (ns)
     - +0.136
     - +0.136
   * - Integrator step, setup at slow (``make eco-worst-paths``, ns; base
       +1.335)
     - +1.326
     - +1.315
   * - Output sums, setup at slow (ns; base +0.983)
     - +0.981
     - +0.983
   * - clk_core latency and skew against the base, three corners (clock
       report)
     - within 4 ps, skew 260 / 108 / 69 ps
     - within 2 ps, skew 258 / 107 / 69 ps, as the base
   * - Port skew, sign-off's clocks check (ps; base 106)
     - 107
     - 108
   * - DRC, LVS, antennas, routing
     - clean
     - clean
   * - Wire length (um) and standard cell area (um2)
     - 3,486,177 and 506,650
     - 3,489,301 and 506,735
   * - Power (mW) and static IR drop
     - 99.2, 0.15%
     - 99.2, 0.15%
   * - Run time of the ECO stages, synthesized netlist to extracted timing
     - 15 s (edit 4, route 2, finish 9)
     - 36 s (edit 5, restore 2, trim 5, route 17, finish 7)

With run 13's figures committed (commit 55039e2), ``signoff run
signoff/NAME.toml --release`` on run 13's build, from a checkout beside the
locked limits, gave::

    SIGNOFF PASS witney_dan: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS witney_dan_eco: 31 passed; not applicable: rebuilt, levels, faults

The lock and record checks passed on both, and the revision's frozen check
passed all ten keys. DRC took 22 and 24 minutes. The lines of both release
runs are in runs/release_1.1.txt.

The clock report of the revision equals the base's in every register count,
skew and port-register spread, and its latencies differ by 1 ps at typical and
fast and by 2 ps at slow (40 of its 197 lines differ, each by at most those
amounts). The clock wiring, cells and sinks are the base's (held wiring check
and sign-off's clock_tree key), so the difference comes from extraction: in
the clock report's own SPEF, 287 of the 1,528 clock nets gained capacitance
against the base's, at most 4.4 fF (``clknet_leaf_0__00545_``) and 103 fF in
all at slow, from coupling to the ECO's new wires beside them. One lost a
negligible amount.

Power recovery
--------------

The specification now sets a goal of at most 89.0 mW on the workload at
ss_100C_1v60 for both revisions, against 99.0 and 99.2 mW in release 1.1.

Measurement (run 14)
~~~~~~~~~~~~~~~~~~~~

Run 14 is ``make signoff THREADS=8`` on a clean checkout of commit 54d2b0e
(release 1.1), on this machine and without recording. Every figure equals run
13's: 99.03 mW (base) and 99.19 mW (revision), setup +0.883 ns, hold +0.136 ns,
505,864 um2. Every check passed on both revisions but lock, because the locked
limits now carry the power goal. Its power split, base and revision, in mW:

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Revision
   * - Total
     - 99.03
     - 99.19
   * - Internal / switching / leakage
     - 52.56 / 22.06 / 0.41
     - 52.58 / 22.20 / 0.41
   * - Clock / sequential / combinational
     - 11.09 / 15.07 / 18.82
     - 11.10 / 15.14 / 18.89
   * - Macros (the SRAMs' views, 30.06, and the specification's 24.0)
     - 54.06
     - 54.06

``make power-units`` gives sign-off's power by instance per unit. The netlist is
flat and its gates carry no hierarchy, so each gate goes to the units whose
registers, clock gates or SRAMs it feeds, in equal shares; cells that the
layout adds go by their names (repair, hold, port and clock buffers, spares,
diodes). The full tables, each lane's units apart, are
runs/power_units_run14.tsv and runs/power_units_run16.tsv; the rows below, run
14 and run 16 (base), in mW, sum the four lanes where a row is a lane unit:

.. list-table::
   :header-rows: 1

   * - Unit
     - Run 14
     - Run 16
   * - SRAMs, tables (four)
     - 17.75
     - 12.74
   * - SRAMs, frame buffers (four)
     - 12.31
     - 0.20
   * - Clock tree buffers
     - 10.47
     - 10.03
   * - SRAM clock buffers and clock gates
     - 0.30 and 0.32
     - 0.12 and 0.41
   * - Repair buffers (placement, design rules, setup)
     - 6.46
     - 5.19
   * - Hold delay cells, port buffers, antenna buffers, spares
     - 0.02, 0.02, 0.01, 0.04
     - 0.13, 0.02, 0.01, 0.04
   * - Lanes: synthesis
     - 9.62
     - 10.23
   * - Lanes: integrators
     - 4.64
     - 4.85
   * - Lanes: demodulators
     - 3.94
     - 3.99
   * - Lanes: table logic
     - 3.84
     - 3.66
   * - Lanes: decimators
     - 2.45
     - 2.56
   * - Lanes: phase generators
     - 0.82
     - 0.81
   * - Lanes: frame buffer logic, channel registers, the rest
     - 0.33, 0.04, 0.17
     - 0.02, 0.04, 0.16
   * - Lane sums, lanes 0 to 3
     - 6.46, 6.59, 6.42, 6.37
     - 6.46, 6.63, 6.64, 6.57
   * - Frame stream
     - 0.61
     - 0.29
   * - Register port, output sums, timebase and window
     - 0.32, 0.35, 0.17
     - 0.33, 0.35, 0.17
   * - All instances (the total less the specification's 24.0 mW)
     - 75.03
     - 56.40

The reading of the issue holds. Both SRAM views state one energy for each clock
edge, selected or not (13.8 pJ the table, 9.59 pJ the frame buffer), and all
sixteen ports were clocked in every cycle: 30.0 mW. The frame buffers are
written eight words a window and read as frames leave, and the tables' ports
rest while the engine is stopped, as it is through the workload's table and
channel set-up over the register port; gated, the tables' power fell by 28%.

What changed, biggest first
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each change was measured on a development layout (``make backend``, then
``signoff run --only power,slack,electrical,clocks``), each row adding one
change to the row above. Layouts differ by a few tenths of a mW and of a ns
from one another for reasons of their own, so the small steps are within that
noise.

.. list-table::
   :header-rows: 1

   * - Layout
     - Change
     - Power (mW)
     - Setup / hold (ns)
   * - run 14
     - release 1.1
     - 99.03
     - +0.883 / +0.136
   * - A
     - SRAM ports clocked only when selected, and the frame buffer's read
       register, the table's write data and the stream's queue entries behind
       clock gates (RTL, commit 89f5cf0)
     - 81.22
     - +1.005 / +0.130
   * - B
     - A, with the placer's own buffering left out (commit c246f5d)
     - 80.96
     - +0.865 / +0.106
   * - C
     - B, placed at a target density of 0.55
     - 79.23
     - +0.909 / +0.137
   * - D
     - C, with setup repair only where a path needs it (commit 0a9058c)
     - 78.45
     - +0.790 / +0.072
   * - run 16
     - D at a density of 0.40 again, the final RTL (commit cbfdd26), the ECO
       reworked
     - 80.40
     - +0.537 / +0.107

1. The frame buffers' port clocks: 12.31 to 0.20 mW (run 14 to run 16). Cause:
   each port clocked every cycle for a few writes and reads per window.
2. The tables' port clocks: 17.75 to 12.74 mW. Cause: both ports clocked while
   the engine is stopped. While running, both ports read every cycle, so no
   more can come from them.
3. Flow-added cells: the repair buffers' share fell from 6.46 to 5.19 mW and
   the clock tree's from 10.47 to 10.03 mW. Leaving out the placer's own
   buffering (7,499 buffers and 44,847 um2 on its first rough spread, at a
   worst slack of +0.65 ns) and setup repair on paths that met (5,408 and
   5,822 cells resized after placement and behind the tree in release 1.1) were
   worth 0.26 and 0.78 mW in the development layouts.

The idle register banks behind their own gates (frame read register, table
write data, queue entries) took 0.32 mW off the frame stream and 0.31 mW off
the frame buffers' logic. Placing at 0.55 saved a further 1.73 mW (clock tree
1,206 buffers and 198 mm of wire on layout D, against 1,576 and 235 mm on
layout A), but the anti-windup ECO could not route on that base (below), so
0.40 stays.

Cells that the layout adds
~~~~~~~~~~~~~~~~~~~~~~~~~~

``make cell-growth`` lists each stage database's cells and compares them stage
by stage (runs/cell_growth_run14.tsv and runs/cell_growth_run16.tsv). Release 1.1 (run 14) added 9,693 cells to the 36,681 of synthesis
and 122,688 um2 to its 383,176 um2; run 16 adds 8,956 cells to 36,475 and
125,781 um2 to 380,919 um2. By kind, over all stages (cells, um2):

.. list-table::
   :header-rows: 1

   * - Kind
     - Run 14
     - Run 16
   * - Scan swap (every flop to its scan twin, same count)
     - 7,833 swapped, 49,016
     - 7,833 swapped, 49,015
   * - Repair buffers, net (placement 7,499 and 44,847 um2 in run 14 with its
       sizes; none in run 16)
     - 7,394, 39,439
     - 5,242, 33,706
   * - Clock tree buffers
     - 1,395, 18,384
     - 1,488, 18,284
   * - Sizing of synthesized cells
     - 12,859 resized, 7,431
     - 7,911 resized, 11,457
   * - Scan enable tree and scan-in buffers
     - 367, 5,430
     - 367, 5,430
   * - Hold delay cells
     - 187, 747
     - 1,176, 4,961
   * - Spares
     - 145, 1,170
     - 145, 1,170
   * - Port buffers, net
     - 163, 912
     - 166, 631
   * - Antenna buffers and diodes
     - 88 and 75, 897
     - 127 and 106, 1,141
   * - Other (buffers of synthesis taken out, inverters added)
     - -121, -738
     - 139, -14

Taps (38,218 cells, 47,818 um2) are not counted in sign-off's cell area. The
scan swap and the clock tree are needed as they are. The hold delay cells rose
because the new gated banks sit behind an extra clock gate: their clock comes
later than their scan neighbours', so shift paths into them need delay; they
cost 0.13 mW. The cell area did not fall: the repair buffers that the placer no
longer adds are partly added by the repair after placement instead, on the
spread placement.

What each change cost
~~~~~~~~~~~~~~~~~~~~~

Setup fell from +0.883 to +0.537 ns and hold from +0.136 to +0.107 ns (run 14
to run 16), both in sign-off's extraction at the worst corner. The clock tree
grew by a level: 1,475 buffers (1,366 in run 14's tree step), latency at the
slow corner 4.03 to 4.42 ns (3.42 to 3.68), skew 391 ps (258), at typical 200
ps (107) and at fast 126 ps (69), and the port registers' farthest from the
mean at -217 ps at slow, inside the 250 ps that the interface allows. The 16
SRAM clock gates and 13 bank gates split the sinks into more gated groups, so
the tree has 1,167 leaf buffers against 1,057. IR drop went from 0.152% to
0.132%. Sign-off's clocks check passed with a port skew of 198 ps (106 in
run 14).

The anti-windup ECO on a new base
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO stages were made for release 1.1's base, and each new base met them
with faults that release 1.1's had not:

1. The trim pass's router cut back met4 and via3 that led only to pins a net
   lost, which the frozen layers forbid (every new base had one to five such
   nets). The splice now puts the old met4 and via3 back, with the old wiring
   that joins them to the net, but not the contacts onto the lost pins, nor the
   met1 over them unless the met4 joins the net only through it; tails that
   then lead nowhere go. Met4 left joined to nothing stops the splice, since
   extraction refuses metal that reaches no pin (seen once, on ``net37141``).
2. The trim router also laid met4 of its own towards pins that a net gained;
   those pins are now off the net while it cuts back, and are joined by
   branches in the route pass.
3. The edit's repair nudged start cells a site or two and grew two spares out
   of their sites (6 cells moved, 2 resized in run 15). Start cells now go back
   to their places, the spares that the edit uses keep their size, and changed
   nets with met4 are not buffered.
4. Pins of spares and of moved loads had no access past held met1 (``DRT-0073``
   on ``spare_lane3_inv_1_0/Y``). A spare is taken only if its pins can be
   reached; else a gate becomes a new cell placed clear of the wiring.
5. New nets routed on met1 to met3 broke the antenna side-area rule on met3,
   which no jumper can cure below met4, and one reached 1.04 ns of slew: the
   edit's repair now buffers them every 200 um, with 30% of the slew limit in
   hand, in rounds with the clear placement until a round adds nothing.

At a density of 0.55 the route pass still found no way into some moved loads'
pins and left spacing faults beside held nets, on two layouts; at 0.40 it
routed clean on two layouts, so the base went back to 0.40 (commit a86a3be).

Run 15 is ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` on a clean
checkout of commit 12425d0 (placement at 0.55): the base gave SIGNOFF PASS (29
checks, 79.41 mW, setup +0.791 ns, hold +0.116 ns), and the revision's ECO
stopped in its trim pass on a changed net with met4 whose repair had moved a
cell.

Run 16 is the same command on a clean checkout of commit b13d70d, beside the
locked limits. Its lines are in runs/signoff_run16.txt.
It rebuilt both revisions from the RTL to the GDS in 62 minutes and gave::

    SIGNOFF PASS witney_dan: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF FAIL witney_dan_eco (not signed off): 29 passed; failed: equiv; not applicable: rebuilt, levels, faults, record

The base is signed off at 80.4 mW. The revision passed every check but equiv,
which left 2 of its 7,853 registers undecided:
``gen_lane[3].u_lane.u_synth.partial_carrier_high[17]`` and
``partial_carrier_low[11]``. Its resynthesis follows the base's record of
operator builds for 118 of 120 operators (release 1.1: 120 of 120) and builds
lane 3's two carrier products smaller (260 cells in the cone of one bit,
against the base's 311), while the layout keeps the base's build, which the
ECO does not touch. Synthesizing the base like a record of the revision's own
synthesis left the same two operators unmatched (296 cells), and the
revision's synthesis at a higher effort or without the rewrites that are hard
to prove matched no more (118 and 94 of 120). The rtl check passed on the same netlist, with 890 of
24,091 compare points on random cycles, and the flow's equivalence step proved
the revision's netlist equal to the patched RTL. The item stands in
signoff/pending with this reason, and there is no release 1.2.

The project's own checks passed on both revisions: the scan shift simulation
of each final netlist, the four-state reset check, the floorplan and scan
targets on each final DEF, the clock reports, and on the revision the held
wiring check (supply wiring on every layer and all 1,649 clock nets equal to
the base's) with its two bad copies failing. Sign-off's frozen check passed
all ten keys on the revision.

Release 1.1 (run 14) and run 16, sign-off's figures unless named:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 14, base / revision
     - Run 16, base / revision
   * - Power (mW; goal at most 89.0)
     - 99.03 / 99.19
     - 80.40 / 80.59
   * - Internal, switching, leakage (mW)
     - 52.56, 22.06, 0.41 / 52.58, 22.20, 0.41
     - 34.18, 21.81, 0.41 / 34.20, 21.98, 0.41
   * - Clock, sequential, combinational, macros (mW)
     - 11.09, 15.07, 18.82, 54.06 / 11.10, 15.14, 18.89, 54.06
     - 10.56, 14.40, 18.50, 36.94 / 10.58, 14.45, 18.62, 36.94
   * - Cells after synthesis, placed
     - 36,681, 46,374 / 37,091, 46,474
     - 36,475, 45,431 / 36,366, 45,602
   * - Standard cell area (um2)
     - 505,864 / 506,735
     - 506,700 / 507,777
   * - Setup, worst (ns)
     - +0.883 / +0.882
     - +0.537 / +0.532
   * - Hold, worst (ns)
     - +0.136 / +0.136
     - +0.107 / +0.107
   * - Integrator step and output sums, setup at slow (``make worst-paths``, ns)
     - +1.335 and +0.983 / +1.315 and +0.983
     - +1.312 and +1.809 / +1.249 and +1.816
   * - clk_core latency and skew, slow (clock report)
     - 3.42 to 3.68 ns, 258 ps
     - 4.03 to 4.42 ns, 391 ps / 4.04 to 4.43 ns, 392 ps
   * - Skew at typical and fast
     - 107 and 69 ps
     - 200 and 126 ps / 204 and 126 ps
   * - Port skew, sign-off's clocks check (ps)
     - 106 / 108
     - 198 / 202
   * - Static IR drop
     - 0.152% (2.4 mV)
     - 0.132% (2.1 mV)
   * - Wire length (um)
     - 3,472,099 / 3,489,301
     - 3,416,013 / 3,436,971
   * - ECO: cells added, removed, moved, resized; disturbance (at most 250)
     - 104, 4, 0, 0; 104
     - 175, 4, 0, 0; 175
   * - ECO: nets rerouted; met4 wire length against the base
     - 390; equal
     - 454; equal (444,480 um)
   * - DRC, LVS, antennas, routing
     - clean
     - clean

The worst setup path of run 16 runs from the ``frame_ready`` pin to the
enables of the frame stream's new queue entry gates (+0.497 ns in ``make
worst-paths``): a clock gate's clock pin sits higher in the tree than a
register's, so its enable has less time. The output sums' setup rose by 0.8
ns; those paths were not studied further. The revision added 71 more cells
than in release 1.1: 71 repair buffers of the edit on its new nets, 9 more
branch buffers and 2 new gates, and 11 fewer cells of the patch.


Checks seen to fail
-------------------

Each check that the project writes was run once on a bad input and failed:

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - What it said
   * - floorplan and scan targets (``check-floorplan``)
     - the placed DEF with one table turned, made by ``check-floorplan-fails``
       in every CI run
     - ``FAIL north row orientation N``
   * - flow log check
     - an SDC without the DAC output delays and with two names that match
       nothing
     - exit 1 on 33 unconstrained endpoints and the unmatched names
   * - macro legality in the floorplan
     - a macro moved by one database unit, and a macro on top of another
     - ``off the manufacturing grid``, ``overlap``
   * - supply connection
     - one ``VPWR`` pin disconnected
     - ``1 supply pins on no net``
   * - scan chain trace and shift simulation (``scan-self-test``)
     - a copy of the netlist with the middle flop of chain 3 left open
     - ``chain 3: break after ...``, and 2,852 mismatches on chain 3 alone
   * - held wiring of the ECO (``eco-held-wiring``)
     - a copy of the ECO's final DEF with one met4 strap of ``VPWR`` moved by
       a site, and one with one clock wire moved (``eco-held-wiring-self-test``,
       in every ``make signoff``), and release 1.0's ECO layout
     - ``FAIL supply net VPWR``, ``FAIL clock net _00513_``, and four
       ``FAIL clock net`` lines on release 1.0
   * - the ECO splice's hold on met4 of the nets that its trim pass cuts back
     - a development layout whose net ``net37141`` joined its old met4 only
       through the met1 over a lost pin, before the splice kept such met1
     - ``net net37141: its old met4 no longer joins its wiring``
   * - four-state reset check (``xcheck``)
     - a copy of the RTL in which the front's reset no longer clears
       ``cfg_ack``
     - ``ERROR ... cfg_ack unknown``, ``BENCH FAIL``

The floorplan check's bad input is made in every CI run, the held wiring
check's in every ``make signoff``, and the scan self-test is repeated by
``make scan-self-test``. The other bad inputs were
made by hand in scratch folders and are not part of the repository.
