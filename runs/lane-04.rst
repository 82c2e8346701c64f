lane-04: lane rebuilt from a clean build folder, whole sign-off
===============================================================

The lane was rebuilt from synthesis in an empty build folder and run whole
through the sign-off command twice. Its layout is the same, cell for cell, as
that of lane-03: the synthesized netlist and the final DEF compare equal byte
for byte after the assertion guard of commit 8453860, which adds no logic.

The first whole run (``lane_full_3``, with ``--record``) passed every check
but ``record``, which failed only because its pending row no longer matched
a failure::

    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row lane:record: remove the row
            note: 13 figures were written to runs/signoff.csv, not compared

With the row removed, the second whole run (``lane``, commit cc93ee0) passed::

    PASS  structure    7 of 7 items passed
    PASS  bench        15 of 15 items passed
    PASS  coverage     3 of 3 items passed
    PASS  equiv        6 of 6 items passed
    PASS  slack        36 of 36 items passed
    PASS  lvs          7 of 7 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  power        3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  record       15 of 15 items passed
    SIGNOFF PASS lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

=========================== =============== ==============
Figure                      lane-03         lane-04
=========================== =============== ==============
setup slack, SS             +36.0 ps        +36.0 ps
hold slack, FF              +7.9 ps         +7.9 ps
clock latency, skew         210 ps, 30.6 ps 210 ps, 30.6 ps
power (workload)            87.9 mW         87.9 mW
static drop                 0.798%          0.798%
router and deck violations  0               0
lines, branches covered     99.1%           99.1%, 98.9%
mutants caught              27, 18          27, 18 (90%)
=========================== =============== ==============

The deck ran on 44 of the die's 216 windows, as the command draws them, and
its 18,732 markers in ten rules that stock blocks also break were not judged.
The five surviving mutants are listed in the run's notes. Three are in the
butterfly rounding, the derotator and a clock gate's enable, and two in the
ICI write address and the pilot beat select. The bars allow for them, and
no test has yet been written to catch them.
