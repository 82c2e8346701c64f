Design review
=============

Before design work the plan was read against the requirements, independently
of its writing and with no other document. Each row is a fault that the review
showed with a concrete case, the fix taken into the plan, and the test or run
that covers it. The last column gives the result of that test or run.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 26 22 10

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - A butterfly reads a bank and writes its result back in place eight
       cycles later while the next read hits the same bank. A one-port
       fakeram cannot do both in one cycle.
     - serious
     - Each butterfly's four banks split into two read and two written per
       pass, roles swapping after each pass. Three bank layouts (natural,
       stage, output) keep every quad, triple and reader pair in different
       banks.
     - Bank schedule proof of the model for 96, 192, 384 and 768, in CI;
       RTL assertion that no bank sees two accesses in a cycle.
     - passes: proof in CI, no bank assertion fired
   * - R2
     - The block shift of a stage used a leading-sign count that is complete
       only after the stage's last write, so a block that used its guard bit
       overflowed in the next stage.
     - serious
     - The shift of the block being read is applied on the read side, and
       the leading signs of the block being written are counted at the write.
       A drain of 8 cycles ends each stage.
     - ``growth`` case (tone and impulse near full scale at each size),
       compared bit for bit with the model.
     - passes: ``growth`` bit for bit
   * - R3
     - A die sized from 54% utilization of lanes and top left 45 to 52 um for
       both side columns, where the six 84 um reorder macros need 68 um.
     - serious
     - The die is built from its contents: lane grid, east column of about
       68 um, west column of about 12 um, south strip of about 35 um.
     - Top floorplan run with every macro legal; floorplan check script.
     - passes: targets check (pnc-05)
   * - R4
     - A synchronous reset behind a closed clock gate left gated valid bits
       and counters at power-up values, so twiddles landed at wrong addresses.
     - serious
     - Every clock gate ORs its domain's reset into the enable.
     - Four-state reset simulation; ``resets`` run of the testbench.
     - passes: reset checks on the final netlists
   * - R5
     - Fakeram inputs need 50 ps of hold at every corner, which a scan
       flop's clock-to-output at FF does not give.
     - minor
     - SRAM clock pins tapped early in the tree, hold buffers for the rest,
       two buffers an SRAM input in the area plan.
     - Hold at FF in the routed sign-off run of each level.
     - passes: hold +7.9 ps (lane-04)
   * - R6
     - The lane's M2 rails and M6 straps both run horizontally, and M5 ran
       only over the SRAMs, so the rails never reached the supply pins.
     - serious
     - M5 straps across the whole lane join M2 to M6.
     - Grid check of the lane placement run in CI; ``grid`` and ``ir`` in
       sign-off.
     - passes: 0.798% (lane-04)
   * - R7
     - Derotation and ICI on their own full multipliers made ten complex
       multipliers a lane, 30,000 to 50,000 cells.
     - serious
     - Two butterfly multipliers also serve the radix-3 twiddles and the ICI
       center tap, two shift-and-add CORDICs derotate, four 16x8 multipliers
       take the side taps.
     - First synthesis cell count per unit in the runs table.
     - closed: 48,398 cells a lane
   * - R8
     - A registered SRAM output plus the crossbar made the read-to-write loop
       nine edges, over the limit of eight.
     - serious
     - The SRAM output is not registered again, and the loop is seven edges
       for both stage kinds.
     - RTL assertion on the loop depth; placed lane timing within 5% of the
       period.
     - passes: assertion, setup +36.0 ps (lane-04)
   * - R9
     - Four 768s then 96, 96, 96, 768 at the nominal rate: lane 3 was busy
       586 cycles past the arrival of its next allocation, so ``in_ready``
       fell.
     - serious
     - The lane loads its next allocation while it unloads the last, about
       7,290 cycles from load to load against 7,464.
     - ``late_early`` run with ``in_ready`` required high; the model's
       load-to-load report.
     - passes: ``late_early``
   * - R10
     - ``rst_n`` cleared the read data while the ``reg_clk`` side was still
       capturing it, returning a reset value or a metastable word.
     - serious
     - The read data holding register has no reset and the acknowledge level
       has, so a read across the reset returns the old value or, repeated,
       the reset value.
     - ``resets`` run: ``rst_n`` at each phase of a register read.
     - passes: ``resets`` with the bound check
   * - R11
     - The top left reset four cycles before the lanes and lost the first
       beat after a short ``rst_n`` pulse.
     - serious
     - Reset held for 64 ``clk`` or 16 ``reg_clk`` cycles, the top's reset
       delayed to release with the lanes, and ``in_ready`` low until every
       twiddle fill is done.
     - ``resets`` run with the shortest pulse; four-state reset simulation.
     - passes: ``resets``, reset checks
   * - R12
     - Configuration went back to defaults on ``rst_n`` alone and software
       was not told.
     - minor
     - Sticky ``CLK_RESET`` bit in the ``reg_clk`` domain.
     - ``resets`` run: read of the sticky bit and reprogramming, then traffic.
     - passes: ``resets``
   * - R13
     - Stitching by location could end a chain on a synchronizer's first
       stage, which fails the crossings check after layout.
     - minor
     - The stitching keeps synchronizer stages together and never ends a chain
       on a first stage.
     - Floorplan and scan check in CI; ``crossings`` in sign-off.
     - passes: ``crossings`` (lane-04)

The review also recomputed and found consistent the macro count (42 at two
butterflies), the transform cycle count (1,864 at M = 768), the reorder buffer
capacity and bandwidth, twiddle coverage, the central channel's tracks, the pin
counts per edge, the clock insertion budget and the SRAM read path.

Second review
-------------

A second review of the plan, again from the requirements and the plan alone,
worked four more cases through it. Each held for the plan as it was written.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 26 22 10

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - S1
     - The top's drop analysis took only the six reorder SRAMs (84 mW). The
       lanes draw all their current through the top's M7 to M9 grid, 4 x 88
       mW with their SRAMs and logic, so a top grid sized without them would
       drop far more in silicon than the 1.2% that it met.
     - serious
     - The sign-off command counts each lane at the power of its own
       workload run, drawn at its M6 pins. The first whole run of the top
       found 3.65% on ``VDD`` (pnc-04). The top's M7, M8 and M9 straps now keep
       the lane's 5.4 um pin pitch, so both lane columns meet the grid alike.
     - ``ir`` in the top's sign-off run, with the lanes' power in its
       ``power`` notes.
     - fixed, 0.70% (pnc-05)
   * - S2
     - Output delay 470 ps and uncertainty 28 ps leave 443 ps after the
       ``clk`` pin's edge, but the top's registers are clocked about 470 ps
       after it. Sign-off passes only because the port budgets count from the
       mean clock arrival, which nothing told the SoC to match.
     - serious
     - The integration notes state that the equalizer's and demapper's port
       registers must be clocked at this design's mean arrival at each
       corner, and give the figures. The constraints already time the ports
       against that arrival, corner by corner.
     - ``slack`` and ``clocks`` in the top's sign-off run; the clock report
       of the final top.
     - fixed in the integration notes
   * - S3
     - A short ``rst_n`` pulse just after the ``reg_clk`` side captured a
       read's acknowledge could let the ``clk`` side repeat the read and
       reload the held data as it is captured, a mixture of old and reset
       bits, if the ``clk`` reset lasted only 16 cycles as planned.
     - serious
     - None in the design, which holds the ``clk`` reset for 64 cycles,
       longer than the acknowledge takes to return, as the interface
       description states.
     - ``resets`` run: sweep of the shortest pulse over a read, with a bound
       check on the held data (fires on a copy held 16 cycles).
     - already handled
   * - S4
     - A symbol with one allocation, in slot 3, after four 768s reached
       lane 3 only 7,176 cycles after its last load, below the 7,290 it
       needs, because the plan tied slot k to lane k.
     - serious
     - Lanes are taken in arrival order within each symbol, so lane k
       always has 9,480 - 672 k cycles or more between loads.
     - ``late_early`` run with the ``single_slot`` case and ``in_ready``
       required high (104 low cycles before the fix).
     - fixed

ECO review
----------

The weighted pilot correlation of the ECO (specification, "Weighted pilot
correlation (ECO)") changes the pilot and angle pass, so it was reviewed
independently of its writing, from the requirements, the specification and
the ECO plan. The review worked the first and last groups for G = 2, 4 and
8, every group count and group size of the smallest allocation (M = 96), the
widths at full-scale pilots of both signs, and the pass's cycles against the
load-to-load bound of 7,464 cycles, on the patched RTL and the model. No case
failed in function. The table gives the four findings.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 26 22 10

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - E1
     - The specification called 131,072 (correlation), 524,288 (sum) and
       4,883,996 (CORDIC) reachable. They need pass-2 samples of 32,768,
       which the radix-2 read guard keeps within 19,777. The reachable
       limits are 79,108, 316,432 and 2,947,717.
     - minor
     - The specification gives both, the limits of the sample format and the
       guarded ones. The 21-bit port stays, because it carries the full
       19-bit register.
     - ``test_full_scale_pilots_stay_in_cordic_range`` in the model tests.
     - fixed in the specification
   * - E2
     - No input reaches the top bits of the sum. The ECO's cases reach a sum
       of 121,482 and no input passes 316,432, so an adder cut to 18 bits or
       a sign taken from bit 17 would pass every case.
     - minor
     - None in the design. A test of the read port alone, written for the
       review, with the group registers forced to the 19-bit extremes,
       alternating signs and stale values above G, compared 336 sums with
       the model and found none different. That test is not in the
       repository.
     - the review's read-port test (not committed); listed as a weakness
       in the test notes.
     - open as a weakness
   * - E3
     - The new read path, from the registered read index through three 8:1
       multiplexers and a three-input 21-bit adder into the CORDIC's input
       register, is one cycle at 0.941 ns. On the ECO's synthesized netlist
       it has 20 cells and +131 ps at SS with ideal wires.
     - minor
     - None needed. The ECO's layout places the new cells beside the group
       registers.
     - setup at SS in the ECO lane's sign-off run.
     - passes at synthesis
   * - E4
     - The specification gives about 120 cycles for the pilot and angle pass
       and about 7,290 from load to load at M = 768, where the model's
       schedule gives 85 and 7,251. This is in the frozen text and the ECO
       changes neither.
     - minor
     - The specification cites the model's figures.
     - ``python3 model/bank_schedule.py``; the ``late_early`` run.
     - fixed in the specification

Clock gating review
-------------------

Release 1.1 gates the clock of every SRAM by its own enable (specification,
"SRAM clock gating"). Before the RTL changed, the plan was reviewed
independently of its writing, from the requirements, the plan, the RTL, the
flow scripts and the release 1.0 layouts. The review timed the gate and the
SRAM clock buffers as single cells at the 25 fF of an SRAM clock pin, added
their delays to the release 1.0 sign-off figures at SS and FF, and read every
reader of SRAM data in the RTL. Nothing was laid out with the gates in place
for the review. The table gives the six findings.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 26 22 10

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - G1
     - The plan put the gate in place of the SRAM's clock buffer, driving the
       pin. An ICGx1 at 25 fF takes 179 to 187 ps at SS, where the BUFx12f
       takes 30 to 37 ps, and its output slew of 357 ps is over its limit of
       320 ps. The lane SRAMs would be clocked at about 619 to 630 ps, over
       the 595 ps insertion limit, with a skew of about 161 ps, and the worst
       SRAM input hold at FF would fall from +18.1 to about -43 ps. No gate
       size matches the buffer (ICGx8DC is still 12 ps slower).
     - serious
     - The buffer stays at every SRAM clock pin and the gate is placed at
       its input.
     - clock report of both levels; slew and FF hold in the sign-off run of
       each level; the clock tree stage log lists every SRAM with its gate
       and its buffer.
     - closed: insertion 559.3 ps and skew 78.0 ps (pnc-09); slew and FF hold pass at both levels (lane-05, signoff-04)
   * - G2
     - With gate and buffer fed from the same tap as the buffer before, the
       gate adds 37 ps at SS and 17.5 ps at FF. The lane's SRAM lead of 43 ps
       falls to about 4 ps and the worst lane SRAM input hold at FF to about
       -0.3 ps before repair. In the top the SRAM rows would become the latest
       group, and the pads would delay every other group by 25 to 30 ps.
     - minor
     - In the lane the gate is fed one tree level higher (a level is 41 to
       52 ps at SS). In the top the gates are fed from ahead of the row
       chain's last buffer, which is taken out.
     - clock report with the SRAM arrivals against release 1.0; FF hold at the
       SRAM inputs in the sign-off run of each level.
     - closed: lane SRAMs 30.4 to 43.6 ps ahead of the register mean (lane-05), top SRAMs 40.2 ps ahead (pnc-09); FF hold +9.0 and +9.1 ps
   * - G3
     - The plan did not say that both clock tree scripts change. The 1.0 lane
       script would take every macro clock pin off its gate and hang it on an
       ungated buffer, which only the equivalence check of the routed netlist
       would notice. The 1.0 top script would take the SRAM gates for reorder
       writer gates and stop on an empty list.
     - minor
     - Both scripts find every SRAM through the gate on its clock pin, stop
       when a macro has no gate, and hang the gate where the buffer was.
     - clock tree stage of both levels; equivalence of the routed lane
       netlist; the scan check's gate count (15 a lane, 10 in the top).
     - closed: 9 and 6 SRAMs hung with gate and buffer in the tree logs; equivalence passes (lane-05); 15 and 10 gates in the scan check (signoff-04)
   * - G4
     - With ``scan_en`` held at 1, OpenSTA passed no clock through a lone
       ICG in the review's single-cell netlist (GCLK arrival -INF). Flat
       timing would then leave every SRAM and every register behind a gate
       untimed in ``shift`` mode and still pass. The case was run again on the
       lane's final netlist with the ``shift`` constraints: every gate's GCLK
       had an arrival (83 to 95 ps) and all 8,397 register clock pins had one.
     - minor
     - Flat timing counts, in each mode, the register and SRAM clock pins
       without a clock arrival, and fails on any.
     - flat timing, both modes; seen to fail once with one gate's clock arc
       disabled.
     - closed: 0 of 37,336 clock pins without a clock in both modes; 1,315 reported with one gate's arc disabled (flat-01, test notes)
   * - G5
     - Today's SRAM models give X in every cycle after a clock edge without
       ``ce_in``, so a reader one cycle late gets X and fails. With the clock
       gated they hold the last word, and a late reader, for example the
       egress reader taking reorder data at t + 2 instead of t + 1, would read
       the right word in nearly every case and pass every test.
     - minor
     - A checker bound into each SRAM wrapper in a testbench run of the
       project's own sets the read data to X after every clock edge without
       an access, as the ungated models did.
     - that run on the workload; seen to fail once on a copy of the egress
       reader that takes its data one cycle late.
     - closed: 12 of 12 runs pass; fails on both late reader copies (test notes)
   * - G6
     - The plan ORed each SRAM gate's enable with the reset, as for every
       clock gate. Every SRAM enable is a register that the reset clears, so
       the OR only clocks an idle macro during reset and costs a cell a gate
       and about 20 ps of the top's enable budget.
     - minor
     - The SRAM wrappers tie the gate's reset input low.
     - four-state reset check of both levels; the bench's ``resets`` run.
     - closed: reset check of both levels and the bench's resets run pass (signoff-04)

The review also found consistent the clock-pin energy (1.345 pJ on each
edge, 2.856 mW a macro at the workload's period) and the enabled shares
(54.8% for a bank, 51.7% for the twiddle SRAM, 2.43% for a reorder SRAM), so
that gating saves about 11.7 mW a lane and 16.7 mW in the top. Every reader
of SRAM data takes it exactly one edge after its access. The gate enables have
about +555 ps (lane) and +187 ps (top) of setup at SS and +110 and +160 ps of
hold at FF. The worst read paths from an SRAM keep +242.5 ps (lane) and
+201.2 ps (top) before the gate's delay. The ECO's patch still applies. The
floorplan notes counted the top's SRAM rows 40 ps later than they are
clocked, where the flow uses 30 ps. That is corrected there.

Spare pool and metal ECO review
-------------------------------

Release 1.2 adds a pool of spare cells to both levels and lands the small
allocation change on the ECO lane in metal alone (specification, "Spare cells"
and "Small allocation taps (metal ECO)"). The plan was reviewed
independently of its writing, from the requirements, the specification, the
flow scripts, the first patch and the new lane's floorplan and final layouts.
The review timed the changed registers' paths on the lane's final parasitics
at SS, with the plan's gates added as what-if edits, and measured the pool's
coverage on both levels' DEFs. The table gives the three findings.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 26 22 10

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - S1
     - The first patch cleared the taps in the header's own cycle, from
       ``in_data[52:51]``. The worst path into ``ici_taps`` already runs from
       ``in_valid`` through the header enable with 69.5 ps of slack (269 ps
       from the pin), and the plan's OR2x2, BUFx4 and AND2x2 sat on paths
       from the same ports. Even with every spare within 50 um the best form
       read -62 ps (estimate), and the stage's own first run read -343 ps at
       global route.
     - serious
     - The patch clears the taps in the cycle after the header, from the
       ``beat_header`` and ``size_code`` registers, and the stage gates only
       the registers' hold enable, so the clear's paths have a whole period
       and the port path gains one AND2x2.
     - the metal stage's slack at global route; the whole run of
       ``lane_metal`` with the port budgets; bench cases of the metal design
     - closed: +0.2 ps at the changed registers at global route, whole run PASS at +12.3 ps with the port budgets (metal-01)
   * - S2
     - The nearest free spare had no distance bound. With 3 AND2x2 a cluster,
       the 32 gates of the first form came from 12 clusters, up to 183 um
       from their registers, with about 488 um of wire on the size signal,
       and 12 clusters were left without a whole set for the next change.
     - serious
     - The new form takes 4 to 5 spares, and the stage stops and names the
       spare when the nearest free one stands more than 40 um from the cells
       that it drives.
     - the stage's spare report (``metal_spares.rpt``)
     - closed: 8 spares in clusters c17, c21 and c22; the bound stopped a first arrangement at 52.9 um (metal-01)
   * - S3
     - The targets check sorted spares into clusters by name, so a spare that
       an ECO had rewired still counted as free, and it could not show what
       an ECO leaves of the pool.
     - minor
     - The metal stage reports the free spares by type, taking a spare as free
       only while every input is on its cluster's tie net.
     - the metal stage's log (``pool left``)
     - closed: 531 of 540 left in the lane (metal-01); the targets check still counts by name (test notes, Spare cells)

The review also found consistent the lane's coverage (8,412 registers and
clock gates, the farthest 27.38 um from a whole cluster), the top's (26.95 um
in both its placed and final layouts, so nothing moved beyond the 3 um margin),
the lane's starting utilization of 54.03%, the tie nets' loads (47 pins, 25 to
34 fF, no limit broken), and the weighted pilot ECO's reach, which touches only
clusters away from the changed registers. The sign-off command treats the spare
flip-flops' tied clock pins as tied and does not count them as unclocked.

Column top review
-----------------

The column top (*Column top floorplan*) was reviewed before its layout,
independently of the writing of its plan, from the requirements, the plan and
the scripts that implement it. The review recomputed the geometry with the
geometry script, and estimated the scan, clock, read and write paths from the
2x2 top's extracted layout and the Liberty tables. Nothing was laid out or
timed on the column for the review. The table gives the four findings.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 26 22 10

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - C1
     - The scan outputs of ``u_lane2`` and ``u_lane3`` cross three lanes to
       the south edge, with buffers only in channels C and A. In the 2x2 top
       one crossing of 128 um on M7 (1.8 kOhm, 15.8 fF) leaves
       ``scan_out[11]`` +101.9 ps against its 470 ps output budget at SS. Each
       further crossing costs at least 48 ps even with a BUFx12f driver, so
       ``scan_out[11]`` would read about -17 to +28 ps, depending on where the
       top's registers land against the lanes.
     - serious
     - The scan ports of lanes 2 and 3 stand on the north edge, above their
       scan pins, so that each lane's scan wires cross one lane.
     - the column's setup at SS in its layouts and its sign-off run; the
       targets check, which holds the scan ports to their edges
     - closed: the first layout, with all scan ports south, read -141.4 ps on
       ``scan_out[15]``; with lanes 2 and 3 north the worst scan output read
       +21.1 ps in the layout tool (column-01)
   * - C2
     - The plan's clock tree table counted 3 buffers on a 223.5 um branch,
       where the script places one more than its 100 um steps (4), and scaled
       the 2x2 top's lane pin arrival, which holds two pads, to about 570 ps
       for the lanes' registers. Unpadded, the column's lane pins come to
       about 277 ps and the latest lane register to about 494 ps, and the
       group that sets the pads' aim then decides finding C1.
     - minor
     - The plan takes the buffer counts and arrivals from the layout, and
       names the group that set the aim.
     - the clock report of the final layout
     - closed: lane pins at 276.3 ps, the north SRAM group set the aim at
       496.8 ps, insertion 500.8 ps and skew 81.8 ps at SS (column-01)
   * - C3
     - The plan put every read data pin within 106 um of the others, which
       holds for bit 0 alone. Bit 127 stands at 175.9 um in row 0 and 355.0 um
       in row 2, 179 um apart, so the six-way merge stands up to about 137 um
       from its farthest pin.
     - minor
     - The plan gives the 179 um spread. With both SRAM columns facing one
       channel the pins are also within 10 um across.
     - the column's setup at SS in its sign-off run
     - closed: the worst read path, ``u_sram4`` into the reader, has
       +161.2 ps at sign-off, and the worst path of the column top is an
       egress input (+22.8 ps) (column-01)
   * - C4
     - The plan left out the longest egress writes. ``u_writer1`` (lane 1, in
       channel A) writes ``u_sram4`` in row 2 and ``u_writer2`` (lane 2, in
       channel B) writes ``u_sram1`` in row 0, 215 to 260 um, where the table
       said up to 80 um. The 2x2 top's worst such path had +168 ps.
     - minor
     - The plan's table of nets that cross the die gives these spans.
     - the column's setup at SS in its sign-off run
     - closed: the worst SRAM write, ``u_writer0`` into ``u_sram3``, has
       +161.2 ps at sign-off (column-01)

The review also found consistent the area and aspect arithmetic (lane
origins on whole rows and sites, both rejected SRAM arrangements too tall),
the room in the south strip (about 3,040 um2 of rows) and the west column
(about 5,630 um2), the split rule and the equal branches of 223.53 um with
every branch buffer on rows, the M7 offset for all four lanes, the scan
wires' slew over three lanes (about 48 ps against 320 ps), and the skew of
three SRAM rows fed as two pad groups. The review named ``in_valid`` at the
north end of the ingress stretch as the thinnest input margin, as it is in
the 2x2 top, and a case where the clock tree script would divide by zero, a
placement of the reorder clock gates outside the SRAM block's height, which
the column's placement does not reach.

Speed grade review
------------------

The 1.125 GHz speed grade (specification, "Speed grade at 1.125 GHz", and
*Top floorplan*, "Speed grade") had an independent review by reading, which
ran no tool, before its first placement. The review read the requirements, the
original plan, the speed grade's plan and limits, and the endpoint lists and
timing reports of run timing-04, and recomputed the figures from them. The
table gives the seven findings.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 26 22 10

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - S1
     - The requirements give the ingress input delay and the egress output
       delay as 376 and 470 ps. The speed grade's limits take 355 and 444 ps,
       the same shares of the shorter period, which leaves the top 21 ps more
       after an ingress pin and 26 ps more before an egress pin than the
       absolute figures would. At 376 and 470 ps the released top's worst
       port paths at 0.888 ns would read +34.0 ps (``in_valid``), +28.1 ps
       (``out_ready``) and +10.1 ps (``scan_out[10]``, flat).
     - serious
     - None to the limits, which are locked for the speed grade at these
       shares of the period, the clock of the equalizer and demapper that
       face it. The speed grade's layout is timed a second time with the
       absolute 376 and 470 ps, so that you know its margin at either
       reading (integration notes, "Speed grade").
     - a timing run of ``pnc_1125`` at 376 and 470 ps
     - open: at 376 and 470 ps the sign-off timer reads +12.4 ps and flat
       timing -15.6 ps, on ``out_ready`` into the egress skid buffer
       (timing-06)
   * - S2
     - Neither speed grade limits file holds an outline, and the new lane's
       die (180.576 by 118.800 um, 21,452 um2) is over the released lane's
       locked 21,068 um2, so no check holds the speed grade's die.
     - serious
     - None to the limits, which leave the outline to follow from the lane's
       own synthesis. The floorplan and targets checks hold the lane's
       utilization, the die's aspect and the channels of both outlines, and
       the exact outlines are stated (*Top floorplan*, "Speed grade").
     - ``lane-1125-check`` and ``speed-targets-check``
     - closed: both pass, with the lane at 53.99%, the die 454.410 by
       286.470 um (1.586:1) and channels of 8.40 and 10.53 um (speed-02)
   * - S3
     - The locked SRAM power for the drop of a 256x128 is 14.8 mW, while 14 mW
       scaled with the clock is 14.82 mW, 14.9 mW rounded up as the file
       says. The lane's 5.3 and 8.5 mW are rounded up.
     - minor
     - The limits file is locked, so the item stands in the pending list as
       a misstatement. The SRAMs' share of the top's current rises by 0.7%
       at 14.9 mW, so the top's drop rises by at most 0.7% of itself.
     - the drop of ``pnc_1125`` in its sign-off run, against 1.2% less 0.7%
       of itself
     - closed: the locked limits now take 14.9 mW, and the drop reads
       0.989% with it, as at 14.8 mW (drop-01)
   * - S4
     - The plan read the 50,000 cells of the limits as a bar on the
       synthesized count, with 209 cells of headroom. The setting is the
       planned size and the command's size bar is 1.5 times it, and
       repair, hold and clock buffers and the spares come on top of the
       synthesized count (the released lane has 52,735 cells final).
     - minor
     - The specification says which count is held where, and the final
       count is reported as a figure.
     - the size check of ``lane_1125``'s sign-off run
     - closed: 49,791 synthesized and 54,666 final (speed-01)
   * - S5
     - The register port stays at 100 MHz, so a ``reg_clk`` cycle is 11.26
       ``clk`` cycles at 0.888 ns against 10.63, and a timed ``ICI_COEF``
       write lands on other cycles. The timed write bench ran only on the
       metal ECO top at 0.941 ns, and the speed grade's configurations gave
       it no period.
     - serious
     - The timed write runs of both speed grade configurations take
       ``+period_ns=0.888``, and CI runs the timed write bench on the speed
       grade at 0.888 ns at three ``reg_clk`` phases.
     - CI's speed grade step
     - closed: the three runs pass at 0.888 ns, with 2 writes before the
       header, 2 within a ``clk`` cycle of it and 4 after it
   * - S6
     - The plan said the top had no failing endpoint at 0.888 ns, where the
       command's timing check of the top failed on the lanes' minimum period
       (-17.2 ps at the four lane clock pins), and flat the top shows 72
       failing endpoints, 18 in each lane.
     - minor
     - The specification gives both.
     - the top's minimum period in ``pnc_1125``'s sign-off run
     - closed: the sign-off run's slack check passes (speed-03)
   * - S7
     - ``in_valid`` to the enables of the 32 ``ici_taps`` registers takes
       about 383 ps of the 371.6 ps that the lane's 55% port budget leaves it,
       and was already the released metal ECO lane's worst path. The plan had
       no fallback if the layout leaves it short.
     - minor
     - If the layout leaves it short, ``in_valid`` alone takes a smaller
       share of the top (specification, "Speed grade at 1.125 GHz").
     - ``lane_1125``'s setup at SS and the speed grade's flat timing
     - closed: the lane meets at +30.5 ps, ``in_valid`` into the load unit
       at +32.1 ps, and no ``ici_taps`` endpoint lies below +60 ps (speed-01)

The review also found consistent the channel budget at 0.888 ns (the top
needs about 284 ps of its 488.4 ps on an input and 336 ps on an output), the
clock limits, which do not depend on the period, the drop (0.709% in the lane
and 0.940% at the top, scaled from release 1.3), the power (about 81.7 mW a
lane and 423 mW at the top against 85.5 and 447.4 mW), the move of
``in_valid``, which shortens its fan-out by about 60 um, the throughput bar,
and the aspect, channels and utilization of the plan.

Area revision review
--------------------

The area revision (specification, "Area revision", *Lane floorplan* and *Top
floorplan*, "Area revision") had an independent review by reading, which ran
no tool of the flow, after the first layout of the area lane and before the
area top was routed. The review read the requirements, the plan, the area
levels' settings and sign-off configurations, the production RTL and the
floorplan, spare pool, equivalence and check scripts, and recomputed the
outline, the channels and the savings with short arithmetic of its own. The
table gives the six findings.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 26 22 10

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - A1
     - The area lane's core was derived anew on every build. Its die of
       19,996.1 um2 met the 20,000 um2 goal only while the cell area at the
       floorplan stayed within 2.9 um2 of its first figure: at 6,877.8 um2
       the core widens by one site to 172.152 um and the die becomes
       20,002.3 um2, which fails the goal. Eight more flip-flops, or 199
       flip-flops of drive 2, would do it.
     - serious
     - The area lane keeps the core of its first layout
       (``CORE_FROZEN_SIZE`` 172.098 x 112.590 um, with the half-point
       band), as the production lane keeps its own.
     - the area lane's floorplan log and the sign-off goals check
     - closed: "frozen core 172.098 x 112.590 um kept, utilization 53.93% in
       it", and the die reads 19,996.1 um2 (area-03)
   * - A2
     - The equivalence checker proved the area lane's placed netlist, while
       the plan said that it proves the whole netlist. The clock tree, hold
       buffers and repairs came after it, judged only by the sign-off
       command's ``equiv`` and ``rtl`` checks.
     - minor
     - A proof of the final netlist against the production RTL
       (``make lane-area-final-equivalence``), also a step of
       ``make signoff``.
     - ``lane-area-final-equivalence``
     - closed: equivalent (area-03)
   * - A3
     - The specification and the lane floorplan gave different cell areas
       for the same run (6,874.9 and 6,941.1 um2), the spare pool as 65.1 um2
       of 27 clusters, which is the floorplan's estimate from the production
       core, and said that the pool keeps its clusters, while the smaller
       core has room for 24 on the checkerboard.
     - minor
     - Both tables give the synthesized cell area and the floorplan's figure
       with the pool's estimate, each with its definition, and the measured
       pool: 26 clusters, 24 on the checkerboard and 2 for gaps.
     - the area lane's floorplan log
     - closed
   * - A4
     - The plan said that the narrower core leaves wider pin channels and
       that a joined bank write data register crosses one macro. The
       channels are 17.05 um against the production lane's 17.99 um, and the
       joined registers of banks 0, 1, 4 and 5 stand in the region of the
       next channel, so their buses to those banks cross two macros, about
       17.8 um of macro.
     - minor
     - The text is corrected. The registers stay where the later region puts
       them, because the lane meets setup and hold with them.
     - the area lane's setup and hold at sign-off
     - closed: +13.5 ps setup at SS, +9.4 ps hold at FF (area-01)
   * - A5
     - The recovery table added three savings as if each were measured
       alone, two of them levels of one setting, and its sum equalled the
       measured total exactly.
     - minor
     - Each row is now a whole synthesis that adds one setting to the row
       above it, and the run record lists every synthesis with its
       settings.
     - run area-00
     - closed
   * - A6
     - The lane floorplan said that the integration notes give the area
       lane's pin positions, and they held nothing on the area revision,
       while every lane pin moves with the narrower core.
     - minor
     - The integration notes give the area revision's outlines, pin
       positions and what else differs.
     - integration notes, "Area revision"
     - closed

The review also found consistent the unit table's sums, the core, die and
aspect of the area lane (1.529 against 1.530), the top's channels, die and
aspect, that the joined bank and load unit registers load the same value in
every cycle, that no reset register, synchronizer, scan port or register
that the top reads is removed, that only ``out_data[50]``, ``[53]`` and
``[54]`` become constant, that the reset and scan checks depend on no
register count, that no latency changes (213 cycles to spare at 768), and
the cause that the plan gives for not merging CORDIC steps. It noted that
the lane's power goal of 76.2 mW lies 0.03 mW under the production lane's
figure and that the plan gave no estimate of the reduction. The first
sign-off run of the area lane read 75.27 mW (area-01).
