area-02: the first area top, stopped at global route
====================================================

The 2x2 top was laid out around four area lanes (area-01) with the top's own
stages and the area revision's settings, on four threads. The die followed
from the lanes at 442.692 by 278.100 um (123,113 um2, 1.592:1), with the
lane columns 34 strap pitches apart (a 9.34 um channel) and a 10.26 um
channel between the lane rows. Placement read +63.4 ps of setup.

The port delay step of the route stage first stopped on its own chains::

    [ERROR RSZ-3017] insertBufferBeforeLoad: Failed to insert buffer before load for load pin 'portdelay5155/A': portdelay5155 is under dont_touch

The clock tree stage keeps its chains from later repair, so the route stage
now releases a chain that it finds while it works on it, and keeps it again
after. The next start reached the end of the global route and stopped before
detailed routing, as the route stage does on any overflow::

    route: global route with 2 overflowing gcell edges
    route: repaired: slow setup 60.7 ps, total 0.0 ps; hold 38.4 ps, total 0.0 ps
    route: global route after repair with 2 overflowing gcell edges

=============================== ================= =================
Overflowing edge                Usage, capacity   Place
=============================== ================= =================
Horizontal, at 335.7, 152.2 um  18 of 17          central channel, at
                                                  the east lanes'
                                                  egress pins
Vertical, at 415.0, 191.5 um    32 of 31          east column, mouth
                                                  of the shared SRAM
                                                  pin channel under the
                                                  north macros
=============================== ================= =================

The first edge is where the west lanes' egress nets pass the east lanes'
pins, as in the 1.125 GHz top when its lane columns moved to whole strap
pitches (speed-02), and the fix is the same: the central channel one row
wider, 10.53 um. The second carries the reorder SRAMs' input nets and their
hold buffers out of the shared channel, which is widened by 1.08 um to
9.72 um. The die grows to 443.772 by 278.370 um (123,533 um2), under the
goal of 124,000 um2. Area-04 is the next top.
