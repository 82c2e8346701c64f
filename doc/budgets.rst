Lane port budgets
=================

Every lane port is registered inside the lane, and the top meets each port
with a register of its own in the central channel. The period is split at the
lane pin: the top gets a share for its register, its channel wiring and its
clock skew to the lane, and the lane gets the rest for its pin buffer, its
wiring to the port register and that register's setup. Both shares count from
the lane's mean clock arrival, as every port budget of the specification does.

The longest wire between a lane pin and a top register follows from the
floorplan. The ingress pins of the east lanes lie about 160 um from the west
edge of the die, and the egress pins of the west lanes about 150 um from the
east column. The top places one register stage in the channel for those ports,
so no wire between a top register and a lane pin is longer than about 150 um.

Top side
--------

These figures were timed at the slow corner (SS, 0.63 V, 100 C) with the 5%
derate, on a path of two SDFHx1 flip-flops with a BUFx4 repeater driving
150 um of M4 (20.3 ohm/um and 0.189 fF/um, the platform's figures) into a BUFx4
at the far end.

============================================== ============ =============
Part of the top's path                         Lane input   Lane output
============================================== ============ =============
Clock to output of the top register            70 ps
Repeater driving 150 um of M4                  68 ps        68 ps
Wire                                           46 ps        46 ps
Receiving buffer                                            80 ps
Setup of the top register                                   42 ps
Skew between the top register and the lane     100 ps       100 ps
Total                                          284 ps       336 ps
============================================== ============ =============

The skew allowance is the whole skew limit across both levels, 100 ps, so the
budget holds wherever the top register sits in the tree.

Budgets
-------

You give the top 55% of the period on each side, 518 ps in ``func``.

========== ============== =========== ====================== ===================
Direction  Delay          Top needs   Top margin             Left to the lane
========== ============== =========== ====================== ===================
Input      518 ps (55%)   284 ps      234 ps                 395 ps
Output     518 ps (55%)   336 ps      182 ps                 395 ps
========== ============== =========== ====================== ===================

The lane's part is the period less the budget and the 28 ps setup
uncertainty. An input needs about 120 ps of it (the 80 ps pin buffer and a
42 ps setup), and an output about 150 ps (a 70 ps clock to output and its
buffer to the pin), so the lane keeps more than 240 ps on either side for its
port registers' place and their distance from the mean arrival.

The minimum delays are 0 on both sides. The shortest top path at the fast
corner (29 ps clock to output, 104 ps for repeater, wire and buffer) arrives
133 ps after its clock, which is more than the 100 ps skew, so a data change
at the lane pin never comes before the lane's mean arrival.

In ``shift`` the same shares apply to the 10 ns period. The lane's outputs
carry a 10 fF load (about 50 um of wire and the top's first repeater), and its
inputs are driven by a BUFx2, weaker than the top's BUFx4 repeaters so that the
wire between a repeater and the pin is covered. Its clock is driven by a BUFx4.
