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

::

    PASS  structure    7 of 7 items passed
    PASS  rtl          7 of 7 items passed
          note: not a full proof: 753 of 25357 compare points rest on 20000 random cycles
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
          note: the deck ran on 44 of the die's 216 windows; --seed draws others
    N/A   record       13 figures were written to runs/signoff.csv, not compared
    figures: synth_cells=43487 die_area_um2=19996 power_mw=75.268 setup_slack_ns=0.013468 hold_slack_ns=0.0094
    SIGNOFF PASS lane_area: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every figure is that of area-01. The sign-off command's RTL comparison
follows the joined and removed registers. 753 of its 25,357 compare points,
in the butterflies' multipliers, rest on its random cycles, as 846 of 25,686
do in the production lane (signoff-08), and the equivalence checker's proof
above covers the whole netlist.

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
