metal-01: the small allocation change in metal, on the ECO lane
===============================================================

The small allocation change (specification, "Small allocation taps (metal
ECO)") was landed on the ECO lane's final layout by ``make lane-metal``, on
spare cells alone. The twice-patched RTL synthesized to 49,052 cells, and the
proof against the ECO lane's synthesized netlist found the 32 bits of
``u_lane_load.ici_taps`` with a new next state and nothing else. Three forms
of the change were laid out in turn.

First form
----------

The first patch cleared the taps in the header's own cycle, from
``in_data[52:51]``. The stage gated each register's ``csr_ici`` bit with an
AND2x2 on the nearest free spare and formed the condition on an OR2x2, with a
BUFx4 in each cluster that held gates. With three AND2x2 a cluster, the 32
gates came from 12 clusters, up to 183 um from their registers, and the paths
from the ingress ports failed at global route::

    metal: 44 spares used: 32 AND2x2, 11 BUFx4, 1 OR2x2
    metal: global: slow setup -343.0 ps, total -9160.7 ps

The plan's review (design review, S1 and S2) worked the same case and showed
that any two gates on these port paths miss the lane's port budget, because
the worst path into ``ici_taps`` already runs from ``in_valid`` with 69.5 ps
of slack. The patch was changed to clear the taps a cycle after the header,
from the ``beat_header`` and ``size_code`` registers. The taps are read only in
pass 6, so the function is the same, and the metal design's cases pass
(bench-02).

Second form
-----------

The stage now finds each register's hold term (the AND group of its
next-state gate that takes the register's own output) and gates the hold
enable beside it. The enable comes from ``in_valid`` through the header logic,
so it stays on a port path, and the first try of each arrangement read:

============================================= ============ ===============
Gates on the hold enable                      Spares       Global route
============================================= ============ ===============
one AND2x2 for each enable net, 16 pins each  4            -15.3 ps
an AND2x2 and a BUFx4 for each net            6            -28.0 ps
one NOR2x1 at the enable's logic, 3 BUFx4     6            -126.1 ps
AND2x2 of at most 6 pins each                 8            +8.5 ps
============================================= ============ ===============

An AND2x2 took 82 ps at SS to drive 16 pins, a BUFx4 behind it 58 ps, and the
NOR2x1's rise 122 ps. The last arrangement keeps the enable's own buffers and
gives each AND2x2 a few pins, and the stage was left so. A spare more than
40 um from the cells that it drives stops the stage, and once stopped it with
"the nearest free BUFx4, spare_c18_BUFx4_0, stands 52.9 um from its place".

Result
------

On the ECO lane of release 1.2 (lane stages with joint input timing off,
lane-06) the stage took eight spares::

    spare_c17_NAND2x1_1  NAND2x1  size code not 0, from the inverted outputs of size_code[1] and size_code[0]
    spare_c17_OR2x2_0    OR2x2    no clear: beat_header low or the size code not 0
    spare_c21_AND2x2_1   AND2x2   hold enable net1118 to 6 registers, gated by the clear
    ...                           (five AND2x2 on net1118, one on net1115)
    metal: pool left: 531 spares
    metal: wires of 8 touched nets destroyed, 16 nets touched
    metal: global: slow setup -6.6 ps, total -15.0 ps
    metal: changed registers: setup 0.2 ps, hold 23.7 ps

Detailed route left no violation and no antenna fault, and the extracted
lane read +11.6 ps of setup at SS and +9.7 ps of hold at FF in the stage's own
report. The equivalence checker proved the final netlist equal to the
twice-patched RTL (EQUIVALENT, exit 0). The whole run of
``signoff/lane_metal.toml`` with ``--record`` passed all 29 checks::

    PASS  frozen       5 of 5 items passed
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS lane_metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its frozen check found 0 changes on base layers, pins, pin order, outline and
clock tree, with ``cells_added``, ``cells_removed``, ``cells_resized`` and
``cells_moved`` at 0 and ``nets_rerouted`` at 16, the nets that the stage
touched.

============================== ================ ================
Figure                         lane_eco         lane_metal
============================== ================ ================
synthesized cells              49,529           49,052
spares in use                  1                9
setup slack, SS                +18.2 ps         +12.3 ps
hold slack, FF                 +9.7 ps          +9.7 ps
workload power, TT             76.23 mW         76.23 mW
============================== ================ ================

The metal top's own layout is the ECO top's, byte for byte. The sign-off
command's frozen check refuses a start equal to the final layout, so that row
is pending with a reason that begins "tool:", and ``make signoff`` compares
the two DEFs in its place.
