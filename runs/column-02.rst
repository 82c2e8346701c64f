column-02: the column top on the lanes of release 1.3
======================================================

The ECO stage's new repair margin (eco-05) changed the metal ECO lane's timing
views, so the column top was laid out again from its floorplan on them, with
the scripts of column-01's last run. Global routing after repair overflowed
by one track, this time on a vertical edge in the shared SRAM channel, between
rows 1 and 2::

    violation type: Vertical congestion
    	comment: capacity:24 usage:25 congestion:1
    	bbox = (221.7300, 292.4100) - (222.3000, 292.9800) on Layer -
    route: global route after repair with 1 overflowing gcell edges

Its 25 nets are the data nets of the reader and writers and the repair's
buffers on them, which run north and south between the SRAM rows inside the
channel. The channel had overflowed at 8.64 um in column-01, in the other
direction, so it was widened from 9.72 to 10.8 um, and the logic channel
beside the lanes, which no pin faces, was narrowed from 8.64 to 7.56 um to
keep the die at 247.104 by 518.400 um. The next run routed without overflow::

    route: global route after repair with 0 overflowing gcell edges
    route: detailed route done, 0 router violations, 0 antenna violations
    final: extracted: slow setup 20.7 ps, total 0.0 ps; hold 43.0 ps, total 0.0 ps
    final: extracted: fast setup 198.5 ps, total 0.0 ps; hold 13.4 ps, total 0.0 ps
    clock report: slow insertion 500.6 ps against 595 ps, met
    clock report: slow skew 67.8 ps over 37241 sinks against 100 ps, met
    clock report: fast skew 54.5 ps over 37241 sinks against 100 ps, met

============================== ================ ================
Figure (layout tool)           column-01, run 4 column-02
============================== ================ ================
shared SRAM channel            9.72 um          10.8 um
setup after route repair, SS   +18.7 ps         +28.6 ps
overflow after repair          0                0
setup, extracted, SS           +21.1 ps         +20.7 ps
hold, extracted, FF            +15.9 ps         +13.4 ps
insertion, SS                  500.8 ps         500.6 ps
skew, SS and FF                81.8, 61.8 ps    67.8, 54.5 ps
cells, fill and taps aside     19,823           19,390
spare clusters, spares         31, 279          33, 297
============================== ================ ================

The project's own checks on this layout: flat timing across both levels with
the metal ECO lanes reads setup +30.3 ps at SS and hold +9.7 ps at FF, the
scan shift check passes through every chain, the four-state reset check
passes, and the targets check passes (every register within 26.95 um of a
whole spare cluster). The first flat timing of the column ran the 2x2 top's
netlist and SPEF, which the make that calls the column's checks exported to
the next; the column's checks now name the column's files.
