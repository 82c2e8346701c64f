flat-01: flat timing read four identical lanes differently
==========================================================

``make flat-timing`` on the release 1.1 layouts (lane-05, pnc-09) failed setup
at the slow corner in ``func`` mode, inside two lanes::

    u_lane3/u_cordic1.stage_y[389]$_DFF_P_/D (SDFHx1_ASAP7_75t_SL) 1406.03 1413.05   -7.02 (VIOLATED)
    u_lane1/u_cordic1.stage_y[389]$_DFF_P_/D (SDFHx1_ASAP7_75t_SL) 1405.96 1412.99   -7.02 (VIOLATED)
    u_lane0/u_cordic1.stage_y[389]$_DFF_P_/D (SDFHx1_ASAP7_75t_SL) 1412.67 1391.08   21.59 (MET)

The same path, ``u_cordic1.stage_z[335]`` to ``u_cordic1.stage_y[389]``,
read +21.6 ps in ``u_lane0`` and +77.3 ps in ``u_lane2``. The four lanes are
one netlist with one set of parasitics, and the launch and capture clocks of
the four copies differ by less than 7 ps. Stage by stage, the first cells of
the path had the same slews, loads and delays in every copy, but the full
adders' ``CI`` to ``CON`` arcs of the carry chain took 41 to 45 ps in some
copies and 56 to 58 ps in others, with the same input slew and load. For
example, ``_10101_`` read 41.5 ps in ``u_lane0`` and 58.0 ps in ``u_lane1``.

The layout tool's timer times the inputs of a gate that carry one signal as
switching together, by default. A probe that timed
the one path in every copy separated the causes:

============================================ ======== ======== ======== ========
Probe                                        u_lane0  u_lane1  u_lane2  u_lane3
============================================ ======== ======== ======== ========
layout tool, extracted wires, 4 threads      +21.6    -7.0     +77.3    -7.0
layout tool, extracted wires, 1 thread       +21.6    -7.0     +77.3    -7.0
layout tool, ideal clocks, no wires          +76.2    +51.1    +125.3   +51.1
layout tool, extracted wires, joint off      +83.1    +83.1    +83.1    +83.1
OpenSTA 3.1, extracted wires                 +83.2    +83.2    +83.2    +83.2
============================================ ======== ======== ======== ========

With ideal clocks and no wires every copy has the same inputs, so the joint
input reading gives identical instances different delays. The sign-off
command's timer reads the same path in the lane's own run at +83.2 ps
(``timing/func/SS/sta.tsv``). The flat timing now turns the joint input
timing off in the layout tool (``tools/flat_timing_setup.tcl``), so that it
times each input alone, as the sign-off command's timer does.

========================= ============ ============
Check                     Before       After
========================= ============ ============
Setup, SS, ``func``       -7.0 ps      +28.2 ps
                          (4 failing)
Setup, SS, ``shift``      +191.3 ps    +191.4 ps
Hold, FF, ``func``        +5.4 ps      +5.4 ps
Hold, FF, ``shift``       +5.4 ps      +5.4 ps
========================= ============ ============

The layout flow's own stages keep the tool's default, so that repair inside
the lane works against the longer joint input delays. The flat timing no longer
sees delays that arise only when a gate's inputs switch together. No probe was
run to find out why the copies differ, and whether the joint input reading in
the lane's own stages is right was not checked.
