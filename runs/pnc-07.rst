pnc-07: slew ECO and the top's whole sign-off run
=================================================

The top of commit c2699d7 adds the slew ECO stage between routing and the
final layout. It found one net above its guard of 250 ps, the east lanes'
``scan_en`` (259 ps in the flow's timer at ``rebuffer7/A``), buffered it at
(222.85, 155.25) um, halfway along its 184 um, and routed the changed nets
with no router violation::

    eco: 1 nets above the guard of 250 ps
    eco: net6 buffered at (222.85, 155.25) um, 184.2 um from its driver to its farthest load
    eco: detailed route done, 0 router violations
    eco: 0 pins above the guard after the change

The whole run with ``--record`` then gave SIGNOFF OPEN, with every check
passed but the mutation check, which stays on its pending row::

    PASS  electrical   13 of 13 items passed
    PASS  slack        42 of 42 items passed
    PASS  clocks       16 of 16 items passed
    OPEN  mutants      1 of 2 items passed
    PASS  lvs          7 of 7 items passed
    PASS  ir           2 of 2 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
    PASS  levels       1 of 1 items passed
    SIGNOFF OPEN pnc (not signed off): 28 passed; open: mutants

================================= ================ ================
Figure                            pnc-06           pnc-07
================================= ================ ================
electrical                        2 slew misses    pass
setup slack, SS                   +49.0 ps         +49.0 ps
hold slack, FF                    +3.2 ps          +3.2 ps
static drop, worst rail           1.02%            1.02%
power (workload, lanes included)  459.4 mW         459.4 mW
lines, branches covered           99.3%, 99.2%     99.3%, 99.2%
mutants caught, all and control   25, 19           25, 19
================================= ================ ================

The project's own checks on the same final netlists all pass: flat timing
across both levels (setup +11.7 ps at SS, hold +3.4 ps at FF), the scan shift
through all 20 chains, the four-state reset run, insertion 548.6 ps and skew
97.9 ps across both levels at SS, and the targets check. The deck ran on 267
of the die's 1,334 windows, as the command draws them, and its 387,906
markers in 15 rules that stock blocks also break were not judged.

What is left: the top's mutation check catches 25 of 30 against a bar of 26,
and the across-level skew has 2.1 ps to spare. The thin hold margin at the
top (+3.2 ps) and in flat timing (+3.4 ps) both come from the later lane
clock pins of pnc-06.
