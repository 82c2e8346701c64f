signoff-04: make signoff of both designs, release 1.1
=====================================================

``make signoff`` ran in a fresh clone of commit c34e067 with an empty build
folder and the lock folder beside it. It rebuilt the frozen design and the
ECO, ran the sign-off command on all four levels and every check of the
project's own on both designs, and collected the hand-off views, in 78
minutes on four threads a step (CI ran beside it for its first 7 minutes)::

    PASS lane-final
    PASS lane-abstract
    PASS pnc-final
    PASS pnc-abstract
    PASS signoff-lane (SIGNOFF PASS lane: 30 passed; not applicable: frozen, antenna, rebuilt, levels)
    FAIL signoff-pnc (SIGNOFF OPEN pnc (not signed off): 30 passed; open: mutants; not applicable: frozen, antenna, rebuilt)
    PASS flat-timing
    PASS clock-report
    PASS lane-scan-check
    PASS pnc-scan-check
    PASS lane-reset-check
    PASS pnc-reset-check
    PASS sram-read-check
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
their pending rows, with the same five survivors as in release 1.0 (test
notes, Mutants). The record check passed at all four levels against the
figures of lane-05, pnc-09 and eco-03, the planted faults of the lane and the
top were reported as they must be, and the lock check compared the locked
limits at all four levels. The final DEFs of the lane, the top and the ECO
lane are byte for byte those of the working build of those runs.

================================= ========== ========== ========== ==========
Figure                            lane       pnc        lane_eco   pnc_eco
================================= ========== ========== ========== ==========
setup slack, SS                   +28.2 ps   +81.5 ps   +28.2 ps   +81.5 ps
hold slack, FF                    +9.0 ps    +9.1 ps    +9.0 ps    +9.1 ps
workload power, TT                75.95 mW   394.67 mW  75.96 mW   394.73 mW
static drop, worst rail           0.670%     0.877%     0.670%     0.877%
lines and branches covered        99.1,      99.3,      99.2,      99.4,
                                  98.9%      99.2%      99.1%      99.3%
mutants caught, all and control   27, 18     25, 19     27, 18     25, 19
flat timing, setup and hold                  +28.2,                +28.2,
                                             +5.4 ps               +5.0 ps
insertion and skew, SS                       559.3,                559.4,
                                             78.0 ps               77.8 ps
================================= ========== ========== ========== ==========

The drops of a lane and the top add to 1.547%, within the 2% of the
specification. Against signoff-03 (release 1.0), setup fell by 7.8 ps in the
lane and rose by 12.9 ps at the top, the top's hold fell from +11.8 to +9.1 ps
and the insertion rose from 530.5 to 559.3 ps. The release runs of the
sign-off command on this commit are recorded in release-02.
