column-01: the first layouts of the column top
==============================================

The column top was laid out by the top's own stages with the column's
settings (``make pnc-column``), on the metal ECO lane's views of release 1.2's
scripts and the 2x2 top's synthesized netlist. Four runs from floorplan to
final layout, each with one change that the last one's reports called for.

First arrangement
-----------------

Lanes in one column, SRAMs two across and three high with the west column of
SRAMs facing west and the east column facing east, and every lane's scan ports
on the south edge. The placement already read the scan outputs of the
northern lanes as the worst paths::

    [INFO LPN-0116] The worst path runs from u_lane3/clk to scan_out[15], with slack -198.905.
    place: worst setup slack -205.5 ps, total -1175.6 ps

The final layout kept five failing endpoints, all scan outputs of ``u_lane2``
and ``u_lane3``, whose wires cross three lanes to the south edge with buffers
only in channels C and A::

    -141.39 scan_out[15]
    -141.12 scan_out[11]
    -109.55 scan_out[12]
    -103.53 scan_out[9]
    -71.45 scan_out[8]

The plan's review found the same case before the layout (design review,
"Column top review", C1). The scan ports of lanes 2 and 3 moved to the north
edge, above their scan pins, so that each lane's wires cross one lane, as in
the 2x2 top (``PNC_SCAN_NORTH_LANES``).

Pin faces of the SRAMs
----------------------

With the north scan ports, the clock tree stage repaired setup to -40.4 ps and
global routing after repair reached +30.3 ps, but overflowed::

    violation type: Horizontal congestion
    	comment: capacity:9 usage:10 congestion:1
    	bbox = (234.8400, 252.5100) - (235.4100, 253.0800) on Layer -
    route: global route after repair with 1 overflowing gcell edges

The gcell lies at the pin face of ``u_sram3``, which faced the east edge and
shared its channel with the egress pins. The SRAMs of each row now face each
other across one shared channel, with the backs of the east column toward the
egress pins (``PNC_MACRO_FIRST_FACES = east``), and the channel beside the
lanes holds logic. The next run overflowed by one track again, at the pin
face of ``u_sram2`` in the shared channel (capacity 5, usage 6), among the
reader's word registers, a writer's data registers and their hold buffers.
The shared channel, which now takes the data registers of all six SRAMs, was
widened from 8.64 to 9.72 um (``PNC_MACRO_SHARED_CHANNEL``), which keeps the
die at 247.104 by 518.400 um.

Final layout
------------

The fourth run routed without overflow or router violations::

    route: global route after repair with 0 overflowing gcell edges
    route: detailed route done, 0 router violations, 0 antenna violations
    final: extracted: slow setup 21.1 ps, total 0.0 ps; hold 44.3 ps, total 0.0 ps
    final: extracted: fast setup 196.8 ps, total 0.0 ps; hold 15.9 ps, total 0.0 ps
    clock report: slow insertion 500.8 ps against 595 ps, met
    clock report: slow skew 81.8 ps over 37241 sinks against 100 ps, met
    clock report: fast skew 61.8 ps over 37241 sinks against 100 ps, met

================================= ========= ========= ========= =========
Figure                            Run 1     Run 2     Run 3     Run 4
================================= ========= ========= ========= =========
setup at placement, SS            -205.5    -42.6     -42.2     -42.2
setup after global route repair   n/a       +30.3     +26.8     +18.7
overflowing gcell edges           0         1         1         0
setup, extracted, SS (layout)     -141.4    stopped   stopped   +21.1
hold, extracted, FF (layout)      +6.3      stopped   stopped   +15.9
================================= ========= ========= ========= =========

Slacks are in ps, from the layout tool. The worst setup endpoint of run 4 is
``scan_out[11]`` (+21.1 ps), whose output budget the layout tool reads 49 ps
worse than the sign-off timer does (timing-03). The top has 19,823 cells,
31 spare clusters (279 spares), and its farthest register lies 26.92 um from
a whole cluster at placement.

A sign-off run of the fourth layout with every check but the function checks,
``levels``, ``faults`` and ``record`` (``--only size,equiv,structure,crossings,
placement,macros,grid,routing,antenna,power,ir,drc,lvs,timing,goals``) passed
20 checks. ``goals`` failed only because the bench, which gives the throughput
figure, was not run, and the power figure counts the top alone without
``levels``::

    PASS  drc          3 of 3 items passed, 1564 s
    figures: ... wire_length_um=3.4006e+05 power_mw=91.513 ... setup_slack_ns=0.022781 hold_slack_ns=0.010375

Setup is +22.8 ps at SS, on ``out_ready`` into the reader's output skid buffer,
and +29.0 ps on ``in_valid`` into the ingress skid buffer; hold is +10.4 ps at
FF, on ``scan_in[19]``. The worst reorder read path (``u_sram4`` into the
reader's word register) has +161.2 ps and the worst SRAM write (``u_writer0``
into ``u_sram3``) +161.2 ps. The static drop reads 0.76% on VDD and 0.70% on
VSS, against the top's 1.2%.

Every run timed gate inputs one at a time at the top (timing-03). Their lanes
are the metal ECO lane of release 1.2's scripts; the column is laid out again
on the release's lanes.
