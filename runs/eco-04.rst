eco-04: the weighted pilot ECO on the release 1.2 lane
======================================================

The weighted pilot ECO was landed again by its scripted stage on the lane of
release 1.2 (lane-06). The stage now takes a spare only within 10 um of the
cell's place, so that the cone stays beside its own logic and the pool is
left for later changes, and it spreads the new cells from the middle of their
fixed ends instead of the middle of the spares, which now cover the lane.
The proof found the same 48 registers as in eco-03, and one cone cell, an
INVx1, went to a spare::

    eco: 776 cone cells for 48 registers
    eco: 1 spares used, 775 new cells

The first run stopped in legalization::

    [ERROR DPL-0036] Detailed placement failed, 221 sites short

The new cells had no room inside the 2 um margin around them from which the
fillers are taken, because the pool's clusters and the denser placement of
release 1.2 fill the rows nearby. The margin was widened to 4 um, and the
stage then legalized every cell within 19.22 um. The ECO's moved and removed
cells are counted against the new lane's 52,735 cells::

    bound: at least 97.0% of the 52735 cells without fill and taps unmoved: 99.568%

The whole run of ``signoff/lane_eco.toml`` with ``--record`` passed all 29
checks. Setup at SS is +18.2 ps, against +42.6 ps for the lane, because the
ECO's repair stops at the flow's 10 ps margin on the changed cones.

============================== ================ ================
Figure                         eco-03 (1.1)     eco-04 (1.2)
============================== ================ ================
spares used                    32               1
new cells                      744              775
cells, fill and taps aside     52,664           53,526
moved and removed              0.441%           0.432%
setup slack, SS                +28.2 ps         +18.2 ps
hold slack, FF                 +9.0 ps          +9.7 ps
workload power, TT             75.96 mW         76.23 mW
============================== ================ ================

The pool left after the ECO serves the metal change (metal-01): the ECO's
reach touches no cluster near ``u_lane_load``.
