area-03: the area lane on its kept core
=======================================

The review of the plan (design review, "Area revision review", A1) showed
that a core derived anew on each build meets the die goal only while the
cell area at the floorplan stays within 2.9 um2 of area-01's. The area lane
now keeps the core of area-01 (``CORE_FROZEN_SIZE`` 172.098 x 112.590 um
with the half-point band), and was built again from its RTL::

    floorplan: frozen core 172.098 x 112.590 um kept, utilization 53.93% in it
    floorplan: utilization 53.94% (cells 6941.1 um2, macros 3511.2 um2, core 19376.5 um2)
    final: slow setup 21.6 ps, total 0.0 ps; hold 27.5 ps, total 0.0 ps
    final: fast setup 201.6 ps, total 0.0 ps; hold 9.4 ps, total 0.0 ps

The layout tool's figures are those of area-01 at every stage. The
equivalence checker proved the final netlist equal to the production RTL
(``make lane-area-final-equivalence``, A2)::

    Verdict: EQUIVALENT (exit 0): ... mode replace, with registers free (not paired one to one),
    assuming inputs held at constants: scan_en=0; the run starts from a reset, 8 ticks of clk: rst_n=0

The sign-off command's whole run, with ``--record``, on this layout is
given below.

SIGNOFF_LINES

SRAM clock tap one level higher
-------------------------------

Area-01's clock tree stage added 2,763 hold buffers because the SRAMs were
clocked after the registers' mean. A copy of this placement was taken
through the later stages with each SRAM clock gate fed four tree levels
above the nearest register buffer instead of three, with the tap height made
a setting for the trial only:

=============================== ================ ================
Figure                          Three levels     Four levels
=============================== ================ ================
SRAM clock, against the mean    10 to 23 ps      32 to 36 ps
                                after            before
Hold buffers, clock tree stage  2,763            1,557
Setup at SS, final              +21.6 ps         +28.2 ps
Hold at FF, final               +9.4 ps          +3.7 ps
Register clock spread, final    51 ps            66 ps
=============================== ================ ================

The earlier SRAM clock gives its inputs their hold, but it also launches the
read data earlier, and the paths out of the SRAMs lose as much: hold at FF
fell to +3.7 ps, and flat timing reads a lane's inner hold paths 4 to 6 ps
worse than the lane alone. The lane keeps the three levels, and the setting
was not kept in the flow. The extra hold buffers stay a weakness of the area
lane: they add about 1,900 cells after the floorplan, which cost no outline
and met the power goal.
