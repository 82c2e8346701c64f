Top floorplan
=============

The die is built from what it holds. The four lanes stand in a 2x2 grid with
10 um channels, an east column holds the six reorder SRAMs, a west column holds
the ingress distributor and the clock trunk, and a south strip holds the
register port, the scheduler and the pilot generator. The top's utilization
is a result of this geometry, not an input. The geometry script reads the
lane's outline from its abstract and the SRAM's from the kit, so the die
follows the lane when its size changes.

The figures on this page come from a lane outline of 140.94 by 92.07 um, an
abstract made for floorplanning before the lane's own, so they are estimates.

Sizes
-----

================== =========== ==================================================================
Part               Size (um)   Derivation
================== =========== ==================================================================
Lane               140.94 x    from the lane's abstract
                   92.07
Lane channels      10.04 and   10 um, rounded up to whole sites (0.054 um) and rows (0.27 um)
                   10.26
Lane grid          291.92 x    two lanes and a channel each way
                   194.40
West column        11.99       ingress distributor and the clock trunk
East column        68.53       7.56 pin channel, two SRAMs back to back (16.72 each, 1.08 apart),
                               7.56 shared pin channel, one SRAM, 2.16 to the edge for the
                               egress pins
South strip        35.10       register port, scheduler, pilot generator, ``reg_clk`` tree
North gap          1.08        one halo above the north lanes
Core margin        1.08        on every side
Die                374.60 x    1.61:1, 87,184 um2
                   232.74
================== =========== ==================================================================

The six SRAMs stand three across and two high. The south row holds symbol
parity 0 (``u_sram0`` to ``u_sram2``, west to east) and the north row parity 1
(``u_sram3`` to ``u_sram5``). An SRAM has all its pins on one edge, so the
first and third of a row face west (R0) and the second faces east (MY): the
first SRAM's pins face the channel beside the lanes, and the other two share
the channel between them. The north row is mirrored top to bottom (MX and
R180), so that the address and control pins of every SRAM, at the top of its
pin edge, face the 26 um gap between the rows, beside the central channel.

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
to M6, so the top crosses them only on M7.

Pins
----

============================================== ====== ===== ==================================
Ports                                          Side   Layer Stretch (um)
============================================== ====== ===== ==================================
``clk``                                        south  M5    2.1 to 3.1, the southwest corner
``rst_n``, ``reg_clk``, ``reg_rst_n``          south  M5    3.1 to 6.1
``csr_*``                                      south  M5    13.1 to 154.0, under the SW lane
``scan_*``                                     south  M5    164.1 to 248.6, under the SE lane
``in_*``                                       west   M4    84.8 to 182.0, around the channel
``out_*``                                      east   M4    84.8 to 182.0, around the channel
============================================== ====== ===== ==================================

Each group is spread evenly over its stretch, in name and bit order.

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
technology file's. Each lane gets 221 vias a net from the M7 straps to its
M6 pins. Signals route on M2 to M7.

Clock trunk
-----------

The ``clk`` trunk runs from the pin at the southwest corner up the west column
to the central channel, then east along the channel to the centre of the lane
grid (159.0, 133.4). That is about 289 um of trunk. There it splits west and
east to the four lane clock pins, which lie in the middle of each lane's
channel edge, each 80.9 um from the split. Every flip-flop and SRAM clock pin
of both levels must be reached within 595 ps and all within 100 ps of each
other. The plan allows about 250 ps from the pin to a lane's clock port and
230 ps inside the lane, a mean of 480 ps, and pads the top's own registers to
the same arrival. The SRAM clock pins hang on the register tree. ``reg_clk``
gets its own tree in the south strip.

Placement
---------

The top's cells and SRAMs fill 31.6% of the core outside the lanes after the
scan swap (2,297 um2 of cells and 8,427 um2 of SRAMs in 33,971 um2), and the
whole core is 72.9% full. After global placement and legalization, with the
lanes as black boxes, the top's logic gathers where the lane pins are.

=============== ================ ====== ======= ==============
Region          Size (um)        Cells  Flops   Cell density
=============== ================ ====== ======= ==============
Central channel 291.9 x 10.3     6,971  1,658   36.2%
East column     68.5 x 195.5     6,044  1,360   7.5%
West column     12.0 x 195.5     820    246     6.2%
South strip     372.4 x 35.1     1,041  220     1.1%
=============== ================ ====== ======= ==============

The top's chains are stitched by location after the first global placement,
three on ``clk`` (16 to 18, about 1,180 flip-flops each) and one on
``reg_clk`` (19, 93 flip-flops), with each synchronizer's stages kept together.
