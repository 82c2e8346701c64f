speed-01: the 1.125 GHz lane
============================

The speed grade's lane (level ``lane_1125``) is the metal ECO design's RTL
taken through the lane's own stages at 0.888 ns, from synthesis to the final
layout, with the settings of ``flow/lane_1125/config.mk`` read after the
lane's. Synthesis at the faster clock gave::

    Note: [FLOW-040] 49800 cells, 8397 of them registers, area 10484.1; the clock of 888 ps is met with 3 ps to spare, by an estimate of the layout (wires, clock tree, buffers at the ports)
    level lane cells 49791 slvt_percent 16.2

against 49,052 cells and an area of 10,405.6 um2 for the metal ECO lane at
0.941 ns. The floorplan derived the core anew at 54% from this netlist and
its spare pool, as the frozen lane's was derived::

    floorplan: utilization 54.98% in the frozen core, more than -1.0 points from 54.0%, so the core is derived anew
    floorplan: cells 7721.5 um2, macros 3511.2 um2, core 178.416 x 116.640 um, die 180.576 x 118.800 um
    spares: 27 clusters (2 added for gaps), 540 spare cells and 27 tie cells, farthest point 29.15 um from a whole cluster
    floorplan: utilization 53.99% (cells 7724.5 um2, macros 3511.2 um2, core 20810.4 um2)

The core is 1.620 um wider and 1.080 um taller than the frozen lane's, at the
same 1.53:1, and every pin keeps its edge and order. The stages then gave
these readings of the layout tool, with no overflow at global route and no
router violation:

=========================== ========== ========== ========== ==========
Stage                       Setup SS   Hold SS    Setup FF   Hold FF
=========================== ========== ========== ========== ==========
placement, estimated wires  -2.6       \-         \-         \-
clock tree (845 hold        +21.7      +14.6      +184.4     +10.0
buffers)
global route, repaired      +20.6      +26.6      +182.8     +10.0
routed, extracted           +25.1      +24.4      +190.0     +9.3
final, extracted            +30.4      +25.8      +190.3     +9.2
=========================== ========== ========== ========== ==========

The placed netlist is equivalent to the RTL (``make lane-1125-equivalence``),
and the floorplan check passed. The whole sign-off run of
``signoff/lane_1125.toml`` passed 28 checks and failed only the record check,
since ``runs/signoff.csv`` had no row for the new level::

    PASS  slack        36 of 36 items passed, 210 s
    PASS  ir           2 of 2 items passed, 986 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for lane_1125: run once with --record, and commit it
    figures: ... power_mw=80.693 period_ns=0.888 setup_slack_ns=0.030472 hold_slack_ns=0.009232 ...

The run with ``--record`` that followed wrote the row (speed-03).

============================== ================= =================
Figure                         ``lane_metal``    ``lane_1125``
============================== ================= =================
clock period                   0.941 ns          0.888 ns
synthesized cells              49,052            49,791
cells, fill and taps aside     53,459            54,666
SLVT share                     11.2%             11.2%
die                            178.956 x 117.720 180.576 x 118.800
starting utilization           54.01%            53.99%
setup slack, SS                +11.9 ps          +30.5 ps
hold slack, FF                 +9.7 ps           +9.2 ps
workload power, TT             76.23 mW          80.69 mW
static drop                    0.670%            0.693%
lines, branches covered        99.3%, 99.1%      99.3%, 99.1%
============================== ================= =================

Every class of failing endpoint of run timing-04 meets. The worst paths are
the radix-3 core's ``sqrt(3)/2`` product (+30.4 ps), ``in_valid`` into the
load unit (+32.1 ps, ``group_size``) and the CORDIC stages (+32.6 ps), and
the path from ``in_valid`` to the ``ici_taps`` enables, which set the
released metal ECO lane's +11.9 ps, is no longer among the endpoints below
+60 ps. Figures that rest on the SRAMs are estimates, because their views are
typical only. The design rule deck ran on 46 of the die's 228 windows.
