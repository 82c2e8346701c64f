Runs
====

Each row is one run of the flow or of the sign-off command. Timing figures
are setup slack at the slow corner (SS, 0.63 V, 100 C) with 5% derates and
the specification's uncertainty, in ps. Placement figures rest on estimated
wires and ideal clocks, and every figure rests on the typical-only SRAM
views derated by 10%, so all are estimates until extraction. A record exists
for each run marked with a name in the last column.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - lane-01
     - 6e11619
     - lane
     - placement, outline from the macro row
     - +3.8
     - 0
     - not timed
     - not routed
     - not routed
     - core 20,421
     - lane-01.rst
   * - lane-02
     - 5c46f3e
     - lane
     - placement, core aspect 1.53
     - -6.7
     - -20.8
     - not timed
     - not routed
     - not routed
     - core 20,430
     - lane-02.rst
   * - pnc-01
     - 6d97f9a
     - pnc
     - synthesis
     - -48.6 (estimate)
     - -3,010 (estimate)
     - not timed
     - not placed
     - not placed
     - 10,293 with SRAMs
     -
   * - pnc-02
     - b80920e
     - pnc
     - placement with the lane's views
     - +39.4
     - 0
     - not timed
     - not routed
     - not routed
     - die 127,997
     - pnc-02.rst
   * - lane-03
     - 890ad81
     - lane
     - whole sign-off (lane_full_2), FAIL on structure and record
     - +36.0
     - 0
     - +7.9 (FF)
     - 0
     - 0
     - die 21,067
     - lane-03.rst
   * - pnc-03
     - 8449f65
     - pnc
     - GDS, sign-off slack, electrical, clocks (pnc_timing_3)
     - +52.7
     - 0
     - +10.8 (FF)
     - 0
     - not run
     - die 127,997
     - pnc-03.rst
   * - bench-01
     - 1ca25d4
     - both
     - mutation check
     - 
     - 
     - 
     - 
     - 
     - 
     - bench-01.rst
   * - lane-04
     - cc93ee0
     - lane
     - whole sign-off (lane), SIGNOFF PASS
     - +36.0
     - 0
     - +7.9 (FF)
     - 0
     - 0
     - die 21,067
     - lane-04.rst
   * - pnc-04
     - b21bb46
     - pnc
     - whole sign-off (pnc_try1), FAIL on structure, gatesim, mutants, lvs, drc, ir
     - +52.7
     - 0
     - +10.8 (FF)
     - 0
     - lanes overlapped in the GDS
     - die 127,997
     - pnc-04.rst
   * - pnc-05
     - ddc7614
     - pnc
     - whole sign-off (pnc), FAIL on ir 1.62%, mutants open
     - +51.5
     - 0
     - +13.0 (FF)
     - 0
     - 0
     - die 128,610
     - pnc-05.rst
   * - pnc-06
     - e59711c
     - pnc
     - whole sign-off (pnc), FAIL on electrical (two slews 0.3 ps over), mutants open
     - +49.0
     - 0
     - +3.2 (FF)
     - 0
     - 0
     - die 128,610
     - pnc-06.rst
   * - pnc-07
     - c2699d7
     - pnc
     - slew ECO, whole sign-off (pnc), SIGNOFF OPEN on mutants alone
     - +49.0
     - 0
     - +3.2 (FF)
     - 0
     - 0
     - die 128,610
     - pnc-07.rst
   * - signoff-01
     - 5f93684
     - both
     - make signoff from a clean checkout: lane PASS (mislabelled), top OPEN on mutants, own checks pass
     - +36.0, +49.0
     - 0
     - +7.9, +3.2 (FF)
     - 0
     - 0
     - 
     - signoff-01.rst
   * - eco-01
     - dec5c8d
     - lane
     - ECO on the final lane, whole sign-off (lane_eco), SIGNOFF PASS; 961 cells added, 228 removed, none moved
     - +33.0
     - 0
     - +7.8 (FF)
     - 0
     - 0
     - die 21,067
     - eco-01.rst
   * - mutants-01
     - 3ba790d
     - pnc
     - mutation check with patience = 10: 25 of 30, every survivor undecided
     -
     -
     -
     -
     -
     -
     - mutants-01.rst
   * - pnc-08
     - 0c2ff07
     - pnc
     - OpenROAD extraction and fitted layer values, SRAM lead 30 ps, whole sign-off (pnc), SIGNOFF OPEN on mutants alone
     - +68.6
     - 0
     - +11.8 (FF)
     - 0
     - 0
     - die 128,610
     - pnc-08.rst
   * - eco-02
     - 7ddb8cb
     - pnc
     - the frozen top with the ECO lane, whole sign-off (pnc_eco), SIGNOFF OPEN on mutants alone
     - +68.6
     - 0
     - +11.8 (FF)
     - 0
     - 0
     - die 128,610
     - eco-02.rst
   * - signoff-02
     - f779c0b
     - all four
     - make signoff from clean checkouts: lane views on estimated wires (1107b95), then lane PASS, top OPEN, lane_eco FAIL on one unrecorded figure (f779c0b)
     - +36.0, +68.6, +33.0
     - 0
     - +7.9, +11.8, +7.8 (FF)
     - 0
     - 0
     -
     - signoff-02.rst
   * - signoff-03
     - d6bd5b6
     - all four
     - make signoff from a clean checkout, release 1.0: lane and lane_eco PASS, pnc and pnc_eco OPEN on mutants alone, own checks pass
     - +36.0, +68.6, +33.0, +68.6
     - 0
     - +7.9, +11.8, +7.8, +11.8 (FF)
     - 0
     - 0
     - die 128,610
     - signoff-03.rst
   * - release-01
     - d6bd5b6
     - all four
     - signoff run --release: lane and lane_eco PASS, pnc and pnc_eco FAIL on mutants
     - +36.0, +68.6, +33.0, +68.6
     - 0
     - +7.9, +11.8, +7.8, +11.8 (FF)
     - 0
     - 0
     -
     - release-01.rst
   * - power-01
     - 4a31794
     - both
     - workload power breakdown of release 1.0 (signoff-03's layouts): lane 87.90 mW, top 459.39 mW
     -
     -
     -
     -
     -
     -
     - power-01.rst
   * - lane-05
     - bb8b4f6
     - lane
     - SRAM clocks gated, frozen outline kept, whole sign-off with --record: SIGNOFF PASS
     - +28.2
     - 0
     - +9.0 (FF)
     - 0
     - 0
     - die 21,066.7
     - lane-05.rst
   * - pnc-09
     - bb8b4f6
     - pnc
     - top with SRAM clocks gated and the lanes of lane-05, slew ECO timing scan_en, sign-off figures with --record
     - +81.5
     - 0
     - +9.1 (FF)
     - 0
     - 0
     - die 128,610
     - pnc-09.rst
   * - flat-01
     - 00c1954
     - pnc
     - flat timing of lane-05 and pnc-09: -7.0 ps with joint input timing, +28.2 ps with inputs timed one at a time
     - +28.2
     - 0
     - +5.4 (FF)
     -
     -
     -
     - flat-01.rst
   * - eco-03
     - dc65047
     - lane, pnc
     - ECO on the release 1.1 lane, 0.441% moved and removed, lane_eco whole sign-off with --record, pnc_eco figures
     - +28.2, +81.5
     - 0
     - +9.0, +9.1 (FF)
     - 0
     - 0
     - die 21,066.7
     - eco-03.rst
   * - power-02
     - abda5b6
     - both
     - workload power breakdown of release 1.1: lane 75.95 mW, top 394.67 mW
     -
     -
     -
     -
     -
     -
     - power-02.rst
   * - signoff-04
     - c34e067
     - all four
     - make signoff from a clean checkout, release 1.1: lane and lane_eco PASS, pnc and pnc_eco OPEN on mutants alone, own checks pass, 78 minutes
     - +28.2, +81.5, +28.2, +81.5
     - 0
     - +9.0, +9.1, +9.0, +9.1 (FF)
     - 0
     - 0
     - die 128,610
     - signoff-04.rst
   * - release-02
     - c34e067
     - all four
     - signoff run --release: lane and lane_eco PASS, pnc and pnc_eco FAIL on mutants
     - +28.2, +81.5, +28.2, +81.5
     - 0
     - +9.0, +9.1, +9.0, +9.1 (FF)
     - 0
     - 0
     -
     - release-02.rst
   * - A_mut
     - 790f02b
     - pnc
     - mutation check with every output checked in every cycle and directed stalls and resets: 25 of 30, 19 of 20
     -
     -
     -
     -
     -
     -
     - test notes, Mutants
   * - C_mut
     - d6ec7dd
     - pnc
     - mutation check with the orders and four_writers cases: 25 of 30, 19 of 20
     -
     -
     -
     -
     -
     -
     - test notes, Mutants
   * - bench-02
     - 83368a9
     - lane_metal, pnc_metal
     - lock, design and bench of the metal ECO design on tests/cases/metal: both PASS (SIGNOFF PARTIAL); the ECO design fails sizes, backpressure seed 1 and resets on those cases
     -
     -
     -
     -
     -
     -
     - bench-02.rst
   * - timing-01
     - d6bd5b6, c34e067
     - lane
     - final layouts of releases 1.0 and 1.1 timed as the sign-off timer reads them: worst path moved from the ingress registers (in_valid) to the radix-3 core and the CORDICs
     - +36.0, +28.2
     - 0
     - not compared
     -
     -
     - die 21,066.7
     - timing-01.rst
   * - timing-02
     - c34e067
     - lane
     - setup of the final lane in the layout tool against the sign-off timer (1,965 endpoints more than 1 ps apart with joint input timing, 265 port paths without); trial build with the stages timing inputs alone, slack check PASS
     - +28.2, +32.6
     - 0
     - +9.0, +8.7 (FF)
     -
     -
     - die 21,066.7
     - timing-02.rst
   * - lane-06
     - b6e1bd9
     - lane
     - sign-off, whole run PASS (29 checks); spare pool of 540 at the floorplan, 54.03%; stages and views time gate inputs one at a time
     - +42.6
     - 0
     - +9.7 (FF)
     - 0
     - 0
     - die 21,066.7
     - lane-06.rst
   * - eco-04
     - b6e1bd9
     - lane_eco
     - sign-off, whole run PASS (29 checks); 1 spare and 775 new cells, 0.432% moved and removed
     - +18.2
     - 0
     - +9.7 (FF)
     - 0
     - 0
     - die 21,066.7
     - eco-04.rst
   * - metal-01
     - b6e1bd9
     - lane_metal
     - sign-off, whole run PASS (29 checks); 8 spares rewired, 16 nets rerouted, base layers unchanged; first form -343 ps at global route
     - +12.3
     - 0
     - +9.7 (FF)
     - 0
     - 0
     - die 21,066.7
     - metal-01.rst
   * - pnc-10
     - b6e1bd9
     - pnc
     - figure checks with --record PASS; spare pool of 225 after legalization
     - +65.0
     - 0
     - +14.5 (FF)
     - 0
     - 0
     - die 128,610
     - pnc-10.rst
   * - signoff-05
     - 75405d1
     - all six
     - make signoff from a clean clone: three lanes PASS, three tops OPEN (mutants; pnc_metal also frozen, a fault of the command)
     - +42.6
     - 0
     - +9.7 (FF)
     - 0
     - 0
     - die 128,610
     - signoff-05.rst
   * - bench-03
     - 19cccd8
     - lane_metal, pnc_metal
     - design and bench of the metal ECO design: both PASS (SIGNOFF PARTIAL, lock not applicable in this checkout); timed ICI_COEF write bench on ici_header: 3 of 3 at both levels, the ECO design 0 of 3
     -
     -
     -
     -
     -
     -
     - bench-03.rst
   * - timing-03
     - e6c6d93
     - pnc
     - final layout: layout tool's setup reading against a sign-off timing run (``--only timing``, setup +36.9, hold +14.8); joint inputs 903 of 8,759 endpoints more than 1 ps off, one at a time 451
     - +36.9
     - 0
     - +14.8
     - 0
     - 0
     - die 128,610
     - timing-03.rst
   * - column-01
     - df76d80
     - pnc_column
     - four layouts to the final layout; scan outputs north, SRAMs facing across a 9.72 um channel in the last; layout tool's figures
     - +21.1
     - 0
     - +15.9
     - 0
     - 0
     - die 128,099
     - column-01.rst
   * - eco-05
     - 204bdb8
     - lane_eco, lane_metal
     - ECO repair's setup margin from the frozen lane's slack (41.8 ps); sign-off, lane_eco FAIL on record alone (setup moved from the recorded +18.2 ps), lane_metal PASS (29 checks); metal stage unchanged
     - +42.1, +11.9
     - 0
     - +9.7, +9.7 (FF)
     - 0
     - 0
     - die 21,066.7
     - eco-05.rst
   * - column-02
     - b420ad7
     - pnc_column
     - final layout on the metal ECO lane of eco-05, shared SRAM channel 10.8 um; layout tool's figures; flat timing +30.3 and +9.7, scan, reset and targets checks pass
     - +20.7
     - 0
     - +13.4
     - 0
     - 0
     - die 128,099
     - column-02.rst
   * - pnc-11
     - db9f05c
     - all seven
     - whole sign-off runs, ``--record`` but ``lane``: lanes SIGNOFF PASS, the four tops SIGNOFF OPEN on mutants (``pnc_metal`` also frozen); tops' power 395.74 to 396.14 mW, tops' drop 0.89 and 0.91%
     - +77.3 (2x2), +59.5 (column)
     - 0
     - +14.0, +12.4
     - 0
     - 0
     - die 128,610 and 128,099
     - pnc-11.rst
   * - signoff-06
     - cc09c88
     - all seven
     - make signoff from a clean clone, 156 minutes: three lanes PASS, four tops OPEN (mutants; pnc_metal also frozen, a fault of the command); every figure as in pnc-11
     - +42.6 (lane), +77.3 (2x2), +59.5 (column)
     - 0
     - +9.7 (FF)
     - 0
     - 0 in the drawn windows
     - die 128,610 and 128,099
     - signoff-06.rst
   * - release-03
     - cc09c88
     - all seven
     - ``--release`` runs on the build of signoff-06, 111 minutes: three lanes PASS, four tops FAIL on mutants (``pnc_metal`` also frozen), every other check passed
     - +42.6 (lane), +77.3 (2x2), +59.5 (column)
     - 0
     - +9.7 (FF)
     - 0
     - 0 in the drawn windows
     - die 128,610 and 128,099
     - release-03.rst
   * - timing-04
     - ddfb143
     - metal ECO lane and 2x2 top at 0.888 ns
     - timing checks of the released layouts on the 1.125 GHz limits: lane 22 failing endpoints, top only the lanes' minimum period
     - -17.2 (lane), +24.3 (top's own)
     - -0.09 ns
     - met
     - \-
     - \-
     - die 21,067 and 128,610
     - timing-04.rst
   * - timing-05
     - 47dd094
     - 2x2 top, three layouts
     - timing of release 1.2, e6c6d93 and release 1.3 at their commits: the 40 ps spread is hold buffers on the ``in_valid`` path
     - +65.0, +36.9, +77.3
     - 0
     - +14.5, +14.8, +14.0
     - 0
     - 0
     - die 128,610
     - timing-05.rst
   * - speed-01
     - 31fc6fe
     - lane_1125
     - synthesis at 0.888 ns to the final layout, whole sign-off run: 28 passed, record had no row; 80.69 mW, drop 0.693%
     - +30.5
     - 0
     - +9.2 (FF)
     - 0
     - 0
     - die 21,452
     - speed-01.rst
   * - speed-02
     - 52bfa8e
     - pnc_1125
     - three layouts: drop 1.69% at 10.04 um between lane columns, then one overflow at 8.42 um, then routed with a 10.53 um central channel; flat +5.4 and +9.2
     - +19.0 (final stage), +33.4 (sign-off)
     - 0
     - +12.3 (FF)
     - 0
     - 0
     - die 130,175
     - speed-02.rst
   * - speed-03
     - 52bfa8e
     - lane_1125, pnc_1125
     - whole sign-off runs with ``--record``: lane PASS, top OPEN on mutants (25 of 30); top 418.81 mW, drop 0.989%
     - +30.5 (lane), +33.4 (top)
     - 0
     - +9.2, +12.3
     - 0
     - 0
     - die 21,452 and 130,175
     - speed-03.rst
   * - timing-06
     - 52bfa8e
     - pnc_1125
     - timing at the absolute 376 and 470 ps port budgets: sign-off reading +12.4 ps, flat -15.6 ps on ``out_ready``
     - +12.4 (sign-off), -15.6 (flat)
     - -84.4 (flat)
     - +9.2
     - \-
     - \-
     - die 130,175
     - timing-06.rst
   * - signoff-07
     - a29ae0d
     - all nine
     - make signoff from a clean clone, 241 minutes: four lanes PASS, five tops OPEN (mutants; pnc_metal also frozen, a fault of the command); every figure as in signoff-06 and speed-03
     - +42.6 (lane), +77.3 (2x2), +59.5 (column), +30.5 and +33.4 (1.125 GHz)
     - 0
     - +9.7, +9.2 (FF)
     - 0
     - 0 in the drawn windows
     - die 128,610, 128,099 and 130,175
     - signoff-07.rst
   * - release-04
     - a29ae0d
     - lane_1125
     - ``--release`` run on the working build: SIGNOFF PASS, 29 checks; the other eight levels not yet run
     - +30.5
     - 0
     - +9.2 (FF)
     - 0
     - 0 in the drawn windows
     - die 21,452
     - release-04.rst
   * - release-05
     - a29ae0d
     - all nine
     - ``--release`` runs on the clean build of signoff-07, side by side: four lanes PASS, five tops FAIL on mutants (pnc_metal also frozen, a fault of the command); figures as in signoff-07
     - +42.6 (lane), +77.3 (2x2), +59.5 (column), +30.5 and +33.4 (1.125 GHz)
     - 0
     - +9.7, +9.2 (FF)
     - 0
     - 0 in the drawn windows
     - die 128,610, 128,099 and 130,175
     - release-05.rst
   * - drop-01
     - c47ea1d
     - pnc_1125
     - sign-off command's drop check alone (``--only ir``) on the final top of speed-02, with the locked 14.9 mW for each 256x128
     - not timed
     - not timed
     - not timed
     - 0
     - not run
     - die 130,175
     - drop-01.rst
   * - area-00
     - 4e905bd
     - lane_area
     - synthesis of the production RTL with each candidate recovery, scratch copies for the CORDIC stage merges
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - cell area 6,874.9 at the floorplan (taken), against 7,577.4
     - area-00.rst
   * - ports-01
     - between 4e905bd and 5864d51, the step in the working tree
     - pnc_metal lanes
     - port delay chains tried on the 2x2 top with the production lanes' views, to the route stage, chains off and on, guards of 5, 10 and 15 ps (15 ps overflowed)
     - +49.5 (extracted)
     - 0
     - +15.2 (FF, extracted)
     - 0 (1 edge at 15 ps)
     - 0 router violations
     - die 128,610
     - ports-01.rst
   * - area-01
     - 45c7185
     - lane_area
     - final layout and the sign-off command's whole run: FAIL on structure (three constant outputs, listed since) and record (no row yet)
     - +13.5
     - 0
     - +9.4 (FF)
     - 0
     - 0 in the drawn windows
     - die 19,996.1
     - area-01.rst
   * - area-02
     - 45c7185
     - pnc_area
     - global route, stopped before detailed routing on two edges over capacity by one track
     - +60.7 (estimate)
     - 0
     - +15.0 (FF, estimate)
     - 2 edges
     - not routed
     - die 123,113
     - area-02.rst
   * - area-03
     - 2dd22d8
     - lane_area
     - final layout on the kept core, final netlist proved equal to the RTL, whole sign-off run with ``--record``; SRAM tap one level higher tried on a copy
     - +13.5
     - 0
     - +9.4 (FF)
     - 0
     - 0 in the drawn windows
     - die 19,996.1
     - area-03.rst
   * - area-04
     - 5864d51
     - pnc_area
     - final layout with chains on in_valid, in_data and out_ready; flat worst path in_valid +21.9
     - +37.8 (extracted)
     - 0
     - +15.1 (FF, extracted)
     - 0
     - 0 router violations
     - die 123,533
     - area-04.rst
   * - area-05
     - 5864d51, port list and setup bound of 59dce0f
     - pnc_area
     - global route, stopped on one edge over capacity in the central channel
     - not timed
     - not timed
     - not timed
     - 1 edge
     - not routed
     - die 123,533
     - area-05.rst
   * - area-06
     - 59dce0f, without its own netlist setting
     - pnc_area
     - final layout with chains on in_data and out_ready after a stop on a kept repair buffer; flat +24.6 and +9.4
     - +48.2 (extracted)
     - 0
     - +12.6 (FF, extracted)
     - 0
     - 0 router violations
     - die 123,653
     - area-06.rst
   * - area-07
     - 59dce0f, with in_data alone delayed
     - pnc_area
     - final layout with chains on in_data alone; flat +24.6 and +9.4, out_ready with four hold buffers
     - +52.8 (extracted)
     - 0
     - +12.7 (FF, extracted)
     - 0
     - 0 router violations
     - die 123,653
     - area-07.rst
   * - area-08
     - 59dce0f
     - pnc_area
     - final layout with chains on in_data and out_ready, and the sign-off command's whole run with ``--record``: SIGNOFF OPEN on mutants alone (25 of 30, the argued survivors)
     - +80.6
     - 0
     - +12.5 (FF)
     - 0
     - 0 in the drawn windows
     - die 123,652.6
     - area-08.rst
   * - area-09
     - 14e9ba3
     - lane_area
     - clock tree to final layout of a copy with power recovery on all positive slack; power read in the layout tool at one activity
     - +19.1 (layout tool)
     - 0
     - +10.0 (FF, layout tool)
     - 0
     - 0 router violations
     - die 19,996.1
     - area-09.rst
   * - signoff-08
     - 14e9ba3
     - all eleven
     - make signoff from a clean clone, three steps at a time, 182 minutes: five lanes PASS, pnc, pnc_eco, pnc_metal, pnc_column and pnc_area OPEN on mutants (pnc_metal also frozen); pnc_1125's run killed for memory and not judged; every layout of the released levels byte for byte release 1.4's
     - +42.6 (lane), +77.3 (2x2), +59.5 (column), +30.5 (1.125 GHz lane), +13.5 and +80.6 (area)
     - 0
     - +9.2 to +14.0 (FF)
     - 0
     - 0 in the drawn windows
     - die 19,996.1 and 123,652.6 (area)
     - signoff-08.rst
   * - release-06
     - 14e9ba3
     - lane_area
     - ``--release`` run on the working build beside the make of signoff-08, stopped by hand at 2,234 s, after its rtl check, to free memory; no verdict
     - not judged
     - not judged
     - not judged
     - 0
     - not judged
     - die 19,996.1
     - signoff-08.rst
   * - probe-01
     - ee09193
     - pnc
     - RTL simulation probe: lane load-to-load 7,240 to 7,282 cycles, latency 7,257 to 7,297, ``in_ready`` 603 cycles after ``rst_n``
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - \-
     - probe-01.rst
   * - probe-02
     - c7035c9
     - pnc
     - RTL simulation probe: latency at 768 counted between the two transfers, 7,255 to 7,295 alone and 7,257 to 7,297 behind another allocation on the lane
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - \-
     - probe-02.rst
   * - late-01
     - ee09193
     - pnc, pnc_eco, pnc_metal, pnc_1125
     - timed write bench, late and window runs: the RTL of 03a7a28 fails 3 of 4 late runs and every window run, ee09193 passes every run (new value at most 39.09 clk cycles before ``csr_ack`` at 0.941 ns); coverage passes with the late runs; mutants 24 of 30 on ``pnc``
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - \-
     - late-01.rst
   * - scan-01
     - ee09193 to 071122f
     - lane, pnc, pnc_1125, pnc_area, pnc_column
     - working builds to GDS with ``scan_en`` timed in shift mode; sign-off timing groups and flat timing only
     - lane +16.3, 2x2 top flat +30.1, speed grade flat -15.4 then +23.6
     - 0
     - lane shift -35.7 then met; ``scan_en`` at FF +28.9 (2x2) and +28.0 (area)
     - 1 gcell edge at a 15% reserve, 0 at 12%
     - 0 router violations
     - \-
     - scan-01.rst
   * - taps-01
     - ee09193
     - pnc
     - timed write bench ``+mode=gaps`` on ``tests/cases/lane_taps``; mutation check 25 of 30 with mutant 20 caught, survivors 3, 17, 23, 25, 28
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - \-
     - taps-01.rst
   * - signoff-09
     - 720a286
     - all eleven levels
     - ``make signoff`` from a clean clone, 193 minutes: 66 of 77 steps passed; every sign-off step FAIL on the record check (release 1.5's figures), the tops also on the levels check, open mutation checks and ``pnc_metal``'s frozen check; ``pnc_eco``'s run killed for memory and repeated
     - lanes +9.5 to +30.1, tops +53.4 to +81.4
     - 0
     - lanes +8.7 to +9.2, tops +7.7 to +14.5
     - 0
     - clean in the drawn windows
     - die 21,066.7 and 128,610.5 (2x2)
     - signoff-09.rst
   * - record-01
     - 720a286
     - all eleven levels
     - ``--record --only`` on signoff-09's build, renewing the moved figures in ``runs/signoff.csv``
     - not judged
     - not judged
     - not judged
     - not judged
     - not judged
     - \-
     - signoff-09.rst
   * - signoff-10
     - c7035c9
     - all eleven levels
     - ``make signoff`` from a clean clone, 201 minutes: 71 of 77 steps passed; the five lanes SIGNOFF PASS, the tops OPEN on the mutation check, ``pnc_metal`` also on the frozen check, ``pnc_1125`` FAIL on the record check as well
     - lanes +9.5 to +30.1, tops +53.4 to +81.4
     - 0
     - lanes +8.7 to +9.2, tops +7.7 to +14.5
     - 0
     - clean in the drawn windows
     - die 21,066.7 and 128,610.5 (2x2)
     - signoff-10.rst
   * - record-02
     - 54ba973
     - ``pnc_1125``
     - ``--record --only slack`` on signoff-10's build, then the level's whole sign-off run again on that build: SIGNOFF OPEN on the mutation check alone
     - +63.1
     - 0
     - +14.2
     - 0
     - clean in the drawn windows
     - die 130,174.8
     - signoff-10.rst
   * - release-06
     - 54ba973
     - eight levels
     - ``--release`` on signoff-10's build: the five lanes SIGNOFF PASS; ``pnc``, ``pnc_metal`` and ``pnc_1125`` FAIL on mutants (24 of 30 by the own bench), ``pnc_metal`` also on frozen
     - as signoff-10
     - 0
     - as signoff-10
     - 0
     - clean in the drawn windows
     - \-
     - release-06.rst
