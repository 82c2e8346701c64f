eco-05: the weighted pilot ECO repaired to the frozen lane's slack
==================================================================

The ECO stage's repair stopped at the flow's 10 ps setup margin on the changed
cones, so the ECO lane of release 1.2 kept +18.2 ps of setup at SS against the
frozen lane's +42.6 ps (eco-04), and the metal change on it (metal-01) started
from that. The stage now times the frozen lane's final database on its own
extracted parasitics at the slow corner, before any edit, and takes the worst
setup slack as the setup margin of the repair and of the loop's test on the
changed registers. The hold margin stays at the flow's 10 ps, because hold was
not what bound the changed registers and the lane's worst hold is a frozen
path. The release 1.2 ECO was first rebuilt here from the same scripts and
gave eco-04's figures (775 new cells, 0.432% moved and removed, +18.2 ps in the
stage's final report). With the new margin the stage logged::

    eco: frozen lane: slow setup 41.8 ps on build/lane/final/pnc_lane.spef, the repair's setup margin
    eco: changed registers: setup -549.2 ps, hold 39.6 ps
    eco: changed registers: setup 13.5 ps, hold 27.3 ps
    eco: changed registers: setup 21.6 ps, hold 18.3 ps
    eco: changed registers: setup 45.7 ps, hold 17.8 ps

The stage reads 41.8 ps where the sign-off timer reads 42.6 ps on the same
layout. The stage reads the constraints before any parasitics, as the lane's
own stages do, so its port budgets count from another register, and its worst
path is ``in_valid`` to ``u_lane_load.block_exponent[3]``. The frozen lane's
own final report gives the same 41.8 ps. With the 10 ps margin the three
rounds had left the changed registers at +5.5 ps on global routes and the loop
ended with them short of the margin. Now the third round ends at +45.7 ps and
the loop ends on its test.

Two effects of the new margin are worth knowing. The global routes read the
frozen lane's own endpoints as low as +29.9 ps (``u_ici_canceller.side0[70]``),
below the margin, and since the repair may touch only the cones and the spare
in use, each round reports them as unrepaired (RSZ-0062). The global routes
also read the lane about 12 ps worse than its extraction, so the cones are
repaired beyond what the frozen lane holds: the worst changed register reads
+69.5 ps at sign-off. The first round resized 1,288 instances, 614 of them to
another threshold voltage, and the targets check counts 5,975 SLVT cells of
53,459 in the ECO lane (11.2%) against 5,285 of 52,726 in the frozen lane
(10.0%). The
incremental global route is timing driven, so it now weighs the changed nets
by the slacks from the frozen lane's extraction. That moved the first global
reading from -543.1 ps to -549.2 ps. A trial session on the untouched database
gave the same timing on global routes with and without the extracted file,
because the estimates replace the parasitics on every net.

The whole run of ``signoff/lane_eco.toml`` (``build/signoff/lane_eco``) passed
every check but one::

    PASS  frozen       5 of 5 items passed, 283 s
    PASS  goals        3 of 3 items passed, 0 s
    FAIL  record       15 of 16 items passed, 0 s
            fail setup_slack_ns: 0.042138, recorded as 0.018234 (within 0.0188)
    SIGNOFF FAIL lane_eco (not signed off): 28 passed; failed: record; not applicable: lock, antenna, rebuilt, levels, faults

The setup figure moved by 23.9 ps from the one recorded for release 1.2, more
than the check's 2% of the period. Only a run with ``--record`` renews
``runs/signoff.csv``, and none was made, so this run does not sign off the ECO
lane. The lock check had no locked copies beside this checkout to compare
with. The goal keeps its denominator, because the frozen lane was rebuilt with
the same 52,735 cells without fill and taps.

============================== ================ ================
Figure                         eco-04 (1.2)     eco-05
============================== ================ ================
spares used                    1                1
cells added                    1,019            961
cells removed                  228              228
cells, fill and taps aside     53,526           53,468
moved and removed              0.432%           0.432%
all instances unmoved, fill    97.072%          97.103%
setup slack, SS                +18.2 ps         +42.1 ps
hold slack, SS                 not recorded     +27.1 ps
setup slack, FF                not recorded     +208.3 ps
hold slack, FF                 +9.7 ps          +9.7 ps
workload power, TT             76.23 mW         76.23 mW
============================== ================ ================

The slacks are the sign-off timer's in mode func. The share with fill counts
every filler that the legalization rounds take out and put back, and it is not
a bound.

Worst paths
-----------

``make lane-eco-worst-paths``, with the frozen lane's and eco-04's endpoints
to compare::

    worst paths:  1    42.1 ps u_lane_load.block_exponent[3]$_DFFE_PP_/D
    worst paths:  2    42.6 ps u_cordic1.stage_x[259]$_DFF_P_/D
    worst paths: u_lane_load.block_exponent[3]$_DFFE_PP_/D 44.4 ps there, 42.1 ps here
    worst paths: u_phase_estimator.cordic_x[17]$_DFFE_PP_/D 18.2 ps there, 82.8 ps here
    worst paths: u_phase_estimator.cordic_x[18]$_DFFE_PP_/D 36.2 ps there, 69.5 ps here

The ECO lane's worst path is now a frozen one, from ``in_valid`` through the
header enable and two hold buffers into ``u_lane_load.block_exponent[3]``, at
+42.1 ps. Its cells and delays are the frozen lane's. The register that the
port budget counts from is clocked at 219.4 ps here and at 217.2 ps in the
frozen lane, which puts the input 2.2 ps later. The frozen check counts 1,782
rerouted nets, and the clock arrivals at some registers moved with them
(latest register 239.8 ps, against 237.8 ps). The weighted sum's worst path,
``u_pilot_correlator.read_index[0]`` to ``u_phase_estimator.cordic_x[17]``,
went from +18.2 to +82.8 ps, and the worst changed register is now
``cordic_x[18]``, from ``read_index[1]``, at +69.5 ps.

The metal ECO was landed again on the new ECO lane without a change to its
stage. It took the same eight spares, left 531 in the pool and touched 16 nets,
and its final netlist is equal to the twice-patched RTL (EQUIVALENT, exit 0).
``make lane-metal-worst-paths`` names the same path as metal-01::

    worst paths:  1    11.9 ps u_lane_load.ici_taps[8]$_DFFE_PP_/D
    worst paths: u_lane_load.ici_taps[8]$_DFFE_PP_/D 12.3 ps there, 11.9 ps here

It runs from ``in_valid`` through the same header enable, ``rebuffer1118``,
``spare_c17_AND2x2_1`` (62.1 ps for six pins and 8.2 fF),
``u_lane_load._2923_`` and two hold buffers (64.6 ps) into
``u_lane_load.ici_taps[8]``. The 0.4 ps is the later port reference, as above.
The metal stage was left as it is. The spare AND2x2 is its only cell on the
path, and a metal change can only choose which spare drives which pins. Fewer
pins a gate would take more AND2x2 spares from farther clusters and load
``rebuffer1118`` with more wire, which is the trade that metal-01 measured in
four arrangements, and nothing read here shows a gain. The weighted pilot
cones do not reach ``u_lane_load``, so the ECO's margin does not reach this
path either.

The whole run of ``signoff/lane_metal.toml`` (``build/signoff/lane_metal``)
passed::

    PASS  frozen       5 of 5 items passed, 271 s
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS lane_metal: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

============================== ================ ================
Figure                         metal-01 (1.2)   eco-05
============================== ================ ================
spares used by the change      8                8
nets rerouted                  16               16
setup slack, SS                +12.3 ps         +11.9 ps
hold slack, SS                 not recorded     +27.1 ps
setup slack, FF                not recorded     +195.3 ps
hold slack, FF                 +9.7 ps          +9.7 ps
workload power, TT             76.23 mW         76.23 mW
============================== ================ ================

The targets check passed on both lanes (``make eco-targets-check``, ``make
metal-targets-check``), with every lane register within 26.95 um of a whole
cluster. Flat timing of the frozen top with four ECO lanes read +42.6 ps of
setup and +9.7 ps of hold, and with four metal ECO lanes +35.8 ps and +9.7 ps.
The top's own sign-off with either lane, the scan and reset checks on the new
netlists and the hand-off views were not run.
