speed-03: whole sign-off runs of the speed grade
================================================

The speed grade's final layouts (``lane_1125`` of speed-01, ``pnc_1125`` of
speed-02's third layout) were run through the whole sign-off command with
``--record``, one at a time on four threads, the top first. Their figures are
the first rows of the two levels in ``runs/signoff.csv``::

    SIGNOFF FAIL pnc_1125 (not signed off): 27 passed; failed: levels; open: mutants; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS lane_1125: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The top's levels check failed because it read the lane's report of speed-01,
whose record check had no row yet. The lane's run that followed wrote the row
and passed every check, so in ``make signoff``, where the lane runs first, the
top's levels check reads a passing lane. The top's mutation check caught 25 of
30 (bar 85%), with survivors 3, 17, 23, 25 and 28 and control mutant 102, the
argued survivors of every top, and stands on its pending row.

============================ ============== ==============
Figure                       ``lane_1125``  ``pnc_1125``
============================ ============== ==============
setup slack, SS              +30.5 ps       +33.4 ps
hold slack, FF               +9.2 ps        +12.3 ps
workload power, TT           80.69 mW       418.81 mW
power goal                   85.5 mW        447.4 mW
static drop                  0.693%         0.989%
lines, branches covered      99.3%, 99.1%   99.4%, 99.3%
mutants, all and control     90%, 90%       83.3%, 95%
synthesized cells            49,791         13,937
die                          21,452 um2     130,175 um2
============================ ============== ==============

The top's power counts its four lanes. The drop of the top adds to the
lane's, 1.68% in all against 2%. The SRAM power for the drop is the locked
limits' 14.8 mW for each 256x128, which its pending row discusses. The design
rule deck ran on 46 of the lane's 228 windows and on 267 of the top's 1,334,
and found nothing beyond the classes of a stock block there. Every figure that
rests on the SRAMs is an estimate.
