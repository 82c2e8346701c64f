lane-02: lane outline for a 1.6:1 die
=====================================

After lane-01 the lane's core takes an aspect of 1.53 (width over height),
derived from the top's geometry so that four lanes with the west column, east
column, south strip and channels make a die of about 1.6:1. The width beyond
the macro row widens the five pin channels.

================================ ================ ================
Figure                           lane-01          lane-02
================================ ================ ================
core (um)                        138.78 x 147.15  176.80 x 115.56
die (um)                         140.94 x 149.31  178.96 x 117.72
pin channel (um)                 10.37            17.99
utilization after the scan swap  54.01%           53.99%
worst setup slack (ps)           +3.8             -6.7
total negative slack (ps)        0                -20.8
scan chains                      4 of 2,099-2,100 4 of 2,099-2,100
floorplan check                  0 failed         0 failed
================================ ================ ================

The slack is read from placement with estimated wires and ideal clocks
(``place: worst setup slack -6.7 ps, total -20.8 ps``), inside the 5% of the
period (-47 ps) that placement may miss by. Equivalence of the placed netlist
with the RTL was proved (``Verdict: EQUIVALENT (exit 0)``) in functional mode
with ``scan_en`` held at 0.

Not checked in this run: routing, the clock tree, hold, IR drop.
