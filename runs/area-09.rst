area-09: power recovery on positive slack in the area lane
==========================================================

The plan asked what sizing and threshold voltage recovery on positive slack
gives. A copy of the area lane's placement (area-03) was taken through the
clock tree, route and final stages with ``RECOVER_POWER_PERCENT`` at 100,
which gives all spare slack to power and area after the setup repair of the
clock tree stage, on two threads beside other runs::

    cts: power recovered on 100% of the paths with positive slack
    final: slow setup 19.1 ps, total 0.0 ps; hold 27.5 ps, total 0.0 ps
    final: fast setup 206.4 ps, total 0.0 ps; hold 10.0 ps, total 0.0 ps

Both final lanes were read in the layout tool at the typical corner with
their own extraction and an activity of 0.1 on every input, the same for
both. That activity is not the workload's, so only the difference counts.

=============================== ================ ================
Figure                          area-03          Recovered
=============================== ================ ================
Setup at SS, hold at FF         +21.6, +9.4 ps   +19.1, +10.0 ps
Power at 0.1 input activity     172.54 mW        171.18 mW
Leakage                         1.2244 mW        1.2182 mW
Combinational leakage           54.6 uW          48.4 uW
SLVT share                      13.3%            11.6%
Final cells                     50,134           50,141
=============================== ================ ================

Recovery takes 0.8% of the power at this activity and 11% of the
combinational leakage, for 2.5 ps of setup, and no cell area at the
floorplan. The area lane meets its power goal without it (75.27 mW against
76.2 mW), so no level takes it, and the setting stays at 0. Neither lane was
run through the sign-off command's power check.
