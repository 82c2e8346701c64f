Top floorplan
=============

The die is built from what it holds. The four lanes stand in a 2x2 grid with
10 um channels, an east column holds the six reorder SRAMs, a west column holds
the ingress distributor and the clock trunk, and a south strip holds the
register port, the scheduler and the pilot generator. The top's utilization
is a result of this geometry, not an input. The geometry script reads the
lane's outline from its abstract and the SRAM's from the kit, so the die
follows the lane when its size changes.

The figures on this page come from ``make pnc-place`` with the lane's views
that ``make lane-abstract`` wrote from the placed lane (``make lane-place``).
The lane has no clock tree and no routes yet, so every timing figure here is
an estimate, with ideal clocks and wires estimated from the placement.

Sizes
-----

================== =========== ==================================================================
Part               Size (um)   Derivation
================== =========== ==================================================================
Lane               178.956 x   from the lane's abstract
                   117.720
Lane channels      10.04 and   10 um, rounded up to whole sites (0.054 um) and rows (0.27 um)
                   10.26
Lane grid          367.96 x    two lanes and a channel each way
                   245.70
West column        11.99       ingress distributor and the clock trunk
East column        70.69       8.64 pin channel, two SRAMs back to back (16.72 each, 1.08 apart),
                               8.64 shared pin channel, one SRAM, 2.16 to the edge for the
                               egress pins
South strip        35.10       register port, scheduler, pilot generator, ``reg_clk`` tree
North gap          1.08        one halo above the north lanes
Core margin        1.08        on every side
Die                452.79 x    1.59:1, 128,610 um2, the outline in the locked limits
                   284.04
================== =========== ==================================================================

The lane's outline was chosen for this aspect: its core is 1.53 times as
wide as it is tall, and with the columns and the strip above the die comes to
1.59:1.

The six SRAMs stand three across and two high. The south row holds symbol
parity 0 (``u_sram0`` to ``u_sram2``, west to east) and the north row parity 1
(``u_sram3`` to ``u_sram5``). An SRAM has all its pins on one edge, so the
first and third of a row face west and the second faces east: the first
SRAM's pins face the channel beside the lanes, and the other two share the
channel between them. The rows stand at the ends of the column, flush with the
lane grid, and leave a 77.7 um gap between them beside the central channel,
where the reorder logic is placed.

An upright SRAM has its read data pins at the low end of its pin edge and its
address and control pins at the high end. The north row is upright (R0, MY,
R0) and the south row is mirrored top to bottom (MX, R180, MX), so that the
read data pins of every SRAM face the gap. The read path (the SRAM's 240 ps
read at sign-off, then the six-way merge into the reader's word register) has
one cycle, while address, control and write data leave registers with a whole
cycle, so the read data get the short wires. In a placement with the address
pins toward the gap, and without setup repair, the read paths from ``u_sram3``
missed setup by up to 159 ps; with the read data pins toward the gap they met.

Every lane and SRAM has a 1.08 um halo. Rows are cut under every macro and its
halo, and taps stand every 25 um.

Lanes
-----

======== ======== ================ =============================================
Instance Slot     Orientation      Pins
======== ======== ================ =============================================
u_lane0  SW       R0               north edge, facing the central channel
u_lane1  SE       R0               north edge, facing the central channel
u_lane2  NW       MX               south edge, facing the central channel
u_lane3  NE       MX               south edge, facing the central channel
======== ======== ================ =============================================

No lane is flipped left to right, so every lane has its ingress pins toward
the west column and its egress pins toward the east column. The lanes use M1
to M6, and their abstract blocks those layers over the whole lane, so the top
crosses a lane only on M7, north and south. No buffer can stand on a lane, so
a net that crosses one has buffers only at its edges.

Pins
----

================================================ ====== ===== ==================================
Ports                                            Side   Layer Stretch (um)
================================================ ====== ===== ==================================
``clk``                                          south  M5    2.08 to 3.08, the southwest corner
``rst_n``, ``reg_clk``, ``reg_rst_n``            south  M5    3.08 to 6.08
``csr_*``                                        south  M5    13.07 to 104.46, under the SW lane
``scan_in``, ``scan_out`` of the west lanes      south  M5    106.46 to 119.86
(0 to 3, 8 to 11)
``scan_en``, the top's ``scan_in`` and           south  M5    121.86 to 293.46
``scan_out`` (16 to 19)
``scan_in``, ``scan_out`` of the east lanes      south  M5    295.46 to 308.86
(4 to 7, 12 to 15)
``in_*``                                         west   M4    97.61 to 220.46, around the channel
``out_*``                                        east   M4    97.61 to 220.46, around the channel
================================================ ====== ===== ==================================

Each group is spread evenly over its stretch, in name and bit order. The
floorplan finds the scan ports of each lane column by the lane that their net
reaches, and places them straight below the lanes' own scan pins, which lie
between 95.4 and 104.8 um from the lane's west edge. A lane's scan chains end
at its channel edge, so a scan output crosses a lane on its way south. With all
scan ports in one stretch under the SE lane, the buffers of these nets went
round the lanes, and ``scan_out[12]`` missed its 470 ps output budget by
172 ps at placement. Below the lanes, the worst (``scan_out[8]``) missed by
105 ps before setup repair was added to the placement, and meets after it.

Power grid
----------

========= ============= ========== ============================================================
Layer     Width (um)    Pitch (um) Use
========= ============= ========== ============================================================
M1, M2    0.018         0.54       rails of the top's rows
M5        0.12          5.4        straps of the top's rows, crossing the SRAMs' M4 pins
M6        0.288         5.4        straps of the top's rows, stopping at the lanes
M7        0.544         10.8       straps over the whole die, joining the lanes' M6 pins
M8        1.6           10.8       straps across the die
M9        1.6           10.8       straps across the die, the top's supply pins
========= ============= ========== ============================================================

Pitches are per net, VDD and VSS side by side. Vias between M6 and M9 use a
cut pitch of 0.078 um (0.114 um between M8 and M9), wider than the grid
builder's own, because the rule deck's cut spacing above M6 is wider than the
technology file's. Each lane's M6 supply straps (22 of VDD, 23 of VSS) meet
the M7 straps in 352 (east lanes) or 374 (west lanes) via arrays a net. The power grid
check of the placement finds every shape of VDD and VSS connected. Signals
route on M2 to M7.

Clock tree
----------

Every flip-flop and SRAM clock pin of both levels must be reached within
595 ps of the ``clk`` pin and all of them within 100 ps of each other. Inside
a lane the registers are clocked 197 to 230 ps after its clock pin and its
SRAMs 165 to 172 ps after it, at the slow corner (``make lane-abstract`` reads
these from the finished lane with its extracted wires). The lane alone thus
takes 64 ps of the window, and the top has to clock all four lane pins alike
and its own registers with the lanes' registers.

``make pnc-cts`` builds the tree in ``flow/pnc/cts.tcl``. The trunk, its
branches and the pads are placed by the script, and the tree builder builds
only the trees of the top's own registers:

================== ============================================= ========= ==========
Chain              Path                                          Length    Buffers
================== ============================================= ========= ==========
trunk              ``clk`` pin, up the west column at x = 7 um,  352.1 um  5
                   east along the central channel to the split
                   (197.08, 159.03)
west, east         split to the middle of each side's two lane   94.5 um   2 each
                   clock pins (x = 102.59 and 291.56)
top                split, root of the top's register tree        0         1
gates              split to the four reorder clock gates         219.0 um  4
                   (401.73, 144.66)
SRAM rows          gates, along the pin channel beside the       124.4 and 2 each
                   lanes, to each row of reorder SRAMs           153.3 um
================== ============================================= ========= ==========

Chain buffers are BUFx16f (LVT), one every 100 um at most. Each reorder SRAM
is clocked through its own clock gate and a buffer beside its clock pin
(specification, "SRAM clock gating"). The script finds the SRAMs through the
gates on their clock pins, places each gate at its SRAM's pin and feeds the
three gates of a row from the net ahead of the row chain's last buffer, which
it takes out, since a gate adds about as much delay as a chain buffer. The tree builder
then builds one tree behind the top's tap (2,481 registers), one behind each
clock gate (274 registers each) and one for ``reg_clk`` (95 registers). The
gated trees are built as short as possible, because a gate is clocked from
its own branch and padded later, not from a leaf of the top's tree. An SRAM
clock pin loads as much as 40 register clock pins, so each SRAM has a buffer
of its own beside its pin.

The sinks are then balanced in groups, each with a point where a pad buffer
(BUFx4) can delay it: the four lanes (both branch ends together), the top's
registers, the registers behind each gate, and each SRAM row. A lane's
arrival counts its pin plus the lanes' mean register arrival (211.0 ps), and
an SRAM row counts 30 ps later than it is clocked, so that the SRAMs end up
ahead of the registers around them for their 50 ps of input hold. Every group
more than 20 ps ahead of the latest one gets a pad, until none is. The groups
are timed on global routes, since estimates from the placement priced the
branches as M5 and missed the routed lanes by about 30 ps against the top's
registers. Both branches always take the same pads, so the four lanes stay
equal. The trunk, the branches, the pads and the SRAM buffers are kept as
placed through the later repairs.

To check the result across both levels, ``scripts/clock_report.py`` adds the
lane's own arrivals behind each lane pin to the top's arrivals, and fails when
the latest sink is over 595 ps or the spread over 100 ps, at either corner.
``make pnc-cts``, ``pnc-route`` and ``pnc-final`` run it on their stage as
``clock_report.txt``. Fed an arrival file in which one reorder register was
made 80 ps late, it reported a skew of 116.4 ps and exited with 1.

Figures from run pnc-09 (the final top of release 1.1, extracted wires, the
lane's final views), late arrivals of the rising edge from the ``clk`` pin, in
ps:

========================== ============== ============== ============== ==============
Sinks                      Earliest, SS   Latest, SS     Earliest, FF   Latest, FF
========================== ============== ============== ============== ==============
lane clock pins            321.0          327.6          210.9          216.3
lane registers             510.0          559.3          322.9          354.2
lane SRAMs                 481.3          501.2          305.9          319.8
top registers (3,611)      524.2          547.0          334.2          352.9
top SRAMs (6)              488.6          501.3          319.9          330.6
all sinks (37,241)         481.3          559.3          305.9          354.2
========================== ============== ============== ============== ==============

Insertion is therefore 559.3 ps against the specification's 595 ps, and the
spread 78.0 ps against 100 ps (48.4 ps at the fast corner). The top's SRAMs
are clocked 40.2 ps ahead of the mean of the top's registers at the slow
corner. The sign-off command's clock checks on the same layout (``--only
clocks``) passed, with a mean latency of 500.8 ps and a skew of 24.5 ps over
the top's own registers, which are all that it counts.
The ``reg_clk`` tree's mean latency is 173.2 ps at SS. Of its 95 registers, about 40
stand in the south strip; the rest were placed near the register file in the
central channel, so the tree reaches up there.

Placement
---------

After the scan swap the top's cells and SRAMs fill 25.5% of the core outside
the lanes (2,305 um2 of cells and 8,427 um2 of SRAMs in 42,148 um2), and the
whole core is 75.1% full. After placement, repair and legalization the cells
take 2,616 um2, 26.2% of the core outside the lanes. The top has 17,181 cells,
1.5% of them SLVT.

=============== ================ ====== ======= ==============
Region          Size (um)        Cells  Flops   Cell density
=============== ================ ====== ======= ==============
Central channel 368.0 x 10.3     6,221  1,423   25.7%
East column     68.5 x 246.8     9,707  1,981   8.6%
West column     12.0 x 246.8     820    222     4.8%
Lane channel    10.0 x 246.8     173    21      0.9%
South strip     448.5 x 35.1     423    42      0.3%
=============== ================ ====== ======= ==============

The top's logic gathers where the lane pins and the SRAM pins are: in the
central channel and in the gap between the SRAM rows. The south strip is
almost empty, because the register file and the scheduler talk mostly to the
lanes. The strip is kept at the planned 35 um because it sets the die's
aspect with the present lane outline.

The top's chains are stitched by location after the first global placement,
three on ``clk`` (16 to 18, 1,191 or 1,192 flip-flops each) and one on
``reg_clk`` (19, 93 flip-flops), with each synchronizer's stages kept together.
Each chain runs south to north and back over four strips, so that it starts
and ends near the south edge. The four stages of the reset synchronizers are
asynchronous flip-flops without a scan twin and stay out of the chains.

Placement timing is taken at the slow corner with the lane's slow timing
view. Setup repair at placement leaves logic and pin order as synthesis made
them. The worst setup slack is +39.4 ps (``scan_out[10]``, from ``u_lane2``
across ``u_lane0``), with no failing endpoint.

Spare cells
-----------

The top's spare pool (specification, "Spare cells") is placed after the
placement is legal, because a first global placement puts some registers over
the lanes. Its clusters go one at a time where they cover the most registers
still beyond 27 um, on free sites, until every register is within reach. The
placement of release 1.2 took 25 clusters of 9 spares and a TIELOx1, 225
spares in all, and the farthest register lies 26.27 um from a whole cluster
(pnc-10). The 3 um left of the 30 um reach covers the moves of later repair and
the clock tree, and the targets check measures it again on the final layout.


Speed grade
-----------

The 1.125 GHz top (``pnc_1125``) is this floorplan around the 1.125 GHz lane,
built by the same scripts with the settings of ``flow/pnc_1125/config.mk``.
The lane's outline is derived anew from its own netlist at 54% starting
utilization (``make lane-1125-floorplan``), and the die follows from it.

================== ==================== ==================== =====================================
Part               1.0625 GHz (um)      1.125 GHz (um)       Derivation
================== ==================== ==================== =====================================
Lane core          176.796 x 115.560    178.416 x 116.640    7,721.5 um2 of cells and 65.1 of
                                                             spares against 7,523.5 and 65.1, with
                                                             3,511.2 of SRAMs, at 1.53:1
Lane die           178.956 x 117.720    180.576 x 118.800    1.08 margin on every side
Channel between    10.04                8.42                 lane columns 189.0 um apart, 35 strap
lane columns                                                 pitches of 5.4 um
Channel between    10.26                10.26                as above
lane rows
West column, east  as above             as above             as above
column, strip
Die                452.79 x 284.04      454.410 x 286.200    1.588:1, 130,052 um2
Top utilization    25.1%                25.2%                cells and reorder SRAMs over the core
                                                             outside the lanes, at the floorplan
================== ==================== ==================== =====================================

The lane keeps its pins on the same edge and in the same order. They move
with the outline, so the top's channel wiring is that of the 2x2 top.

The upper straps keep the lanes' 5.4 um supply pin pitch, and a VSS and VDD
pair crosses the middle of the west lanes, where the drop analysis takes each
lane's current. The frozen lane and a 10.04 um channel put the east lanes
exactly 35 pitches further, so the pairs crossed their middle too. The wider
speed grade lane with the same channel put the east lanes' middle 1.62 um from
its pair, and the drop on VSS reached 1.69% at ``u_lane3`` against the top's
1.2% (run speed-02). The channel between the lane columns is therefore
narrowed to whole strap pitches (``PNC_LANE_COLUMN_STEP``), to 8.42 um, under
the 12 um limit.

The top's most critical input at 0.888 ns is ``in_valid``, which fans out to
the 128 enables of the ingress skid buffer. In the 2x2 top it stands at the
north end of the ingress stretch, about 61 um from the middle of ``in_data``,
and it meets by 55.0 ps in the released layout at 0.888 ns (run timing-04).
In ``pnc_1125``, ``in_valid`` and ``in_ready`` stand in the middle of the
ingress stretch, between ``in_data[31]`` and ``in_data[32]``, where the skid
buffer's registers are placed, and every ingress pin keeps its even spacing.
The released tops keep their pins.

The hold repair of the speed grade's top put six buffers at the reorder
reader's skid inputs behind ``out_ready``, and that path read -15.4 ps in
flat timing at 0.888 ns. The top therefore delays its ``in_data`` inputs and
``out_ready`` on their own nets, as the area revision's top does
(specification, "Port hold in the area top"), and the path then meets.

Area revision
-------------

The area revision's top (``pnc_area``) is the 2x2 floorplan around four area
lanes, built by the same scripts with the settings of
``flow/pnc_area/config.mk``. The die follows from the lanes (run area-02).

================== ==================== ==================== =====================================
Part               Production (um)      Area revision (um)   Derivation
================== ==================== ==================== =====================================
Lane die           178.956 x 117.720    174.258 x 114.750    *Lane floorplan*, "Area revision"
Channel between    10.04                9.34                 lane columns 183.6 um apart, 34 strap
lane columns                                                 pitches of 5.4 um
Channel between    10.26                10.80                two rows wider, after the first two
lane rows                                                    tops overflowed there by one track
                                                             (runs area-02 and area-05)
West column, east  11.99, 70.69, 35.10  11.99, 71.77, 35.10  the shared reorder pin channel 1.08 um
column, strip                                                wider, 9.72 um (run area-02)
Die                452.79 x 284.04      443.772 x 278.640    1.593:1, 123,653 um2
Top utilization    25.1%                25.5%                cells and reorder SRAMs over the core
                                                             outside the lanes, at the floorplan
================== ==================== ==================== =====================================

The lane columns stand a whole number of strap pitches apart, as in the
1.125 GHz top, so that a VSS and VDD pair of the upper straps crosses the
middle of every lane. The clock trunk runs 344.7 um from the pin to the split,
and the four branches to the lane clock pins are 97.2 um each.

The area lane's registers are clocked over 51 ps after its clock pin, against
38 ps in the production lane. With the production top's SRAM lead of 30 ps,
the earliest reorder SRAM and the latest lane register lay 101.8 ps apart at
SS, over the 100 ps limit, so the area top's reorder SRAMs lead its
registers by 20 ps (``PNC_SRAM_LEAD``), which gave 76.2 ps (run scan-01).
