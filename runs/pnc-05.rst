pnc-05: whole sign-off run of the top with lanes in arrival order
=================================================================

The top of commit ddc7614 (lanes taken in arrival order, upper grid at the
lanes' 5.4 um pin pitch, the wider shared SRAM pin channel and the corrected
GDS stream) was run whole with ``--record``. Every check passed but ``ir``,
and ``mutants`` stayed open on its pending row::

    PASS  gatesim      24 of 24 items passed
    PASS  slack        42 of 42 items passed
    PASS  clocks       16 of 16 items passed
    OPEN  mutants      1 of 2 items passed
    PASS  lvs          7 of 7 items passed
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 1.439 % (at most 1.2), 10.1 mV at u_lane3 (291.558, 223.203)
            fail drop/VSS: 1.6227 % (at most 1.2), 11.4 mV at u_lane0 (102.582, 94.473)
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
    PASS  levels       1 of 1 items passed
    SIGNOFF FAIL pnc (not signed off): 27 passed; failed: ir; open: mutants

================================= ================ ================
Figure                            pnc-04           pnc-05
================================= ================ ================
setup slack, SS                   +52.7 ps         +51.5 ps
hold slack, FF                    +10.8 ps         +13.0 ps
power (workload, lanes included)  459.4 mW         459.4 mW
static drop, VDD and VSS          3.65%, 3.38%     1.44%, 1.62%
drc, lvs                          fail (overlap)   pass
gate-level runs                   0 of 24          24 of 24
lines, branches covered           99.3%, 99.2%     99.3%, 99.2%
mutants caught, all and control   25, 19           25, 19
synthesized cells                 13,853           13,976
================================= ================ ================

The deck ran on 267 of the die's 1,334 windows, as the command draws them,
and its 390,435 markers in 16 rules that stock blocks also break were not
judged. The mean ``clk`` arrival that the port budgets count from is 468 ps
at SS and 304 ps at FF.

A run of the ``ir`` check alone (``pnc_ir1``) had read 0.70% on the same
grid. That run did not run ``power``, so the lanes drew no current in it, and
its figure is void. The commit message of 7147c0c quotes it.

Diagnosis
---------

The current files show where the drop is. The analysis draws each lane's
current at the middle of each of its 21 M6 pins on a net, about 3.8 to 6 mA a
pin. From there the current runs along the lane's 0.288 um M6 to the nearest
M7 strap of its net, 1.6 um away for ``VSS`` at ``u_lane0``, which alone is
2.1 ohm and 8 mV. The M7, M8 and M9 straps beyond it add about 3 mV.

Fix
---

Each M7 ``VDD`` strap now has its ``VSS`` strap 0.256 um beside it, at the
same 5.4 um pitch, and the offset puts one such pair across the middle of
both lane columns, each strap 0.4 um from it. The metal on M7 is the same as
before. The next run is pnc-06.
