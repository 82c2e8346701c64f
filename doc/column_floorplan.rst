Column top floorplan
====================

The column top (sign-off name ``pnc_column``) is the 2x2 top laid out again for
a slot about twice as tall as it is wide, between the equalizer (west) and the
demapper (east). The clock generator stands at the slot's southwest corner and
the register bus runs along its south edge. The four lanes are the released
metal ECO lane, placed as its views give it, one above another. The top's RTL,
synthesized netlist, ports, clocks, modes and constraints are those of the
metal ECO top (``pnc_metal``), and its top module is ``pnc_top`` too.

Every part of the layout comes from the top's own scripts. The geometry script
(``flow/pnc/floorplan.py``) reads the lane's outline from its abstract and the
SRAM's from the kit, and places the lanes and SRAMs in the rows and columns
that the configuration asks for (``flow/column/config.mk``, read after
``flow/pnc/config.mk``). The floorplan, grid, clock tree and spare scripts find
the lanes, their pins, the SRAMs and the registers by query. ``make
pnc-column`` runs the top's stages into ``build/pnc_column``.

Figures on this page come from run column-02, the layout of release 1.3's
working build, unless another run is named.

Sizes
-----

================== =========== ==================================================================
Part               Size (um)   Derivation
================== =========== ==================================================================
Lane               178.956 x   from the lane's abstract
                   117.720
Lane channels      10.26 each  10 um, rounded up to whole rows (0.27 um), three of them
Lane column        178.96 x    four lanes and three channels
                   501.66
West column        11.99       ingress registers and the clock trunk, as in the 2x2 top
East column        54.00       7.56 logic channel beside the lanes, two SRAMs (16.72 each) facing
                               each other across a 10.8 pin channel, 2.16 to the edge for the
                               egress pins, rounded up to whole sites
South strip        13.50       register port and its pins, what the outline area leaves
North gap          1.08        one halo above the north lane
Core margin        1.08        on every side
Die                247.104 x   height 2.098 times the width, 128,099 um2
                   518.400
================== =========== ==================================================================

The width is the lane's with the two columns, 247.10 um. The locked outline
goal allows 128,612 um2, so the die can be at most 520.5 um tall, and the lane
column with its channels, the north gap and the margins already takes 504.9 um.
That leaves 15.6 um for the south strip, and 13.5 um (50 rows) is taken. The
height is then 2.098 times the width, inside the 1.8 to 2.2 of the slot.

Only two SRAMs across fit. The 2x2 top's east column, three SRAMs across
(70.69 um), makes the die 263.8 um wide, and the area goal then allows only
487.5 um of height, less than the lane column alone. Six SRAMs in one column
(27.5 um) make it 220.6 um wide, and 2.2 times that, 485.3 um, is again less
than the lane column. Two across and three high meets both.

The top's utilization is a result of the geometry. After the scan swap its
cells and SRAMs fill 25.5% of the core outside the lanes (2,326 um2 of cells
and 8,427 um2 of SRAMs in 42,183 um2), and the whole core is 75.1% full, as in
the 2x2 top.

Lanes
-----

======== ===== =========== ======================================= ======================
Instance Row   Orientation Pins                                    Channel north of it
======== ===== =========== ======================================= ======================
u_lane0  0     R0          north edge, facing channel A            A, 10.26 um
u_lane1  1     MX          south edge, facing channel A            C, 10.26 um
u_lane2  2     R0          north edge, facing channel B            B, 10.26 um
u_lane3  3     MX          south edge, facing channel B            north gap
======== ===== =========== ======================================= ======================

Lane k takes row k from the south. The rows pair up as in the 2x2 top, the
lower lane of a pair upright and the upper one mirrored top to bottom, so that
both face one channel with their pins. No lane is flipped left to right, so
every lane has its ingress pins toward the west column and its egress pins
toward the east column. Channel C lies between the macro rows of ``u_lane1``
and ``u_lane2``, which stand back to back, and no lane pin faces it. It has
rows and carries the clock branch to the reorder clock gates and nets between
the west and east columns. The lanes use M1 to M6, so the top crosses them only
on M7, which runs north and south.

Placement
---------

No unit is given a region. The placer puts each one between the pins and
macros that it talks to, and the final layout has the top's 19,390 cells and
3,706 registers here:

=============== ================ ====== =========
Region          Size (um)        Cells  Registers
=============== ================ ====== =========
East column     54.0 x 501.7     11,512 2,127
Channel A       179.0 x 10.3     2,323  512
West column     12.0 x 501.7     2,116  359
Channel C       179.0 x 10.3     1,604  300
Channel B       179.0 x 10.3     1,456  378
South strip     244.9 x 13.5     369    30
=============== ================ ====== =========

The reorder writers and reader and the egress skid buffers fill the east
column. The ingress registers stand in the west column and at the west ends
of channels A and B, beside the lanes' ingress pins (3.3 to 59.0 um from a
lane's west edge), with the pilot generator. The register file's lane outputs
(``csr_ici``, 63.9 to 83.9 um from a lane's west edge) stand in channels A and
B. The register bridge and the ``reg_clk`` tree hold most of the south strip.

Reorder SRAMs
-------------

======== ======= ======== =========== ============================================
Row      y (um)  SRAMs    Orientation Read data pins
======== ======= ======== =========== ============================================
0        128.52  0 and 1  R180, MX    upper part of the pin edge, 175.9 um for bit 127
1        223.30  2 and 3  MY, R0      lower part, 223.3 um up for bit 0
2        318.34  4 and 5  MY, R0      lower part, 355.0 um for bit 127
======== ======= ======== =========== ============================================

The six SRAMs stand two across and three high, 10.8 um apart, in a block
centered on the lane column's middle (265.4 um). The west SRAM of a row faces
east and the east one west, so all six have their pins in the one shared
channel between them. The block spans 128.5 to 402.3 um, so its bottom row
stands beside the east end of channel A and its top row beside that of
channel B, where the lanes' egress pins are. The bottom row is mirrored top to
bottom and the others are upright, which brings the read data pins of every
row toward the middle row. They span 179 um in height (bit 127 of rows 0 and
2) and 10 um across the shared channel. The read path (240 ps of SRAM read at
sign-off, then the six-way merge into the reader's word register) uses these
wires, and the merge stands in the shared channel and the gaps between rows.

The shared channel is 10.8 um wide, 2.16 um more than the 2x2 top's, because
it takes the reader's and the writers' data registers of all six SRAMs and
their nets between the rows, beside the input hold buffers of two. Global
routing after repair overflowed there by one track at 8.64 um, at the pin face
of ``u_sram2`` (column-01), and again at 9.72 um, on a vertical edge between
rows 1 and 2 (column-02). A first arrangement with the east SRAMs facing the
east edge shared their pin channel with the egress pins and overflowed there
by one track. The logic channel beside the lanes, which no pin faces, gives
the 2.16 um and is 7.56 um wide, so the die keeps its size.

Pins
----

====================================== ====== ===== ===================================
Ports                                  Side   Layer Stretch (um)
====================================== ====== ===== ===================================
``clk``                                south  M5    2.08 to 3.08, the southwest corner
``rst_n``, ``reg_clk``, ``reg_rst_n``  south  M5    3.08 to 6.08
``csr_*``                              south  M5    13.07 to 104.46, under ``u_lane0``
``scan_in``, ``scan_out`` 0 to 7       south  M5    106.46 to 119.86, under the lanes'
(``u_lane0`` and ``u_lane1``)                       scan pins
``scan_in``, ``scan_out`` 8 to 15      north  M5    106.46 to 119.86, over the lanes'
(``u_lane2`` and ``u_lane3``)                       scan pins
``scan_en``, the top's ``scan_in`` and south  M5    121.86 to 192.02
``scan_out`` (16 to 19)
``in_*``                               west   M4    140.00 to 390.82, around the middle
``out_*``                              east   M4    140.00 to 390.82, around the middle
====================================== ====== ===== ===================================

Ingress and egress pins take half the lane column's height around its middle,
the rule of the 2x2 top, which here runs from channel A to channel B. A lane's
chains end at its pin edge, and a scan wire can have buffers only in the
channels, so every lane's scan ports stand on the edge beyond one lane. In the
2x2 top every lane's scan ports are on the south edge, one lane away. In the
column the ports of ``u_lane2`` and ``u_lane3`` are on the north edge, above
their scan pins in channel B. On the south edge their outputs crossed three
lanes, and ``scan_out[15]`` missed its 470 ps output budget by 141 ps in the
final layout (column-01). The requirements fix the sides of the ingress,
egress and register ports, and the scan ports may stand where the chains end.

Nets that cross the die
-----------------------

========================= ============================================= =======================
Path                      Route                                         Length, about
========================= ============================================= =======================
Ingress fan-out           ``in_*`` (west edge, 140 to 391 um) to the    up to 128 um in the
                          ingress registers, then along channel A or B  west column, 60 um
                          to the lane pins                              along a channel
Egress to the writers     lane egress pins at the east ends of A and B  up to 80 um
                          to the writers in the east column
Writers to the SRAMs      a writer's data to any of the six SRAMs       215 to 260 um (writer 1
                                                                        to ``u_sram4``)
Reorder read path         read data pins of six SRAMs to the reader     179 um of pin spread
Reader to egress          reader to ``out_*``                           up to 130 um
Clock to the lanes        see Clock tree                                492 um
Lane scan ports           lane scan pins to the south or north edge     about 130 um over one
                                                                        lane
========================= ============================================= =======================

The ingress and egress ports have the same budgets as in the 2x2 top (376 ps
in, 470 ps out), and every path from a port meets a register in the west or
east column before it runs along a channel. ``in_valid`` stands at the north
end of the ingress stretch, 125 um from the middle of ``in_data``, and its
fan-out to the 128 enables of the ingress skid buffer is the top's most
critical input in both tops.

Clock tree
----------

The tree is built by ``flow/pnc/cts.tcl``, as in the 2x2 top. The script pairs
the four lane clock pins by the channel that they face, and puts the split
halfway between the pairs. Where an upright run from the middle of the pins to
a pair would cross a lane, as in a column, the split stands on the trunk
instead. Each branch runs upright from the split to its pair's height, then
along the pair's channel to the middle of its two clock pins, so both branches
have the same length.

================== =============================================== ========= =========
Chain              Path                                            Length    Buffers
================== =============================================== ========= =========
trunk              ``clk`` pin, up the west column at x = 7 um to  268.4 um  4
                   the split (7.00, 265.41)
branches           split down or up the west column to channel A   223.6 um  4 each
                   (137.4) or B (393.4), then east to x = 102.6
top                split, root of the top's register tree          0         1
gates              split, east along channel C to the reorder      205.4 um  4
                   clock gates (194.9, 283.0)
SRAM rows          gates, along the logic channel, to the lower    154.9 and 3 and 2
                   row and to the two upper rows                   72.3 um
================== =============================================== ========= =========

A chain has one buffer more than its 100 um steps. From the pin to a lane's
clock pin the chains run 492 um, against 447 um in the 2x2 top, through 8
buffers and no pad, and the lane pins are reached at 278.9 to 281.4 ps (SS).
The sinks are then padded in groups, as in the 2x2 top, until all are within
20 ps of the latest group. The south SRAM row (488.7 ps before padding, counted
30 ps later than it is clocked) set the aim, and after padding the lanes'
registers average 485.2 ps and the top's 486.5 ps at the clock tree stage.

========================== ============== ============== ============== ==============
Sinks                      Earliest, SS   Latest, SS     Earliest, FF   Latest, FF
========================== ============== ============== ============== ==============
top registers (3,611)      450.0          475.7          281.6          302.5
top SRAMs (6)              432.8          458.7          274.7          296.2
lane registers             457.7          500.6          294.8          329.2
all sinks (37,241)         432.8          500.6          274.7          329.2
========================== ============== ============== ============== ==============

Insertion is 500.6 ps against 595 ps and the spread 67.8 ps against 100 ps
(54.5 ps at FF). The first layout's spread was 81.8 ps at SS (column-01).

Power grid
----------

The grid is the 2x2 top's (*Top floorplan*, "Power grid"). M7 straps run over
the whole die, north and south, and reach the lanes' M6 supply pins. The grid
script finds the westmost lanes and sets the M7 offset so that a VSS and VDD
pair crosses their middle (x = 102.58 um, offset 3.902 um). All four lanes
stand at that x, so every lane meets the grid at the same places. M8 and M9
straps cover the die. The top's share of the static drop limit is 1.2%.
