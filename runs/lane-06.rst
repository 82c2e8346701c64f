lane-06: the release 1.2 lane, with its spare pool and joint input timing off
=============================================================================

The lane was rebuilt from the floorplan with the spare pool (specification,
"Spare cells"). The pool's 27 clusters of 20 spares and a tie cell are placed
at the floorplan, so they count in the starting utilization::

    floorplan: spare pool of about 23 clusters, 65.1 um2
    floorplan: frozen core 176.796 x 115.560 um kept, utilization 54.01% in it
    spares: 25 clusters on the checkerboard
    spares: 27 clusters (2 added for gaps), 540 spare cells and 27 tie cells, farthest point 28.75 um from a whole cluster
    floorplan: utilization 54.03% (cells 7526.6 um2, macros 3511.2 um2, core 20430.5 um2)

The utilization stays within half a point of 54%, so the core, the outline
and the pins are those of release 1.1. The estimate ahead of the outline
counted 23 clusters, against the 27 placed, and the floorplan checks the
measured figure against the band, so a larger pool that left it would stop
the stage.

The first build timed gate inputs jointly in the stages, as before, and read
+27.6 ps of setup in its final report. The sign-off command passed its whole
run (30 checks). Run timing-02 then showed that the stages' joint input timing
reads many endpoints slower than the sign-off timer, and the stages were set
to time inputs one at a time from the clock tree on. The lane's views were
first written with the tool's default: the top's run then failed its minimum
period at the lane's clock pin by 15.7 ps (four lanes), because the view's
internal paths were timed jointly. The views now take the same setting.

============================== ================ ================
Figure                         lane-05 (1.1)    lane-06 (1.2)
============================== ================ ================
spare cells                    42               540
starting utilization           53.69%          54.03%
cells, fill and taps aside     51,872           52,735
setup slack, SS                +28.2 ps         +42.6 ps
hold slack, FF                 +9.0 ps          +9.7 ps
workload power, TT             75.95 mW         76.22 mW
============================== ================ ================

The figures of release 1.2 are those of the ``--record`` run of
``signoff/lane.toml``. The worst setup paths of the new lane, by
``make lane-worst-paths`` with the endpoints of release 1.1 to compare::

    worst paths:  1    42.6 ps u_cordic1.stage_x[259]$_DFF_P_/D
    worst paths:  2    44.4 ps u_lane_load.block_exponent[3]$_DFFE_PP_/D
    worst paths:  3    45.8 ps u_cordic1.stage_x[51]$_DFF_P_/D
    worst paths: u_radix3_core.z2_q[31]$_DFF_P_/D 28.2 ps there, 54.5 ps here
    worst paths: u_cordic1.stage_z[261]$_DFF_P_/D 32.7 ps there, 88.0 ps here

The worst path runs from ``u_cordic1.stage_vectoring[8]`` through an OA22x2
and a BUFx3 that drives 25 loads into a chain of AO32, MAJ and FA cells of the
CORDIC's adder, 31 cells in all, with little wire. Every one of release 1.1's
ten worst endpoints gained 15 to 55 ps, the radix-3 core's most. What moved
them is the stages' timing: the repair no longer spends its effort on the
delays of joint inputs that the sign-off timer does not see. The CORDIC's
adders set the slack now, and the synthesis of the CORDICs (timing-01) is
where more could be won.

The workload power rose by 0.27 mW, the leakage and tie loads of the pool and
the changed repair. The pool's spare flip-flops keep tied clocks: the flow's
arrival report, the clock report, the scan check and flat timing list 27 of
them apart in the lane.
