eco-02: the top with the ECO lane in every instance
===================================================

The top's own layout is the frozen top's of pnc-08. Its ECO run streams that
layout with the ECO lane's GDS and times, checks and analyses it with the ECO
lane's LEF and Liberty in all four lane instances, two of them mirrored (MX).
The whole run of ``signoff/pnc_eco.toml`` (``pnc_eco``, commit 7ddb8cb with
``--record``) gave SIGNOFF OPEN with 29 checks passed, and only the mutation
check open::

    PASS  frozen       7 of 7 items passed
    PASS  levels       1 of 1 items passed
    PASS  slack        42 of 42 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    OPEN  mutants      1 of 2 items passed
    SIGNOFF OPEN pnc_eco (not signed off): 29 passed; open: mutants

The ``frozen`` check compared the top's final layout with the frozen top's
routed database before fill and found no change to ports, netlist, clock
tree, placement, pins, pin order or outline. The command takes no start that
equals the final layout, which the first attempt named, and fill is the one
difference from the database before it. ``levels`` read the ECO lane's
passing run (eco-01).

================================= ================ ================
Figure                            pnc-08 (frozen)  eco-02
================================= ================ ================
setup slack, SS                   +68.6 ps         +68.6 ps
hold slack, FF                    +11.8 ps         +11.8 ps
static drop, worst rail           1.015%           1.015%
power, workload                   459.39 mW        459.44 mW
mutants caught, all and control   25, 19           25, 19
skew across both levels, SS       71.1 ps          71.5 ps
================================= ================ ================

The mutation check draws the same 30 mutants from the ECO's copy of the RTL,
and the same five survive with the same undecided proofs (``signoff/pending``).
The skew comes from ``make pnc-eco``, whose clock report takes the ECO lane's
arrivals.
