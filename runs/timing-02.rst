timing-02: the layout stages' setup reading against the sign-off timer
======================================================================

The layout tool's timer times the inputs of a gate that carry one signal as
switching together, by default, and the sign-off command's timer times each
input alone. Flat timing has turned this joint input timing off since
flat-01, but the lane's clock tree, global route and final stages still
repair and report with it. ``tools/joint_input_compare.tcl`` reads the final
lane of release 1.1 as the final stage times it: the flow's corners, the
final database, the constraints against the built tree and the SPEF from
OpenROAD, which equals the sign-off run's. It times every setup endpoint at
the slow corner twice, first with joint inputs and then with each input
alone, and puts both beside every setup slack of the sign-off timer's run of
signoff-04 (``timing/func/SS``)::

    joint inputs: 17286 setup endpoints in the sign-off timer's run
    joint inputs: joint: worst 28.0 ps against 28.2 ps, difference from -76.3 to 3.2 ps, mean -0.85 ps, 1965 of 17286 endpoints more than 1 ps off
    joint inputs: joint: 21 endpoints below 40 ps, sign-off timer 14
    joint inputs: joint: 285 endpoints below 60 ps, sign-off timer 242
    joint inputs: single: worst 28.2 ps against 28.2 ps, difference from -32.9 to 3.2 ps, mean -0.11 ps, 265 of 17286 endpoints more than 1 ps off
    joint inputs: single: 15 endpoints below 40 ps, sign-off timer 14
    joint inputs: single: 242 endpoints below 60 ps, sign-off timer 242

Endpoints
---------

The table holds the 20 worst endpoints of the joint reading and the four of
the sign-off timer's 20 worst that it leaves out. All slacks are in ps, and
a difference below zero means that the layout tool sees the path as slower:

======================================== ========= ========= ======= ========= ========= ========= =========
Endpoint                                 Sign-off  Sign-off  Joint   Joint     Joint     Alone     Alone
                                         rank      slack     rank    slack     minus     slack     minus
                                                                               sign-off            sign-off
======================================== ========= ========= ======= ========= ========= ========= =========
``u_radix3_core.z2_q[31]``               1         +28.2     1       +28.0     -0.2      +28.2     0.0
``u_radix3_core.z1_q[31]``               2         +29.5     2       +29.3     -0.2      +29.4     0.0
``u_cordic1.stage_z[261]``               3         +32.7     3       +32.5     -0.2      +32.7     0.0
``u_radix3_core.z1_q[30]``               4         +34.9     4       +34.7     -0.2      +34.8     0.0
``u_cordic1.stage_x[310]``               7         +35.7     5       +35.1     -0.7      +35.6     -0.1
``u_radix3_core.z2_q[30]``               6         +35.3     6       +35.2     -0.2      +35.3     0.0
``u_cordic0.stage_x[337]``               5         +35.2     7       +35.2     0.0       +35.2     0.0
``u_radix3_core.z1_q[29]``               8         +36.2     8       +36.0     -0.2      +36.2     0.0
``u_cordic1.stage_z[263]``               9         +36.7     9       +36.5     -0.2      +36.7     -0.1
``u_cordic0.stage_x[76]``                11        +37.4     10      +37.1     -0.4      +37.4     0.0
``u_cordic0.stage_z[263]``               10        +37.4     11      +37.3     0.0       +37.3     0.0
``u_cordic0.stage_z[359]``                         +64.5     12      +37.6     -26.9     +64.4     0.0
``u_radix3_core.z2_q[29]``               12        +38.4     13      +38.2     -0.2      +38.4     0.0
``u_cordic0.stage_z[358]``                         +61.9     14      +38.3     -23.6     +61.9     0.0
``u_derotator.partial_high[149]``        13        +38.7     15      +38.5     -0.3      +38.7     -0.1
``u_cordic0.stage_y[77]``                16        +40.1     16      +39.3     -0.8      +40.1     0.0
``u_cordic1.stage_x[285]``               15        +40.1     17      +39.4     -0.7      +40.0     -0.1
``u_radix3_core.z2_q[14]``                         +44.4     18      +39.4     -5.0      +44.4     0.0
``u_cordic1.stage_x[311]``               14        +39.9     19      +39.7     -0.2      +39.9     0.0
``u_radix3_core.z1_q[14]``                         +44.7     20      +39.7     -5.0      +44.7     0.0
``u_ici_canceller.side1[71]``            17        +41.2             +41.1     -0.1      +41.2     +0.1
``u_cordic1.stage_z[262]``               18        +41.2             +41.0     -0.2      +41.2     0.0
``u_radix3_core.z1_q[15]``               19        +41.8             +41.5     -0.3      +41.8     0.0
``u_cordic0.stage_x[258]``               20        +41.8             +41.5     -0.2      +41.8     0.0
======================================== ========= ========= ======= ========= ========= ========= =========

At the worst endpoint the two timers agree within 0.2 ps, which is why the
final stage's report (+28.0 ps on the release 1.1 lane rebuilt for timing-01)
looked right. Below it the
joint reading differs. Four of its 20 worst endpoints are not among the sign-off timer's 20
worst, and two of them have more than 60 ps there. Over the whole lane
1,965 endpoints differ by more than 1 ps, most of them in the CORDICs, the
derotator, the ICI canceller and the butterflies. The largest difference is
76.3 ps, at ``u_cordic0.stage_z[383]`` (68.0 ps against 144.3 ps). The
joint reading is never more than 3.2 ps optimistic. The clock tree and
global route stages repair every endpoint that they read below their 10 ps
margin, and they choose what to size and rebuild by these slacks, so they
spend their effort on paths that the sign-off timer does not find slow.

With each input timed alone, every register-to-register endpoint agrees with
the sign-off timer within 1 ps. Each of the 265 endpoints that still differ
starts or ends at a port. The 194 paths from ``in_valid``, ``out_ready``,
``rst_n`` and ``scan_in`` read 2.9 to 3.2 ps optimistic, and the 71 output ports
read 32.5 to 32.9 ps pessimistic. Each of them has at least 59 ps at
sign-off. This is a weakness of the stages' port budgets, which are taken from the mean
clock arrival while the constraints are read. Its cause was not looked into.

Decision
--------

The decision is that the lane's clock tree, global route and final stages
time each gate's inputs alone, the setting that flat timing already uses, so
that they repair against the delays that sign-off judges. This run does not
change the flow itself. The change was tried in a separate
build of commit c34e067 in which only this setting differs. The build reran
the clock tree, routing and final stages from the same placement, and the
sign-off command's slack check then passed on it::

    PASS  slack        36 of 36 items passed, 252 s
    figures: period_ns=0.941 setup_slack_ns=0.032584 hold_slack_ns=0.008699

============================== ============================ ============================
Figure                         Joint inputs (release 1.1)   Inputs alone (this run)
============================== ============================ ============================
clock tree, slow setup         +22.7 ps                     +27.0 ps
clock tree, hold buffers       537                          532
global route, repaired         +21.4 ps                     +20.9 ps
routed, extracted              +23.4 ps                     +28.5 ps
final stage's report           +28.0 ps                     +32.6 ps
sign-off timer, setup SS       +28.2 ps                     +32.6 ps
sign-off timer, hold FF        +9.0 ps                      +8.7 ps
cells, fill and taps aside     51,872                       51,838
============================== ============================ ============================

Only the slack check ran on the trial build, so it is not signed off. The
final stage's report and the sign-off timer agree to 0.1 ps on it. The change
rebuilds the frozen lane from the clock tree on, and the ECO lane's stages
read the same corner settings, so it belongs to a release that runs the
whole sign-off again on both.

Not checked
-----------

Hold at the fast corner was not compared between the two readings. The top's
own stages keep joint input timing and were not compared. The gain of 4.4 ps
rests on one layout run, and the spread between runs was not measured. The
comparison script fails when the sign-off timer's run has another number of
endpoints than the layout. It also fails on a slack line it cannot read.
Both failures were seen once (exit status 1). It does not prove that the
sign-off run is of the same layout. Here the SPEFs were compared, and they
are equal except for the header.
