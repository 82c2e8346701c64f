lane-05: the lane with its SRAM clocks gated, whole sign-off
============================================================

The lane of release 1.1 clocks each of its nine SRAMs through a clock gate in
its wrapper (commit 7a2f87f). It was built from synthesis in an empty build
folder at commit bb8b4f6, with the flow of commits 2e5abe2 to cb21f0c, and run
whole through the sign-off command with ``--record``. An earlier build of the
same commits had given the same figures.

The first build took its outline from the new cell area, as the floorplan
script then did on every run: the synthesized cells fell from 7,518.8 to
7,458.5 um2 and the core came out at 176.310 x 115.290 um, which would have
moved the lane's pins and the die. That build was stopped after routing. The
floorplan now keeps the frozen core of 176.796 x 115.560 um while the
starting utilization in it stays within half a point of 54%::

    floorplan: frozen core 176.796 x 115.560 um kept, utilization 53.69% in it

At the clock tree each SRAM was hung with its gate and its buffer three
levels above the nearest register leaf buffer. In the final lane the SRAMs
are clocked 30.4 to 43.6 ps before the register mean, and the lane holds
1,387 hold buffers. The final stage
now extracts in OpenROAD with the platform's via resistances (run eco-03).

The sign-off run passed, the planted scan fault included::

    PASS  slack        36 of 36 items passed
    PASS  power        3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    PASS  faults       1 of 1 items passed, 46 s
    SIGNOFF PASS lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

=========================== =============== ===============
Figure                      lane-04 (1.0)   lane-05 (1.1)
=========================== =============== ===============
synthesized cells           48,398          47,718
cells, fill and taps aside  52,982          51,872
setup slack, SS             +36.0 ps        +28.2 ps
hold slack, FF              +7.9 ps         +9.0 ps
workload power, TT          87.90 mW        75.95 mW
static drop                 0.798%          0.670%
lines, branches covered     99.1%, 98.9%    99.1%, 98.9%
mutants caught              27, 18          27, 18
die                         21,066.7 um2    21,066.7 um2
=========================== =============== ===============

The scan check found 15 clock gates in the lane with every ``SE`` on
``scan_en`` and passed on the four chains, the four-state reset check passed
(``in_ready`` 534 cycles after the release), and the floorplan check passed.
The synthesized count fell by 680 cells, though the RTL adds nine clock gates
and changes no other logic. Synthesis mapped the unchanged units differently:
the two CORDICs, the derotator and the butterflies give 700 cells fewer, and
other units 20 more (cells.rpt of both builds). The release 1.0 RTL synthesized in the same
flow still gives 48,398. The five surviving mutants are those of release 1.0.
