Lane floorplan
==============

The lane is drawn as the south-west copy (R0): its macro row lies along the
south edge and every signal pin on the north edge, which faces the central
channel. The top places the north lanes mirrored top to bottom (MX), so you
find the same pin order, west to east, on all four lanes.

Macro row
---------

The nine macros stand in one row, flush with the south edge of the core. The
four banks of butterfly 0 take the west half, those of butterfly 1 the east
half, and the twiddle memory stands between them. A fakeram has all of its pins
on its left edge, on M4, so the western macro of each bank pair is mirrored
(MY) and the two face each other across a shared pin channel. The twiddle
memory (R0) has a pin channel of its own on its west side. Macros whose backs
meet are 1.08 um apart.

=================== ======================== ============ ==========
Position, from west Macro                    Orientation  Pins face
=================== ======================== ============ ==========
1                   bank 0 (256x32)          MY           east
2                   bank 1 (256x32)          R0           west
3                   bank 2 (256x32)          MY           east
4                   bank 3 (256x32)          R0           west
5                   twiddles (256x64)        R0           west
6                   bank 4 (256x32)          MY           east
7                   bank 5 (256x32)          R0           west
8                   bank 6 (256x32)          MY           east
9                   bank 7 (256x32)          R0           west
=================== ======================== ============ ==========

Pin channel width
-----------------

A channel between two banks carries 2 x 74 pins (42 inputs and 32 outputs
each), and the twiddle channel 138. Every SRAM input is registered next to its
macro and needs hold buffers, two planned and up to five in the worst case. For
a bank pair that is 84 SDFHx1 (30.6 um2) and 168 to 420 BUFx2 (12.2 to
30.6 um2), 43 to 61 um2 in all. Over the 42 um height of the macros at half
density, these cells need 2.0 to 2.9 um of row width. The floorplan holds the
input registers of each macro in a placement region over the channel that its
pins face, and other cells may join them there.

The wires need more. The 148 signals leave the channel northwards on the
vertical layers M3 (pitch 0.036 um) and M5 (pitch 0.048 um, less the 6% that
the M5 supply straps take), about 47 tracks per um together. At half of these
tracks for the channel's own signals, 148 wires need 6.3 um. With the 1.08 um
halo on both sides that is 8.5 um, and the channel is set to 10.368 um
(192 sites), which leaves about 20% for the routes that cross it.

Outline
-------

The core width follows from the macro row:

  W = 8 x 8.36 + 16.72 + 5 x 10.368 + 3 x 1.08 = 138.68 um,

138.78 um on the site grid. The core height follows from the utilization
target of 54%, counting standard cells after the scan swap and macros over the
core area:

  H = (A_cells + A_macros) / (0.54 x W).

The floorplan script measures A_cells from the synthesized netlist with every
flop counted as its scan twin, rounds H to the row height of 0.27 um, and
reports the utilization that it reaches. The die adds a margin of 1.08 um on
every side.

=============================== ============= ===================
Figure                          Plan          First RTL
=============================== ============= ===================
Standard cells                  27,000        48,398
Cell area after scan swap       3,440 um2     7,519 um2
Macro area                      3,511 um2     3,511 um2
Core width                      138.78 um     138.78 um
Core height                     about 90 um   147.15 um
Die                             140 x 92 um   140.94 x 149.31 um
=============================== ============= ===================

The first synthesis of the lane gave 48,398 cells, against the planned 27,000 to
30,000, so the lane grows to about 141 x 149 um at the same width.


Spare cells
-----------

The spare pool (specification, "Spare cells") is placed at the floorplan,
after the power grid and before any standard cell, so that its area counts in
the starting utilization. Its 27 clusters stand on a checkerboard at a 25 um
pitch over every row, the pin channels between the SRAMs included, 25 from the
checkerboard and 2 where sampled points were still beyond 30 um. Each holds 20
spares and a TIELOx1 in a box about 2 um wide and three rows tall.

=============================== =================== ===================
Figure                          Release 1.1         Release 1.2
=============================== =================== ===================
Spare cells                     42, in one place    540 in 27 clusters
Starting utilization            53.69%              54.03%
Core                            176.796 x 115.560   176.796 x 115.560
Farthest register from a whole  not measured        26.95 um
cluster
=============================== =================== ===================

The pool adds 65.1 um2 of cells. The utilization stays within half a point
of 54%, so the floorplan keeps the frozen core, and the outline and pins are
those of release 1.1. The farthest register is the targets check's figure on
the final layout (lane-06).

Pins
----

All 177 signal pins are on M5 on the north edge, each group spread evenly over
its stretch and in bit order from west to east.

============================ ================ ===========================
Ports                        Pins             Share of the core width
============================ ================ ===========================
``in_*``                     67               0.01 to 0.33
``csr_*``                    33               0.35 to 0.47
``rst_n``                    1                0.47 to 0.49
``clk``                      1                the middle
``scan_*``                   9                0.53 to 0.59
``out_*``                    66               0.63 to 0.99
============================ ================ ===========================

Power grid
----------

M1 and M2 carry the rails. M5 straps (0.12 um wide, 5.4 um pitch) run over the
whole lane, across the macros, where they meet the SRAMs' horizontal M4 supply
pins. M6 straps (0.288 um wide, 5.4 um pitch) are the lane's supply pins.
Because M2 and M6 both run horizontally, the rails reach M6 only through the M5
straps.

Clock tree
----------

The tree builder builds the lane's register tree from the ``clk`` pin, with
BUFx24 at the root, BUFx4 to BUFx16f below it, clusters of up to 30 sinks and
M5 wires. The SRAMs are not on that tree. Before the tree is built, the nine
SRAM clock gates are taken off the clock net. Each is then fed from the tree
net three levels above the register leaf buffer nearest to it, and drives a
BUFx12f beside its macro's clock pin, because a gate cannot drive the pin
itself (specification, "SRAM clock gating"). The SRAMs are so clocked ahead of
the registers around them, which gives their inputs the hold that the macros
ask for. In the final lane of release 1.1 (run lane-05), at the slow corner:

=============================== ==========================
Sinks                           Clocked after the pin
=============================== ==========================
8,397 registers                 209.6 to 252.2 ps, mean
                                224.5 ps
9 SRAMs                         180.9 to 194.1 ps, 30.4 to
                                43.6 ps before the mean
=============================== ==========================

The final lane holds 1,387 hold buffers from the repairs after the tree and
at routing. The top clocks the four lane
pins alike, and its clock report adds these arrivals to the pin's (Top
floorplan, Clock tree).

Area revision
-------------

The area lane (``lane_area``) is this floorplan around the production RTL
synthesized for area (specification, "Area revision"), built by the same
scripts with the settings of ``flow/lane_area/config.mk``. Its core is derived
anew at 54% starting utilization from its own netlist and spare pool, at the
production lane's aspect of 1.53, because the top's 1.6:1 needs no other
(``make lane-area-floorplan``, run area-01), and kept from then on
(``CORE_FROZEN_SIZE``).

=============================== =================== ===================
Figure                          Production lane     Area lane
=============================== =================== ===================
Cells and spare pool            7,523.5 um2         6,941.1 um2
Macros                          3,511.2 um2         3,511.2 um2
Core                            176.796 x 115.560   172.098 x 112.590
Die                             178.956 x 117.720   174.258 x 114.750
Die area                        21,066.7 um2        19,996.1 um2
Starting utilization            54.03%              53.94%
Pin channels between macro      17.99 um            17.05 um
pairs, at the narrowest
Spare clusters, farthest point  27, 28.75 um        26, 26.96 um
of the rows from a whole one
=============================== =================== ===================

The macro row needs 138.68 um, and the core width beyond it goes to the pin
channels, so the narrower core leaves them 0.94 um narrower than the
production lane's. The write data of banks 2, 3, 6 and 7 comes from the
registers of banks 0, 1, 4 and 5, which synthesis joined with theirs, so each
of those 32-bit buses runs from one pin channel to the next, across two
macros (about 17.8 um of macro). The spare pool has one cluster fewer on the
smaller core and keeps its 30 um reach. The pins keep their edge (north, M5), their
order and their shares of the core width, so every pin moves with the
outline. The integration notes give the new positions.
