signoff-03: make signoff of both designs, release 1.0
=====================================================

``make signoff`` ran in a fresh clone of commit d6bd5b6 with an empty build
folder and the lock folder beside it. It rebuilt the frozen design and the
ECO, ran the sign-off command on all four levels and every check of the
project's own on both designs, and collected the hand-off views, in 70
minutes on four threads a step::

    PASS lane-final
    PASS lane-abstract
    PASS pnc-final
    PASS pnc-abstract
    PASS signoff-lane (SIGNOFF PASS lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults)
    FAIL signoff-pnc (SIGNOFF OPEN pnc (not signed off): 29 passed; open: mutants; not applicable: frozen, antenna, rebuilt, faults)
    PASS flat-timing
    PASS clock-report
    PASS lane-scan-check
    PASS pnc-scan-check
    PASS lane-reset-check
    PASS pnc-reset-check
    PASS lane-check
    PASS targets-check
    PASS lane-eco
    PASS lane-eco-equivalence
    PASS pnc-eco
    PASS signoff-lane_eco (SIGNOFF PASS lane_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults)
    FAIL signoff-pnc_eco (SIGNOFF OPEN pnc_eco (not signed off): 30 passed; open: mutants; not applicable: antenna, rebuilt, faults)
    PASS eco-flat-timing
    PASS eco-clock-report
    PASS eco-lane-scan-check
    PASS eco-pnc-scan-check
    PASS eco-lane-reset-check
    PASS eco-pnc-reset-check
    PASS eco-targets-check
    PASS handoff

Only SIGNOFF PASS counts in the summary, so the two tops' lines read FAIL and
make ends with an error. Both tops are open on the mutation check alone, on
their pending rows. The record check passed at all four levels, and the lock
check compared the locked limits at all four. The frozen layouts are the same
as the working build's of lane-04 and pnc-08, DEF for DEF, and the ECO lane's
as eco-01's.

================================= ========== ========== ========== ==========
Figure                            lane       pnc        lane_eco   pnc_eco
================================= ========== ========== ========== ==========
setup slack, SS                   +36.0 ps   +68.6 ps   +33.0 ps   +68.6 ps
hold slack, FF                    +7.9 ps    +11.8 ps   +7.8 ps    +11.8 ps
mutants caught, all of 30         27         25         27         25
flat timing, setup and hold                  +36.7,                +18.4,
                                             +8.6 ps               +8.5 ps
insertion and skew, SS                       530.5,                530.8,
                                             71.1 ps               71.5 ps
================================= ========== ========== ========== ==========

This commit is release 1.0. It was tagged ``v1.0`` in the working clone,
but tags do not travel with the main branch, so the release notes name the
release by its commit. The release runs of the
sign-off command on it are recorded in release-01.
