pnc-09: the top with its SRAM clocks gated, and the lanes of release 1.1
========================================================================

The top of release 1.1 clocks each of its six reorder SRAMs through a clock
gate in its wrapper (commit 7a2f87f) and holds four lanes of lane-05. The die,
the lane placements and the top's floorplan are those of release 1.0.

Clock tree
----------

The clock tree stage finds every SRAM through the gate on its clock pin, takes
the gates off the clock net with the lanes' and the registers' pins, and feeds
the gates of each SRAM row from ahead of the row chain's last buffer, which is
taken out (design review G2)::

    cts: 4 lane, 6 SRAM gate, 4 gate and 2515 register clock pins taken off clk
    cts: sram_south chain of 3 buffers over 124.4 um, to (385.34, 36.64)
    cts: sram_north chain of 3 buffers over 153.3 um, to (385.34, 281.53)

The clock report of the final layout, with the lanes' arrivals from their own
views:

============================== ============== ============== ==============
Figure                         pnc-08 (1.0)   pnc-09, SS     pnc-09, FF
============================== ============== ============== ==============
insertion, both levels         530.5 ps       559.3 ps       354.2 ps
skew, both levels              71.1 ps        78.0 ps        48.4 ps
top SRAMs, mean                               495.8 ps       325.9 ps
top registers, mean                           536.0 ps       342.9 ps
lane registers, mean                          524.9 to       334.0 to
                                              531.6 ps       339.4 ps
============================== ============== ============== ==============

The top's SRAMs are clocked 40.2 ps ahead of the top's registers at SS. The
insertion rose by 28.8 ps and the skew by 6.9 ps. The latest sink is a lane
bank register, 35.7 ps under the 595 ps cap, and the earliest a lane SRAM.

Slew ECO
--------

The first whole run of the top on this layout failed the electrical check on
one net, the branch of ``scan_en`` that feeds the reorder writers' clock gates:
345 ps at ``u_reorder.u_writer0.u_clock_gate.u_cell/SE`` against the limit of
320 ps. The slew ECO (``flow/pnc/eco.tcl``) had searched for slow nets with
``scan_en`` held at 0 by the ``func`` constraints, so it never saw that net's
slew. It now clears the case on ``scan_en`` for the search and sets it again
after (commit bb8b4f6)::

    eco: u_reorder.u_writer0.u_clock_gate.u_cell/SE at 345.11 ps on net net7
    eco: 1 nets above the guard of 310 ps
    eco: net7 buffered at (284.33, 149.99) um, 216.4 um from its driver to its farthest load
    eco: 0 pins above the guard after the change

Results
-------

============================== ============== ==============
Figure                         pnc-08 (1.0)   pnc-09 (1.1)
============================== ============== ==============
synthesized cells              13,976         13,969
cells, fill and taps aside     18,858         19,306
setup slack, SS                +68.6 ps       +81.5 ps
hold slack, FF                 +11.8 ps       +9.1 ps
workload power, TT             459.39 mW      394.67 mW
flat timing, setup and hold    +36.7, +8.6    +28.2, +5.4
                               ps             ps (flat-01)
============================== ============== ==============

The figures come from the sign-off command's run with ``--record`` on the
working build of commit bb8b4f6, limited to the checks that give them (bench,
size, placement, routing, power, slack, constrained, exceptions and sdc). ``make targets-check`` on the same build passed: SLVT is 8.8% of all cells
(4.5% of the top's, 9.3% of a lane's), the channels between the lanes are
10.02 and 10.26 um, and the die is 452.79 by 284.04 um, 1.59:1. The whole run
of the top and the project's other checks are in signoff-04.
