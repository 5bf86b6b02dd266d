Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. A second reading of the plan later added the cases
S1 to S4. Each row gives the failing case, the fix that the specification now
carries, and the test or run that covers it. Bench runs are named by their
plusargs (``test=...``).

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Register crossing across a reset. A core reset during a transfer
       could clear the held address and data, a core reset could clear the
       held read data while the front completes a read, and a requester that
       keeps ``cfg_req`` high could have its write performed again after the
       core's reset.
     - high
     - The front drops its internal request once the acknowledge returns and
       holds ``cfg_ack`` itself until ``cfg_req`` falls. It takes a request
       only while the synchronized acknowledge is low. The holding registers
       for address, data, direction and read data take no reset.
     - ``test=reset_cfg``, ``test=reset_core``, ``test=reset_both``
   * - R2
     - Anti-windup alignment. A lane copy of the clip flag loaded every
       cycle makes slot 0 act on one DAC word and slots 1 to 3 on the next.
     - high
     - The lane copies load once per sample at a fixed edge, and the
       specification names the word by number (see S2).
     - anti-windup revision's bench, a clip in each slot alignment
   * - R3
     - Mirrored neighbour. With a die height that is a multiple of 108.8 um,
       the mirrored copy's met5 straps land on the opposite rail.
     - high
     - The die height is an odd multiple of 27.2 um, and the strap on the
       shared edge belongs to the chip.
     - floorplan check in CI: die height, strap positions and nets
   * - R4
     - Decimator overflow. A 32-bit sum of a clamped integrator overflows at
       ``k = 9``.
     - high
     - Sums are 40 bits, ``k`` runs from 4 to 16, and the frame word is the
       rounded average with 8 fractional bits.
     - ``test=fullscale``
   * - R5
     - Frame write port. The eight words of a lane's frame become ready
       within seven cycles, so one would be lost on a single write port.
     - medium
     - A holding register lets the eight words share the write port.
     - ``test=stream``, ``k = 4`` with every channel distinct
   * - R6
     - First sample after start. Slots 0 and 1 would need their table
       addresses before the first ``adc_valid`` arrived.
     - medium
     - The first ``adc_valid`` after start only aligns the counter, and its
       word is discarded.
     - ``test=start``, and the four-state run
   * - R7
     - Table entries at +1.0. Rounding gives 32768 for four halves, which
       reads as -1.0.
     - medium
     - Each half is ``round(32768 * v)`` limited to 32767.
     - ``test=table``
   * - R8
     - Latency count. The lane-sum wire shared a cycle with the cross-lane
       add, so the stated latency was one short.
     - medium
     - The lane-sum wire is its own stage, giving ``L = 11``.
     - ``test=latency`` (``FIGURE latency_cycles``)
   * - R9
     - Four lanes. Four tables in one row leave channels too narrow for the
       table pins.
     - medium
     - With four lanes each row holds two tables and two frame buffers in
       alternation.
     - floorplan check in CI: the four-lane arrangement (four lanes were
       chosen) with its macro positions, orientations and channel widths
   * - S1
     - A core reset asserted while a table write is at the macro pins could
       clear address bits unevenly and write another entry, and an address
       that changes in the setup window can disturb two rows.
     - high
     - Every macro input comes from a flop without reset, and those flops
       are cleared by a reset copy that is synchronized on assertion too.
       The request flop, which the reset clears at once, still reaches the
       flops of a table write: with the write data loaded only on the
       request, a reset at the write's edge could let the enables take the
       write while the data register kept the previous word. The write data
       now loads the held word in every cycle in which the engine is stopped,
       so only the enable and write enable depend on the request.
     - ``test=reset_core`` (table contents after a reset during a write);
       ``make table-reset``, which forces each flop that the request reaches
       to either outcome at the write's edge, and ``make table-reset-fails``
       on the table before the mend (both in CI)
   * - S2
     - The anti-windup flag, registered in each lane, arrives one cycle late
       for DAC word ``m - 2``, the newest word complete before the slot-0
       update of sample ``m``.
     - medium
     - Sample ``m`` uses the flag of DAC word ``m - 3``, copied into every
       lane at the edge that starts cycle ``a + 4m + 3``.
     - anti-windup revision's bench
   * - S3
     - A request held high through the front's reset is performed twice.
     - medium
     - The requester must drop ``cfg_req`` during the reset, and the front
       ignores a request until it has seen ``cfg_req`` low after the reset.
     - ``test=reset_cfg``
   * - S4
     - A core reset in mid-frame joins the partial frame to the next one at
       the receiver.
     - medium
     - The interface states that the core reset abandons the frame and that
       the receiver discards its partial frame on that reset.
     - ``test=reset_core``, reset in mid-frame

Three-lane derivative
---------------------

The derivative's plan (its sections of the specification and interface, its
floorplan, pin list and spare plan) was reviewed before its layout was signed
off, by a reviewer who had only the requirements and that plan and worked the
cases with numbers. The outline (59 units, 44.8%), the macros' places and
orientations, the channels (86.5 to 290.3 um), the south pins under a pin
channel of 290.3 um against the 130 um needed, the side pins on the band and
the met5 pattern across the north edge were found as planned. The findings
follow, with the run or test that settles each. Runs are those of the run
table (runs/runs.rst).

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - The cells do not follow the planned data flow. The east 361 um of the
       band is nearly empty, so the output sums cannot stand at the east end,
       and lane 2's logic sits about 500 um west of its table.
     - medium
     - None to the floorplan. Placement puts the output sums and DAC
       registers between x = 1,150 and 1,800 um, where the three lanes' sums
       meet, and the DAC pin nets carry the rest to the east edge inside
       their 5.0 ns budget. The net lengths against the estimates are in the
       run record.
     - runs 41 and 46 (setup at sign-off, ``make net-lengths``)
   * - L2
     - The clip flag's nets have no repeater site east of x = 2,040 um.
     - medium
     - None needed: the flag registers stand where the output sums are
       (L1), inside the repeater grid.
     - run 46, the revision's change paths
   * - L3
     - The clip flag group's flag copies have no use, since each lane takes
       its flag from its own lane group.
     - low
     - The group is kept by the same method as the released plans, one copy
       for each lane and one more, as margin for a later fix.
     - spare plan of run 46
   * - L4
     - Two subsections appear twice in the plan.
     - low
     - They appeared twice in the excerpt given for the review only; the
       specification holds each once.
     - reading of the specification
   * - L5
     - Four-lane rules in the floorplan section (the packed south row, a
       band of about 900 um) read as if they held for three lanes.
     - medium
     - Those sentences now name the four-lane floorplan.
     - ``make check-floorplan`` on both lane counts (CI)
   * - L6
     - The strips of 34.6 um between the outer macro faces and the core edge
       are narrower than the 60 um rule, and the frame buffers' read data
       may crowd the south strip.
     - medium
     - The 60 um rule is for side faces with pins. The north and south
       strips are the 40 um channels of every outline, and global routing
       and the router finished without overflow or violation.
     - runs 41 and 46 (routing check of sign-off)
   * - L7
     - The 2% static drop is taken for the block alone, and the chip's grid
       adds its own share.
     - medium
     - As in the released levels: the limit is the block's, and the chip's
       budget adds its grid's share (integration notes). Analysis with the
       chip's bump feeds stays open.
     - run 46 (IR check), open item
   * - L8
     - The size section derived only the four-lane outline.
     - low
     - The three-lane derivation (26,705 cells, 284,354 um2, 59 units at
       44.8%) is in the size section.
     - ``make check-floorplan`` (utilization at floorplan)
   * - L9
     - 89.0 mW times three quarters is 66.75 mW, below the limit of 67.0 mW.
     - low
     - The sign-off limit is 67.0 mW as given. The derivative's power is
       reported against both.
     - run 46 (power)
   * - L10
     - The request table did not say which rows the running case covers, nor
       what happens to a ``TABLE_BUSY`` already set.
     - medium
     - The row now names the fourth table's range and says that the bit
       keeps its value.
     - ``test=regs`` (three lanes): requests to 0xE00 and 0xFFF while
       running leave the bit clear, and 0xDFF sets it
   * - L11
     - Global registers might hold per-lane fields for lane 3.
     - low
     - None exist. ``INFO`` is the only global register that depends on the
       lane count.
     - ``test=regs``
   * - L12
     - ``INFO``'s fields were not given in the plan.
     - low
     - The interface gives them (lanes, channels per lane, frames per
       buffer), and the bench checks 0x2043 with three lanes.
     - ``test=regs`` (three lanes)
   * - L13
     - Synthesis could map an out-of-range lane index onto a real lane, so
       the missing ranges could alias in the netlist.
     - high
     - Every word of channels 12 to 15, and entries 0, each single-bit entry
       and 511 of the fourth table, are written with distinct data and read
       back as zero, and the words of the lanes that exist are checked
       afterwards. The same runs go through the final netlist.
     - ``test=regs`` (three lanes), and sign-off's gate-level runs of it in
       run 46
   * - L14
     - Unmapped requests during a core reset.
     - low
     - The rule for every request holds: while the core is in reset no
       request is acknowledged, and a pending one is served after it.
     - ``test=reset_core``
   * - L15
     - The acknowledge time of an unmapped request is not given.
     - low
     - It is that of any request, and the interface gives none for either.
     - ``test=regs`` (register port monitor)
   * - L16
     - The hand-off views must carry the new cell name, and GDS structures of
       the two blocks could collide in one library.
     - medium
     - GDS, LEF, Liberty, netlists and SPEF name ``witney_dan_lanes3``, and
       the hand-off check compares every view's cell name. The two blocks'
       GDS share 513 structure names, every one with the same content.
     - ``make handoff-revision`` and ``make handoff-check-fails``; the
       comparison in the run record of run 46
   * - L17
     - A missing define silently builds four lanes.
     - low
     - The flow reads the lane count from the design description, and the
       floorplan check counts the macros by lane; the bench prints the lane
       count and checks ``INFO``.
     - ``make check-floorplan`` (CI), ``test=regs``
   * - L18
     - The pin channel was sized with the four-lane macro pair's side pins.
     - low
     - With up to 18 side pins the channel needs 133 um, and it has 290.3 um.
     - ``make check-floorplan`` (channels)
   * - L19
     - The frame buffer to stream path rests on SRAM timing that the plan does
       not give.
     - low
     - The SRAM views are typical only, so these paths are estimates at every
       corner, as in the released levels.
     - run 46 (setup at sign-off)
   * - L20
     - The hold term spares stand 111 to 130 um from each lane's hold site.
     - medium
     - The derivative's hold term groups now stand at the steered registers.
       In run 41 lane 2's new term missed setup by 0.11 ns over 217 um.
     - runs 41 and 42
   * - L21
     - No estimate of the spares that the change uses.
     - low
     - Spares are not counted as added cells. The revision's record gives
       the count used.
     - run 46 (disturbance, spares used)
   * - L22
     - With the nuller clipped, a step against the sign of an integrator
       component that exceeds twice its magnitude crosses zero and grows
       it. The first hold rule took such steps, on the reasoning that they
       follow only a sign change of the error, which a clipped nuller with
       errors of one sign disproves (channel 3 of the crossing case ends at
       -1,048,289 in place of +255).
     - high
     - While clipped, a component holds exactly when its step would grow
       its magnitude (L23).
     - ``test=clip_crossing`` and the check in every run of the revision's
       bench that no step taken while clipped grows a component; ``make
       eco-crossing-fails`` on the first rule (CI)
   * - L23
     - The second hold rule took only steps toward zero that keep the
       component's sign, so it also held a crossing step that shrinks the
       magnitude, and a step from a negative value to zero (channel 3 of
       the shrinking crossing case stays at +524,527 in place of -524,017).
     - high
     - While clipped, a component holds exactly when ``eI`` and ``2I + eI``
       are nonzero with the same sign. The ECO builds that test beside the
       adder from a group of spares wired in the base.
     - ``test=clip_crossing_shrinks``, and the check in every run of the
       revision's bench that no step taken while clipped grows a component
       and no step held would not grow it; ``make eco-toward-fails`` on the
       second rule (CI)
