area-07: out_ready without a delay chain
========================================

The fifth area top delayed ``in_data`` alone. It routed with no overflow and
no router violations, at +52.8 ps of setup at SS and +12.7 ps of hold at FF
on its extraction, and flat timing met at +24.6 and +9.4 ps:

================ ========================== ============================ ============================
Worst flat path  Production top (pnc_metal) area-06, chains on           area-07, chains on
at SS                                       ``in_data`` and              ``in_data``
                                            ``out_ready``
================ ========================== ============================ ============================
from in_valid    +87.0 ps, 4 hold buffers   +84.7 ps, 1 hold buffer      +94.1 ps, 1 hold buffer
from out_ready   +81.1 ps, 2 hold buffers   +68.8 ps, 2 hold buffers     +60.8 ps, 4 hold buffers
                                            and 1 delay buffer
================ ========================== ============================ ============================

Without its chain, the hold repair put four buffers on ``out_ready``'s worst
path against two and a delay buffer with it, so the chain is worth its
place, and ``out_ready`` returns to the list. ``in_valid`` stays off it
(area-04). In both tops the ``in_valid`` path keeps one hold buffer and the
``out_ready`` path two or more: these serve the ports' own short branches,
which share the segment behind the port buffer with their critical paths,
so no delay on a port's net can take them. What remains of the cause is the
capture registers' clock, a few picoseconds after the mean arrival that the
0 ps minimum input delay counts from. Clocking the ingress and egress skid
registers earlier, within the sign-off command's port skew limit, would
remove them and was not tried.

The top's floorplan read the frozen top's synthesized netlist, because the
top's settings name their netlist with a default that the parent make's
exported setting overrides. The two netlists are the same file byte for
byte here (same RTL, constraints and settings), but the area top now names
its own, and the speed grade top, which has read the frozen top's netlist
since release 1.4, waits for the frozen top in ``make signoff``.
