timing-01: worst setup paths of the lane, release 1.0 against release 1.1
=========================================================================

The lane's setup slack at the slow corner fell from +36.0 ps in release 1.0
(lane-04) to +28.2 ps in release 1.1 (lane-05). To compare the two layouts,
both lanes were rebuilt with ``make lane-final`` in separate worktrees of
commits d6bd5b6 and c34e067. The rebuilt release 1.0 lane has 52,982 cells
without fill and taps, as in lane-04. The release 1.1 lane has 51,872, as in
lane-05, and its SPEF equals that of the sign-off run of signoff-04 except
for the header. The release 1.0 final stage extracts in the layout tool, so
its DEF was extracted again by ``flow/lane/extract.tcl`` of release 1.1 in
OpenROAD, as the sign-off command extracts. Both layouts were then timed by
``scripts/worst_paths.tcl`` in OpenROAD at SS with ``constraints/lane_func.sdc``
(5% derates, 28 ps setup uncertainty). The script reads the ten worst
endpoints of release 1.1 exactly as the sign-off timer's run of signoff-04
(``timing/func/SS``) reads them, to 0.1 ps, and puts release 1.0 at +36.0 ps,
as in lane-04::

    worst paths:  1    28.2 ps u_radix3_core.z2_q[31]$_DFF_P_/D
    worst paths:  2    29.5 ps u_radix3_core.z1_q[31]$_DFF_P_/D
    worst paths:  3    32.7 ps u_cordic1.stage_z[261]$_DFF_P_/D
    worst paths: worst slack 28.2 ps, wrote endpoints.tsv, stages.tsv, paths.rpt and summary.txt

Worst paths
-----------

In release 1.1 every one of the ten worst endpoints is a register-to-register
path inside the radix-3 core or a CORDIC. The same endpoints had 30 to 78 ps
more slack in release 1.0. The data path is the time from the launching
register's clock pin to the endpoint:

=== ================================== ========= ========= ============ ============
#   Endpoint                           1.1 (ps)  1.0 (ps)  1.1 data     1.0 data
                                                           path (ps)    path (ps)
=== ================================== ========= ========= ============ ============
1   ``u_radix3_core.z2_q[31]``         +28.2     +76.9     843.1        798.3
2   ``u_radix3_core.z1_q[31]``         +29.5     +77.6     842.1        797.5
3   ``u_cordic1.stage_z[261]``         +32.7     +110.5    837.5        768.2
4   ``u_radix3_core.z1_q[30]``         +34.9     +69.5     834.5        805.0
5   ``u_cordic0.stage_x[337]``         +35.2     +65.6     831.5        812.1
6   ``u_radix3_core.z2_q[30]``         +35.3     +70.3     833.9        804.2
7   ``u_cordic1.stage_x[310]``         +35.7     +78.7     835.2        798.8
8   ``u_radix3_core.z1_q[29]``         +36.2     +75.0     833.5        799.2
9   ``u_cordic1.stage_z[263]``         +36.7     +71.0     857.4        808.7
10  ``u_cordic0.stage_z[263]``         +37.4     +82.4     851.9        817.8
=== ================================== ========= ========= ============ ============

The worst path of release 1.1 starts at ``u_radix3_core.difference_real_q[1]``,
clocked at 249.3 ps through the core's clock gate, and passes 28 cells, all
in the radix-3 core, with less than 3 ps of wire delay in all. The capture
clock arrives at 207.5 ps, the clock reconvergence pessimism gives back
35.3 ps and the setup time is 35.2 ps. The data path from ``paths.rpt``
(fanout, cap in fF, slew, delay and time in ps)::

     5    5.8   68.7   92.9  342.2 v u_radix3_core.difference_real_q[1]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     1    0.6   13.7   40.6  382.9 v u_radix3_core._1693_/Y (OA21x2_ASAP7_75t_L)
     1    0.6   15.2   35.2  418.1 v u_radix3_core._1694_/Y (AO221x1_ASAP7_75t_L)
     1    1.0   12.9   22.2  440.2 v u_radix3_core._1695_/Y (OA21x2_ASAP7_75t_L)
     1    0.7   13.2   31.8  472.1 v u_radix3_core._1696_/Y (MAJx2_ASAP7_75t_L)
     1    0.8   15.6   33.3  505.4 v u_radix3_core._1697_/Y (OA222x2_ASAP7_75t_L)
     1    1.1   22.0   33.9  539.3 v u_radix3_core._2048_/Y (OA331x1_ASAP7_75t_SL)
     2    1.7   27.4   16.8  556.1 ^ u_radix3_core._2051_/Y (OAI21x1_ASAP7_75t_SL)
     1    1.6   22.1   12.1  568.2 v u_radix3_core._2056_/Y (AOI21x1_ASAP7_75t_SL)
     2    1.4   63.7   28.9  597.1 ^ u_radix3_core._2057_/CON (FAx1_ASAP7_75t_SL)
     2    1.4   21.3   22.8  619.9 ^ u_radix3_core._2150_/Y (AO21x1_ASAP7_75t_SL)
     3    2.2   22.4   32.5  652.3 ^ u_radix3_core._2154_/Y (MAJx2_ASAP7_75t_L)
     2    2.1   23.7   17.0  669.3 v u_radix3_core._2193_/Y (OAI21x1_ASAP7_75t_L)
     2    2.1   24.1   35.1  704.4 v u_radix3_core._2198_/Y (AO21x1_ASAP7_75t_L)
     1    1.5   19.2   32.6  737.0 v u_radix3_core._2202_/Y (AO21x1_ASAP7_75t_L)
     4    3.5   35.2   35.8  772.8 v u_radix3_core._2203_/Y (XNOR2x1_ASAP7_75t_L)
     3    3.0   38.3   41.2  813.9 v u_radix3_core._2277_/Y (XOR2x1_ASAP7_75t_L)
     1    0.7   17.3   40.0  854.0 v u_radix3_core._2296_/Y (AO221x1_ASAP7_75t_L)
     3    2.8   20.5   34.7  888.6 v u_radix3_core._2499_/Y (OA21x2_ASAP7_75t_L)
     2    1.1   20.3   35.1  923.7 v u_radix3_core._2504_/Y (OR4x1_ASAP7_75t_SL)
     2    1.2   15.7   23.8  947.5 v u_radix3_core._2505_/Y (AO21x1_ASAP7_75t_SL)
     2    1.6   16.1   19.8  967.2 v u_radix3_core._2512_/Y (OA21x2_ASAP7_75t_SL)
     2    2.0   17.9   28.6  995.9 v u_radix3_core._2520_/Y (MAJx2_ASAP7_75t_SL)
     2    2.0   34.9   17.6 1013.5 ^ u_radix3_core._2522_/Y (OAI21x1_ASAP7_75t_SL)
     2    1.9   33.5   15.3 1028.8 v u_radix3_core._2561_/Y (AOI22x1_ASAP7_75t_SL)
     1    1.6   37.7   20.2 1048.9 ^ u_radix3_core._2788_/Y (OAI22x1_ASAP7_75t_SL)
     2    0.8   20.9   22.1 1071.0 ^ u_radix3_core._2794_/Y (XOR2x1_ASAP7_75t_SL)
     1    0.5   15.9   21.3 1092.3 ^ u_radix3_core._2797_/Y (AO22x1_ASAP7_75t_SL)
                15.9    0.0 1092.4 ^ u_radix3_core.z2_q[31]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)

In release 1.0 the ten worst endpoints were all ingress registers,
``in_valid`` to ``u_lane_load.beat_data[*]``, at +36.0 to +39.4 ps. The worst
of them passed eight cells, three of them hold buffers that took 113.4 ps.
In release 1.1 the same ten endpoints have +68.5 to +121.5 ps, with five or
six cells on each path.

Cause
-----

The loss is not one path that became slower. The limit moved from the
ingress paths of release 1.0 to register paths of the radix-3 core and the
CORDICs, and those paths have 19 to 69 ps more data path delay in release
1.1. None of the ten worst paths of either release passes an SRAM or an SRAM
clock gate, so the gating does not act on them directly.

To find where the delay arose, OpenSTA timed both synthesized netlists with
ideal clocks and no wires (a single probe run, not kept as a script):

================================== ========= ========= ======================
Endpoint                           1.0 (ps)  1.1 (ps)  Stages, 1.0 and 1.1
================================== ========= ========= ======================
``u_radix3_core.z2_q[31]``         +104.7    +103.6    27, 28
``u_cordic1.stage_z[261]``         +150.0    +66.0     26, 25
``u_cordic0.stage_x[337]``         +118.9    +8.0      24, 26
``u_cordic1.stage_x[310]``         +115.8    +92.3     21, 24
``u_cordic0.stage_z[263]``         +130.0    +119.7    26, 25
``u_lane_load.beat_data[16]``      +106.7    +218.6    3, 3
================================== ========= ========= ======================

The CORDIC paths lost their margin in synthesis. Their RTL did not change
between the releases, but synthesis mapped the units differently after the
SRAM wrappers gained their clock gates (lane-05 counts 700 cells fewer in the
CORDICs, the derotator and the butterflies). The radix-3 path has the same
synthesized delay in both releases and lost its margin in the layout. Its
data path is 44.8 ps longer. The core's clock gate now sits three buffers
below the clock port in place of two, so the launch clock arrives 28.0 ps
later and the capture clock 19.7 ps later. That costs 8.3 ps of skew, of which the
reconvergence pessimism gives back 5.8 ps. The 1.1 lane flow has no power
or threshold-voltage recovery step. Its final netlist holds 4,798 SLVT cells
against 5,511 in release 1.0 (6,448 and 6,796 after synthesis).

The layout stages also repair against their own reading of these paths. They
time a gate's inputs that carry one signal as switching together, which the
sign-off timer does not. Run timing-02 compares the two readings. A build of
release 1.1 whose stages time each input alone, with nothing else changed,
reached +32.6 ps at the sign-off command's slack check. Every endpoint in the
table above gained 10.7 to 29.5 ps, and the new worst path runs from
``u_cordic0.out_x[0]`` to ``u_derotator.partial_high[35]``.

============================ ================ ================ ==================
Figure                       1.0 (lane-04)    1.1 (lane-05)    1.1, inputs timed
                                                               alone (timing-02)
============================ ================ ================ ==================
setup slack, SS              +36.0 ps         +28.2 ps         +32.6 ps
worst endpoint register      beat_data[16]    z2_q[31]         partial_high[35]
worst endpoint unit          u_lane_load      u_radix3_core    u_derotator
hold slack, FF               +7.9 ps          +9.0 ps          +8.7 ps
cells, fill and taps aside   52,982           51,872           51,838
============================ ================ ================ ==================

The rest of the release 1.0 margin can come back only from the data paths.
Synthesis would have to give the CORDICs their release 1.0 delay back, and
nothing was tried for that. The stages' repair margin of 10 ps was also left
as it is.

Not checked
-----------

Hold and the shift mode were not compared between the releases. Each figure
rests on one layout run per release, and the spread between runs of the
same flow was not measured, so the 4.4 ps gain of the third column is within
what a run-to-run change could give. The release 1.0 lane was timed on the
extraction of release 1.1's script, not on the SPEF that its own final stage
wrote. The figures involve the typical-only SRAM views, so they are
estimates. ``scripts/worst_paths.tcl`` fails on a missing SPEF and on an
endpoint of an earlier run that the layout does not hold. Both failures were
seen once (exit status 1).
