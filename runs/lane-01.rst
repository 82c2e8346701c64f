lane-01: first synthesis and placement of the lane
===================================================

The first synthesis of the complete lane RTL (commit 6e11619) at the slow
corner gave 47,574 cells, 8,397 of them flip-flops, with 15.4% SLVT. A later
synthesis of the same RTL under the flow's final settings gave 48,398 cells
and 14.0% SLVT. The plan expected 27,000 to 30,000 cells.

=========================== ========= ======= ================================
Unit                        Cells     Flops   Note
=========================== ========= ======= ================================
u_cordic0, u_cordic1        6,678     1,550   one 26-bit iteration a stage,
                            5,923     1,315   16 stages each
u_ici_canceller             7,446     790     four 16x8 side-tap multipliers
u_derotator                 4,618     790     gain removal on both halves
u_butterfly0, u_butterfly1  4,083     587     full 16x16 complex multiplier
                            4,112     587
u_bank_array                1,614     338     bank input registers
u_radix3_core               1,491     243
other units                 11,609    2,197
=========================== ========= ======= ================================

The CORDICs and the ICI canceller hold half of the lane. Their widths follow
the specification's arithmetic (26-bit CORDIC, exact complex products), so
the planned size was corrected from this count and the design was not cut.
At four lanes and a top of 13,863 cells the design holds about 207,000 cells,
against the requirements' estimate of 112,000.

The flow first sized the core from the width of the macro row (138.78 um)
and took the height from 54% utilization, which gave a core of 138.78 by
147.15 um. Four such lanes with the top's columns and strip make a die of
about 1.1:1, far from the 1.6:1 of the specification.

The fix was an aspect of 1.53 for the lane's core, derived from the top's
geometry (two lanes and the 90 um of columns and channel across, two lanes and
the 45 um of strip and channel up). The extra width goes to the five pin
channels, which grew from 10.4 to 18.0 um and leave more room for the SRAM
hold buffers. That run is lane-02.

Placement of this first outline, on estimated wires and ideal clocks: worst
setup slack +3.8 ps, no negative slack, 54.01% utilization after the scan
swap.
