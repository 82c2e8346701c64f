pnc-06: paired M7 straps over the lane columns
==============================================

The grid of pnc-05 was changed twice before this whole run (commit e59711c).
A first attempt put the pairs at the wrong offset, because the grid builder
sets a strap's center, not its edge, at the offset from the core, and starts
with ``VSS``. It read 1.88% (``pnc_ir2``). With the offset corrected the pairs
stand 0.4 um either side of the middle of both lane columns, and the drop fell
to 1.02% (``pnc_ir3``, lanes at 87.9 mW each). Two builds in between stopped
on a global route that overflowed by one track at one gcell in the east
column, where a pair now stood. Widening the shared SRAM pin channel did not
clear it, and was undone. M7 carries under 4% of its tracks in signals, so its
routing reserve went from 15% to 5%, which cleared it.

The whole run (``--record``) then passed ``ir`` and ``drc`` and failed
``electrical`` by less than a picosecond::

    FAIL  electrical   11 of 13 items passed
            fail slew/func/SS: 2 pins over; worst rebuffer7/A 0.3203 ns (at most 0.32),
                 u_lane3/scan_en 0.3193 ns (at most 0.3192)
    PASS  ir           2 of 2 items passed
    OPEN  mutants      1 of 2 items passed
    SIGNOFF FAIL pnc (not signed off): 27 passed; failed: electrical; open: mutants

================================= ================ ================
Figure                            pnc-05           pnc-06
================================= ================ ================
setup slack, SS                   +51.5 ps         +49.0 ps
hold slack, FF                    +13.0 ps         +3.2 ps
static drop, worst rail           1.62%            1.02%
insertion, skew (both levels)     525.4, 78.2 ps   548.6, 97.9 ps
flat timing, setup and hold       +36.1, +8.6 ps   +12.1, +3.4 ps
================================= ================ ================

Diagnosis
---------

Both pins are on one net. It carries ``scan_en`` to the east lanes and runs
184 um along the central channel from ``rebuffer6``. The flow's own timer
reads 259 ps at its far end from the same extracted wires, 61 ps below the
sign-off timer, so the route stage saw no violation and did not repair it.

The clock trunk to the lanes also came out 30 ps later than in pnc-05 (lane
clock pins at 316 to 319 ps at SS), which moved the lanes' registers later
against the top's. That cost the across-level skew (97.9 ps against 100),
the flat setup margin (the worst path is now the ``rst_n`` release into the
reset synchronizer) and the top's hold margin. All still pass.

Fix
---

A slew ECO stage now runs on the routed top before the final layout
(pnc-07). It takes every net with a pin above a guard of 250 ps, 78% of the
limit, inserts a buffer halfway from the driver to the farthest load and
routes the changed nets again.
