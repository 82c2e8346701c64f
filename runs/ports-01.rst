ports-01: delay stages on the top's ingress and egress inputs
==============================================================

The ingress and egress inputs have a minimum input delay of 0 ps from the
mean clock arrival, while the registers that capture them are clocked a few
picoseconds later than the mean, and the early derate on the reference's
clock path is not given back by common path credit. In the released metal ECO
top at FF the reference register (``u_lane1_ingress.out_data[32]``) launches
``in_data[63]`` at 292.5 ps and ``u_ingress.u_input.out_data[63]`` captures at
334.9 ps, so the path must take 53.5 ps with the uncertainty and the hold time
(sign-off command's FF hold report). The hold repair then puts buffers at the
D pins of the ingress skid registers, behind the data select that ``in_valid``
also drives, and on the ``out_ready`` branches, which lengthens the two setup
paths that set the tops' slack (runs timing-05, timing-06 and speed-02).

Choice of fix
-------------

A delay stage on each port's own net was chosen. The worst ingress register
read -35.6 ps of hold at FF before the repair (clock tree stage of the trial
below), so an earlier clock would have to reach it about 34 ps ahead of the
mean at FF and 52 ps at SS, and 74 ps at SS with the repair's margin, past
the sign-off command's port skew limit of 47 ps. It would also cost the
``in_valid`` and ``out_ready`` setup paths as much, and bring the 0 ps output
hold to ``in_ready``, ``out_valid`` and ``out_data``. A minimum input delay
for the integrator has no source in the requirements, so 0 ps stays.

With ``PNC_PORT_DELAY_PORTS`` set, the clock tree stage times each listed port
after its setup repair and before its hold repair. Every load of the net
behind the port buffer whose hold slack lies under the repair's 15 ps margin
plus ``PNC_PORT_DELAY_GUARD`` is moved behind a chain of
``PNC_PORT_DELAY_BUFFER`` cells placed beside those loads, and the chain grows
until they meet the target. The chain carries only that port's signal, so it
delays no path from another start point. Its cells are kept from later
repair. The setting is empty by default, so the released tops run every
command as before, and it is set in the area revision's settings. With the
setting off, the clock tree stage gave a database, DEF, netlist and clock
arrivals byte for byte those of the unchanged stage script on the same
placement. A port without a port buffer stops the stage with an error, which
was seen on ``csr_addr[0]``.

Trial on the production lanes
-----------------------------

The area lanes' views were not ready, so the 2x2 top was built three times
from its RTL into ``build/pnc_porthold`` with copies of the metal ECO lane's
views at ``NUM_CORES=4``: once with the setting off (before) and with a guard
of 5 ps (after), each to the route stage, and with guards of 10 and 15 ps. The
stage logs give::

    cts: port delay on in_data[31], 5 buffers before 2 of 2 loads, hold -35.0 to 28.2 ps
    cts: port delay on out_ready, 2 buffers before 2 of 3 loads, hold -5.7 to 20.6 ps
    cts: 269 port delay buffers placed and kept
    cts: hold repair added 740 buffers

``in_valid`` needed no chain. The 64 ``in_data`` chains hold 2 to 5
buffers, 4 on 38 of them, for a hold slack of -35.6 to +3.3 ps before. The
port paths below were read from each stage's database by a short script
outside the repository, in the layout tool's timer with the stage's
constraints, estimated wires at the clock tree stage and the route stage's
extraction after it. The clock figures are those of the clock report.

====================================== ================= ================= ================= =================
Figure                                 before, clock     after, clock      before, routed    after, routed
                                       tree              tree              and extracted     and extracted
====================================== ================= ================= ================= =================
worst setup, SS                        +12.1             +20.0             +50.6             +49.5
worst hold, FF                         +15.2             +15.2             +14.0             +15.2
``in_valid`` setup, SS                 +43.8             +106.2            +50.6             +101.8
hold buffers on that path              3, 124.7 ps       none              3, 113.7 ps       1, 30.6 ps
``out_ready`` setup, SS                +19.7             +57.3             +52.7             +92.4
hold and delay buffers on that path    3, 133.1 ps       2 delay, 84.6 ps  3, 112.2 ps       1, 33.4 ps and
                                                                                             2 delay, 71.9 ps
``in_data`` setup, SS                  +181.4            +181.4            +212.7            +193.9
hold buffers behind the three inputs   283               6                 350               55
port delay buffers                     0                 269               0                 269
cells added by the stage's repair      1,020             740               743               692
insertion and skew, SS                 537.2, 49.9       537.2, 49.9       555.8, 66.4       558.7, 72.9
insertion and skew, FF                 348.6, 36.5       348.6, 36.5       363.5, 44.0       367.2, 49.8
====================================== ================= ================= ================= =================

Slacks and delays are in ps. A hold buffer counts behind the inputs when a
path from ``in_valid``, ``in_data`` or ``out_ready`` passes it. The cells
added by repair are the hold buffers of the clock tree stage and all cells of
the repair on the global routes. The released 2x2 top's clock tree stage, on
the frozen lane's views, added 877 hold buffers and read +13.7 ps of setup at
SS. Its sign-off reading puts 4 hold buffers (129.7 ps) on the ``in_valid``
path (timing-05).

The chains leave the clock tree as it was built, and the clock report passed
at both stages of both builds. At the route stage the repair on the global
routes still buffered ports where the global routes read hold up to 14 ps
worse than the estimates. In the after build 39 of its buffers sit on paths
from ``in_data`` into the ingress skid registers and 6 on paths to their
output registers, and the worst ``in_valid`` path passes one of them. A wider
guard left fewer of them but not none. With 10 ps 24 remained, the
``in_valid`` path still passed one (+102.5 ps), ``out_ready`` took a third
delay buffer (+66.1 ps) and 292 delay buffers stood in the top. With 15 ps
(326 delay buffers) the repair on the global routes left one gcell edge in the
east column over capacity (25 of 24 vertical tracks at 427.2, 164.4 um) and
the route stage stopped. The guard stays at 5 ps.

Failed and unchecked
--------------------

The trial ran on the production lanes' views, not the area lanes'. The builds
stopped at the route stage, so neither the sign-off command nor flat timing
read them, and every figure is the layout tool's, estimated at the clock tree
stage and extracted at the route stage. Only the functional mode was timed,
setup at SS and hold at FF. The shift mode, the scan and reset checks and the
chains' cell count against the area revision's target were not checked. The
stage's input hash did not cover the variant's settings file, so a change of
these settings alone did not redo the clock tree stage of a built top. The
route stage had no port delay step of its own, so its repair still put hold
buffers at the ingress skid registers.

Both were mended before the area top was laid out: the top's stages hash the
variant's settings, and the step, now in ``flow/pnc/port_delay.tcl``, runs at
the route stage too, on the global routes before its hold repair. The area
top's own runs (area-04 to area-08) then showed that a chain on ``in_valid``
costs its critical path, and the step keeps every load's setup slack above
a bound.
