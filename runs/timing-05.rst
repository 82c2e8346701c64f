timing-05: the 2x2 top's setup slack across three layouts of one netlist
========================================================================

Three layouts of the 2x2 top share the RTL, the constraints, the synthesized
netlist and the release 1.2 lane's views, and their worst setup slacks at the
slow corner lie 40 ps apart: +65.0 ps for release 1.2 (commit 75405d1,
pnc-10), +36.9 ps for commit e6c6d93 (timing-03) and +77.3 ps for release 1.3
(commit cc09c88, pnc-11 and signoff-06). Each layout was timed again with
``signoff run signoff/pnc.toml --only timing`` from a checkout of its own
commit. Release 1.2's layout is its kept build. The layout of e6c6d93 was
rebuilt from that commit in a build folder of its own with ``NUM_CORES=4``,
in the order of ``make signoff`` (``lane-final``, ``lane-abstract`` on the
final lane, then ``pnc-final``). Its lane's final DEF and slow view came out
byte for byte those of release 1.2, and the top gave the setup, hold and
worst path of timing-03. Release 1.3's layout was read from the working build
folder, whose final DEF had the SHA-256 of release 1.3's clean-clone build
before and after the run. The three runs ended, in that order::

    figures: period_ns=0.941 setup_slack_ns=0.064976 hold_slack_ns=0.014511 timed_endpoints=17518 ...
    figures: period_ns=0.941 setup_slack_ns=0.036908 hold_slack_ns=0.014835 timed_endpoints=17518 ...
    figures: period_ns=0.941 setup_slack_ns=0.077338 hold_slack_ns=0.013995 timed_endpoints=17518 ...

The sign-off timer's report lists only the five worst paths of each group, so
the paths below were read again with ``report_checks -format
full_clock_expanded`` in OpenROAD. That session read the sign-off run's own
database, SPEF, libraries and constraints. Its slacks agree with the sign-off
run's within 0.01 ps for the worst paths and for every skid register whose
worst path starts at ``in_valid``. Placement, buffer trees and routed wire
lengths were read from each final DEF.

Cause
-----

In release 1.2 and in e6c6d93 the worst path runs from ``in_valid`` into the
enable of the ingress skid buffer. It passes the port buffer, the AND gate
that forms the skid buffer's take condition, the enable's buffers and the
data select (an AO32) of one skid register, and it ends at
``u_ingress.u_input.skid_data[48]`` and ``skid_data[63]`` in the two layouts.
In release 1.3 the same path has +89.1 ps. The worst path there is the
register file's SYMBOLS counter (``u_registers.symbols[2]`` into bit 31),
which reads +76.8, +73.2 and +77.3 ps in the three layouts. The counter moved
by 4.1 ps at most, so the 40 ps spread belongs to the ingress path.

Most of the ingress path's delay is hold buffers. The ingress inputs have a
minimum input delay of 0 ps from the mean clock arrival, and at the fast
corner the shortest paths into the skid registers start at ``in_data`` (49 to
59 of the 64) or at ``in_valid``. The hold repair of the clock tree and route
stages (15 ps margin) puts buffers between a skid register's data select and
its D pin, and some on the enable's branches. Each one adds 26 to 42 ps to the
setup path at the slow corner. The worst path carries 6 of them (205.1 ps) in
release 1.2, 7 (257.0 ps) in e6c6d93 and 4 (129.7 ps) in release 1.3. Across
the 64 skid registers, every register with no buffer at its D pin reads at
least +168.9 ps from ``in_valid``, and the worst register of each layout has
three to five there. Of the seven on the e6c6d93 path, one came from the clock
tree stage and six from the route stage's repair on the global routes. That
stage read the fast corner's hold at -5.7 ps (total -53.6 ps) there, against
+2.1 and +4.2 ps in the two releases. The worst path of e6c6d93, from the take
condition's inverter on::

    v _22552_/Y (INVx1_ASAP7_75t_L)          11.4    970.9
    v rebuffer3268/Y (BUFx2_ASAP7_75t_L)     30.2   1001.2
    v hold6451/Y (BUFx2_ASAP7_75t_R)         37.0   1038.9
    v hold6013/Y (BUFx2_ASAP7_75t_R)         30.7   1069.7
    v hold6014/Y (BUFx2_ASAP7_75t_R)         36.1   1105.8
    v _22616_/Y (AO32x1_ASAP7_75t_R)         45.8   1151.8
    v hold5784/Y (BUFx4_ASAP7_75t_R)         41.6   1193.5
    v hold5979/Y (BUFx4_ASAP7_75t_R)         40.8   1234.3
    v hold5980/Y (BUFx4_ASAP7_75t_R)         40.9   1275.3
    v hold6690/Y (BUFx2_ASAP7_75t_R)         29.9   1305.2
    ^ u_ingress.u_input.skid_data[63]$_DFFE_PP_/CLK   1387.1
      library setup time                    -17.0
      slack (MET)                            36.9

The lines are shortened to the pin, its cell, its delay and its time in ps.

The clock moved the path by 6 ps. The input delay of ``in_valid`` counts
from the register nearest the mean clock arrival, so the path's clock term is
the skid registers' arrival less the mean. The sign-off timer's clock
arrivals put the skid registers 7.9 ps after the mean in release 1.2 and
2.8 ps after it in the other two. With the derates, capture less launch is
-60.0, -66.2 and -66.0 ps.

Placement and wires did not move the path. The skid registers lie 66.5, 68.6
and 67.5 um from the ``in_valid`` pin on average, and wires add 9.5, 6.1 and
9.3 ps to the worst path. From release 1.2 to e6c6d93 the slack fell by
28.1 ps. The hold buffers cost 51.9 ps and the clock 6.2 ps, and the other
buffers, the logic and the wires gave back 26.7 ps and the setup time 3.3 ps.
From release 1.2 to release 1.3 the ingress path gained 24.1 ps. The hold
buffers gave back 75.4 ps, and the other delay cost 35.6 ps (two setup repair
buffers on the enable, one of them driving 28 loads for 61.8 ps), the clock
6.0 ps and the setup time 9.7 ps. The three builds already differ at the
floorplan, since the M7 strap offset moved 24 nm in e6c6d93 and to 3.902 um
in release 1.3, and release 1.3's stages time gate inputs one at a time. The
placements differ from there on, and so do the hold repair's choices of where
to put its buffers.

Figures
-------

Slacks, delays and clock arrivals are at the slow corner in ps, and
distances are in um. The ingress path is the worst path from ``in_valid``
into the skid registers, and its clock arrivals include the derates.

====================================== ================= ================= =================
Figure                                 75405d1 (1.2)     e6c6d93           cc09c88 (1.3)
====================================== ================= ================= =================
worst setup slack                      +65.0             +36.9             +77.3
worst path                             ingress,          ingress,          SYMBOLS counter,
                                       ``skid_data[48]`` ``skid_data[63]`` bit 2 to bit 31
ingress path slack                     +65.0             +36.9             +89.1
ingress slack, mean of 64 registers    +147.3            +151.9            +167.4
launch, at the reference register      523.9             512.3             525.1
capture, at the skid register          463.9             446.1             459.1
skid registers after the mean          7.9               2.8               2.8
data delay of the ingress path         391.7             416.9             351.9
hold buffers on it                     6, 205.1          7, 257.0          4, 129.7
port and repair buffers on it          2, 73.6           2, 56.2           3, 122.5
logic on it (AND, inverter, AO32)      100.7             94.6              87.6 (no inverter)
wires on it                            9.5               6.1               9.3
library setup time                     20.3              17.0              30.0
``in_valid`` net buffers               1                 1                 2 (one for hold)
``in_valid`` net, longest routed wire  54.5              62.7              59.9
enable tree buffers (for hold)         13 (8)            16 (11)           6 (1)
hold buffers at the 64 D pins          70                63                41
registers with 3 to 5 of them          15                11                4
skid registers from the pin, mean      66.5              68.6              67.5
hold slack of that register, FF        +33.4             +47.3             +23.9
SYMBOLS counter                        +76.8 (bit 29)    +73.2             +77.3
scheduler ``count[2]``                 +71.7             +117.1            +85.4
egress, from ``out_ready``             +66.3             +75.2             +83.2
hold slack, FF                         +14.5             +14.8             +14.0
====================================== ================= ================= =================

Distances to the pin are Manhattan, between the pin and each register's
origin. The counter's launch and capture arrivals are 530.7 and 462.7,
509.6 and 443.4, and 530.1 and 462.3 ps, and its data delay is 786.8, 799.0
and 796.3 ps. In release 1.3 the worst ingress endpoints are
``skid_data[48]``, ``[52]``, ``[53]`` and ``[51]`` (+89.1 to +91.4 ps),
behind the counter, the egress skid buffer (+83.2 ps) and the scheduler
(+85.4 ps). In e6c6d93 the skid buffer's output registers follow its skid
registers (``out_data[45]``, +38.2 ps).

Failed and unchecked
--------------------

The first rebuild ran ``make pnc-final`` on an empty build folder and built
the lane in the same make. The lane's floorplan then took the top's spare
settings, because the top's placement rule exports ``SPARE_CELLS``,
``SPARE_POINTS``, ``SPARE_REACH`` and ``SPARE_PITCH`` as target-specific
variables and make passes them on to every prerequisite. The stages' input
hashes leave these variables out, so a later ``make lane-final`` does not
redo the stage. The top's views came from the lane's clock tree database,
since the lane was not yet finished, and the top's route stage stopped::

    spares: 8397 points to cover within 27 um
    spares: 1 clusters (0 added for gaps), 9 spare cells and 1 tie cells, farthest point 13.69 um from a whole cluster
    route: global route after repair with 1 overflowing gcell edges

The same four exports stand in release 1.3 and were not tried there. ``make
signoff`` builds the lane in a make of its own first, so the releases are
not affected. The rebuild of e6c6d93 was then redone in that order.

The layout of timing-03 was not kept, so the rebuilt layout of e6c6d93
matches it by the sign-off figures and worst path only. The reason why the
hold repair puts three to five buffers on one skid register and none on its
neighbor was not traced, because the layout tool's hold slacks per endpoint
at the clock tree and route stages are not kept. The sign-off timer reads 23.9
to 47.3 ps of hold at the worst skid registers against the 15 ps margin,
and how much of that buffering the layout tool's own reading needed was not
checked. Only the functional mode was read, setup at the slow corner and
hold at the fast corner. The path and DEF readings came from short scripts
outside the repository. No change to the flow was made in this run.

After this run the four exports were made private to the top's placement
rule, so that make no longer passes them to a prerequisite, and a lane built
in the same make as the top takes its own spare settings.
