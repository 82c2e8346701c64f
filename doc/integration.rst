Integration notes
=================

These notes are for you if you place Soapstone-PNC in the baseband SoC, one
instance per carrier. The ports, formats and registers are in the interface
description, and the function in the specification.

Views and files
---------------

``make handoff`` collects the views of both levels, for the frozen design, the
ECO and the metal ECO, in ``build/handoff/frozen``, ``build/handoff/eco`` and
``build/handoff/metal``, each with a folder ``lane`` and a folder ``pnc``. The
column top's views are in ``build/handoff/column/pnc``, and its lanes are those
of ``build/handoff/metal/lane``.

=========================== ==================================================
View                        What it rests on
=========================== ==================================================
GDS                         the final layout with the kit's cell layouts. The
                            fakeram macros have no layout in the kit, so
                            their places hold only their LEF outline.
LEF                         the abstract of the final layout. The top's blocks
                            M1 to M7 over the whole die, and its supply pins
                            are the M9 straps.
Liberty, slow, typical and  the final layout and its extracted wires, one
fast                        corner a session, from the constraints without
                            their drivers. Every arc that passes an SRAM rests
                            on its typical-only view and is an estimate.
Netlist                     the final layout, without fill
SPEF                        the extraction of the final layout. The top's is
                            OpenROAD's with the platform's via resistances,
                            equal to the sign-off command's. The lane's is the
                            layout tool's own.
SDC, one a mode             the constraints read against the built tree and
                            written out expanded, so they need no helper file.
                            Port budgets appear as delays against the
                            register clock pins that set the mean arrival.
=========================== ==================================================

The RTL is in ``rtl/common``, ``rtl/lane`` and ``rtl/top``, listed in
``design.json`` in compile order. The ECO's RTL is the weighted pilot patch in
``eco/``, which ``make eco-rtl`` applies to a copy in ``build/eco/rtl``, and the
metal ECO's adds the small allocation patch on top of it (``make metal-rtl``,
``build/metal/rtl``). The
constraints are ``constraints/pnc_func.sdc`` and
``constraints/pnc_shift.sdc``, in ps and fF. The SRAMs are the ASAP7 fakeram
macros, whose Liberty views are typical only. Every timing figure that rests
on them is an estimate, and the constraints derate them by 10%.

Rebuilding
----------

``make signoff`` rebuilds both levels from an empty ``build/``, then the ECO
on the frozen lane's final database, the metal ECO on the ECO lane's and the
column top on the metal ECO lane's views, runs the sign-off command on
``lane``, ``pnc``, ``lane_eco``, ``pnc_eco``, ``lane_metal``, ``pnc_metal`` and
``pnc_column``, runs the project's own checks on the netlists of all four tops
and collects the hand-off views. Every stage runs
again only when the content of its inputs changes, and the frozen design's
database comes out the same at the same thread count (``NUM_CORES``, 4 by
default), so you pin it when you compare builds.


Metal ECO
---------

The metal ECO design is the ECO design with the small allocation change
(specification, "Small allocation taps (metal ECO)"), made on the ECO lane's
final layout by rewiring spare cells in metal alone. No cell was added,
removed, moved or resized, so every base layer of the lane is that of the ECO
lane, and the top's own layout is the ECO top's. What you receive for it:

=============== ==============================================================
View            Against the ECO design
=============== ==============================================================
GDS             new at both levels: the lane's metal layers differ on the 16
                nets that the change touched, and the top's GDS holds the new
                lane
LEF             unchanged at both levels, pins, shapes and obstructions
                (``lef_compare.txt``)
Liberty         new at both levels, from the new lane's extraction
Netlist         new for the lane (eight spares connected), unchanged for the
                top
SPEF            new for the lane, unchanged for the top
SDC             unchanged
=============== ==============================================================

A later change of this kind takes spares from the pool that is left: 531 of
540 in the lane, every type in every cluster that the change did not reach,
and all 225 at the top. The metal stage's report (``metal_spares.rpt``) lists
each spare in use and its function.

Placement rules
---------------

The top is 452.79 by 284.04 um. Its ingress pins are on the west edge, its
egress pins on the east edge, and its register port, scan ports and both
clocks on the south edge, with ``clk`` at the west end beside the clock
generator. The layout uses M1 to M7 for signals and M8 and M9 for power
only, so you route over it only on M8 and above, and only where your own grid
leaves room. Place it unrotated or mirrored about either axis. A mirrored
copy moves ``clk`` away from the southwest corner, so the clock generator
must follow it to keep the insertion delay within 595 ps.

Column top
----------

The column top serves a slot about twice as tall as it is wide, with the
equalizer to the west, the demapper to the east, the clock generator at the
southwest corner and the register bus along the south edge. It is the metal
ECO design with the same top RTL and synthesized netlist, so its module is
``pnc_top``, as in the 2x2 top, and its ports, registers, timing budgets and
function are those of the interface description. Its lanes are the metal ECO
lane's views, unchanged. Because both tops have the module name ``pnc_top``,
you take one of them into a chip, or rename one in your own netlist and views.

The column top is 247.104 by 518.400 um (*Column top floorplan*). Its ingress
pins are on the west edge and its egress pins on the east edge, both between
140.0 and 390.8 um from the south edge. The register port, both clocks and
the scan ports of chains 0 to 7 and 16 to 19 are on the south edge, with
``clk`` at the west end. The scan ports of chains 8 to 15 (``u_lane2`` and
``u_lane3``) are on the north edge, 106.5 to 119.9 um from the west edge, so
your test access reaches both ends. Layers, supply pins and clocking are as for
the 2x2 top.

Speed grade
-----------

The 1.125 GHz part (levels ``lane_1125`` and ``pnc_1125``) is the metal ECO
design laid out anew at 0.888 ns. Its function, ports, registers, scan chains
and modes are those of the metal ECO design, and its views are in
``build/handoff/speed/lane`` and ``build/handoff/speed/pnc``. Its modules are
named ``pnc_lane`` and ``pnc_top``, as in the other designs, so you take one
design's views into a chip, or rename them in your own netlist and views. This
table gives what differs from the 1.0625 GHz part.

=================== ============================ ==============================
Item                1.0625 GHz part              1.125 GHz part
=================== ============================ ==============================
``clk`` period      0.941 ns                     0.888 ns
Ingress, egress     376 ps in, 470 ps out        355 ps in, 444 ps out
budgets
Mean clock arrival  501 ps at SS, 321 ps at FF   about 541 ps at SS and 346 ps
at the registers    (pnc-09)                     at FF (speed-02)
Output stable after 443 ps                       416 ps (888 less 444 and 28)
the pin's edge
Lane outline        178.956 x 117.720 um         180.576 x 118.800 um
Die                 452.79 x 284.04 um           454.410 x 286.470 um, 1.586:1
``in_valid``,       north end of the ingress     between ``in_data[31]`` and
``in_ready``        pins, 219.52 and 217.64 um   ``in_data[32]``, 161.05 and
                                                 159.18 um
Workload power      at most 422.6 mW             at most 447.4 mW
SRAM power for the  5, 8 and 14 mW               5.3, 8.5 and 14.9 mW
drop
=================== ============================ ==============================

Every other pin keeps its edge, layer and order, and moves with the outline:
``in_data`` spreads from 99.08 to 221.15 um on the west edge, ``out_*`` from
98.14 to 222.07 um on the east edge, and the south edge holds ``clk`` at
2.60 um, the register port from 13.07 to 105.32 um and the scan ports from
107.32 to 309.82 um. Insertion delay and skew keep their limits of 595 and
100 ps, and the register port and scan shift keep their 4 ns and 10 ns.
``make speed-flat-timing`` times the speed grade flat into
``build/flat_1125``.

Area revision
-------------

The area revision (levels ``lane_area`` and ``pnc_area``) is the production
design, the metal ECO design, synthesized for area and laid out anew at
0.941 ns. Its function, ports, registers as seen at the ports, scan chains,
modes, limits and lane latency are those of the metal ECO design, and its
views are in ``build/handoff/area/lane`` and ``build/handoff/area/pnc``, with
the module names of the other designs. The lane holds fewer flip-flops (7,756
against 8,397), because synthesis joins registers that always hold the same
value and removes those that hold a constant, so a netlist of the area lane
does not pair one to one with the RTL. Each scan chain of a lane is
correspondingly shorter. This table gives what differs from the production
design.

=================== ============================ ==============================
Item                Production design            Area revision
=================== ============================ ==============================
Lane outline        178.956 x 117.720 um         174.258 x 114.750 um
Die                 452.79 x 284.04 um, 1.59:1   443.772 x 278.640 um, 1.593:1
Channels between    10.04 and 10.26 um           9.34 and 10.80 um
lanes
``in_data``         98.56 to 215.82 um on the    97.16 to 211.84 um on the
                    west edge                    west edge
``in_ready``,       217.64 and 219.52 um         213.66 and 215.48 um
``in_valid``
``out_*``           98.56 to 219.52 um on the    97.16 to 215.48 um on the
                    east edge                    east edge
Register port and   14.70 to 66.49 um and 106.86 13.60 to 101.39 um and 104.32
scan ports, south   to 308.46 um                 to 300.30 um
Lane flip-flops,    8,397, 2,100 or 2,099        7,756, 1,939
chain length
Workload power      at most 422.6 mW             at most 395.8 mW
=================== ============================ ==============================

``clk`` stays at 2.60 um on the south edge, and every pin keeps its edge,
layer and order. The ingress and egress inputs still meet hold with a
minimum input delay of 0 ps from the mean clock arrival, so no hold budget
applies on your side. Inside the area top each ``in_data`` input that needs
it passes a short chain of buffers right behind its port buffer, before the
data selects that ``in_valid`` also drives. The port's input capacitance,
its 376 ps input delay and the 470 ps output delay are unchanged.
``make area-flat-timing`` times the area revision flat into
``build/flat_area``.

Clocks and resets
-----------------

Drive ``clk`` from the clock generator beside the southwest corner, where its
pin is. The design keeps every flip-flop and SRAM clock pin within 595 ps of
that pin and within 100 ps of each other, so that neighbouring carriers share
one clock plan. ``reg_clk`` is asynchronous to ``clk`` and may come from any
source at up to 100 MHz. The reset synchronizer holds ``clk``'s reset for 64
cycles, which assumes that ``reg_clk`` runs at 100 MHz while ``rst_n`` is
released. You can assert either reset at any time and without a clock.

After ``rst_n`` the lanes refill their twiddle tables, and ``in_ready`` stays
low until they have finished (interface description, "Clocks and resets").
Software should read ``STATUS`` for ``FILL_DONE`` and ``CLK_RESET``, write the
pilot seeds and ICI coefficients again when ``CLK_RESET`` is set, and clear it.

Port timing
-----------

The ingress and egress ports are timed against ``clk`` with 376 ps of input
delay and 470 ps of output delay, counted from the mean clock arrival at the
design's registers at each corner. That arrival is 501 ps after the ``clk``
pin at SS and 321 ps at FF (the sign-off command's figures, run pnc-09). You must
clock the equalizer's output registers and the demapper's input registers at
the same arrival, within the 100 ps skew of the clock plan, as the
neighbouring carriers are clocked. Registers clocked at the pin's own time do
not work. An output must then be stable 443 ps after the pin's edge (941 ps
less 470 ps and 28 ps of uncertainty), and the design's port registers are
clocked 58 ps later than that, before any clock-to-output delay.

Every ingress and egress port is registered inside the design and no path
runs from one port to another, so you can place pipeline registers on your
side freely. The register port is timed against ``reg_clk`` with 4 ns each
way.

Flat timing
-----------

The sign-off command times the top with the lane's Liberty view, which
leaves out the paths inside the lanes and the lanes' own clock tree. ``make
flat-timing`` times the whole design flat instead. It links the top's final
netlist with one definition of the lane and its four instances, reads the
top's extracted parasitics and the lane's once for each instance, and reads
both modes' constraints with propagated clocks. Setup and hold are timed at
the slow corner and hold again at the fast one, each corner in a session of
its own, as the sign-off command times them. The top's
constraints cannot name the lanes' SRAMs, so the script derates those by 10%
itself.

The target fails on any negative slack, and also when a lane is not linked,
a cell has no timing view, a driver with loads has no parasitics, or no path
is timed. You find the worst paths of each mode in
``build/flat/setup_slow_func.rpt`` and its like, and the paths into and out
of each lane in the files that end in ``_lanes.rpt``.

Before the top is extracted, ``make flat-timing FLAT_TOP_STAGE=cts`` times
the top's clock tree stage with its wires estimated from the placement.

=================== ==============
Check               Worst
=================== ==============
Setup, SS, func     +30.1 ps
Setup, SS, shift    +197.4 ps
Hold, SS, func      +26.4 ps
Hold, SS, shift     +26.4 ps
Hold, FF, func      +8.7 ps
Hold, FF, shift     +8.7 ps
=================== ==============

These figures come from the final databases of release 1.6 (run
signoff-09), rest on the SRAMs' typical views and are estimates. The ECO,
metal ECO and column tops read the same. The timer times each gate's inputs
one at a time, as the sign-off command's timer does, because the layout
tool's default of timing inputs that carry one signal as switching together
gave the four identical lanes different delays (run flat-01). The derived
designs' targets time into their own folders (``build/flat_eco``,
``build/flat_1125`` and so on).

Test
----

In ``shift`` mode run both clocks at 100 MHz from their own pins. There are
20 chains: 0 to 15 in the lanes (chain ``4k + c`` is chain c of lane k), 16
to 18 on ``clk`` at the top and 19 on ``reg_clk``. ASAP7 scan flip-flops have
only an inverted output, so each chain inverts at every flip-flop. Hold
``scan_en`` at 0 in functional mode.

``scan_en`` is timed in ``shift`` mode, for the change from the last shift
edge to the capture edge and back. Like the other ports, its budgets count
from the mean clock arrival at the registers: it may change from 0 ps after
an edge of either clock, and must have changed by 376 ps after a ``clk``
edge and by 4 ns after a ``reg_clk`` edge. Every path from it is bounded by
one shift period, 10 ns, because one port serves the registers of both
clocks. At SS it reaches the last scan enable, the test enable of a lane's
bank clock gate, 2.19 ns after its pin, so it must settle at its pin 2.3 ns
before the next edge, and with the 4 ns budget the bound is met by 3.57 ns.
Its hold is met by 28.9 ps at FF, at the register bridge (run signoff-09).

Power
-----

The top's supply pins are its M9 straps, 5.4 um apart for each net. Connect
every one of them, because the drop analysis feeds the design over all of
them. The static drop is budgeted at 0.8% inside a lane and 1.2% in the top,
with 5, 8 and 14 mW for each 256x32, 256x64 and 256x128 SRAM. Each lane draws
its whole power through its M6 pins and the top's M7 to M9 grid, about 88 mW
in the sustained workload (48 mW of it in its SRAMs), so the top's grid
carries the four lanes as well as its own logic and the six reorder SRAMs.
