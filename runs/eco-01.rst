eco-01: the weighted pilot correlation on the signed-off lane
=============================================================

The ECO of commit dec5c8d lands the patch in ``eco/`` on the final database of
the signed-off lane (lane-04). The patched copy of the RTL was synthesized
with the frozen lane's script and settings (49,259 cells against 48,398,
8,397 registers in both). A proof on both synthesized netlists, cut at every
register, clock gate and SRAM, compared 17,302 points and found 48 that
changed, the D inputs of ``u_phase_estimator.cordic_x[25:2]`` and
``cordic_y[25:2]``. Bits 1 and 0 are constant in both. No point was left
unproved, and no register changed its cell.

The stage brought the 48 new cones into the lane, 806 cells fed from 359
register outputs, and took 228 gates that drove nothing out::

    eco: 806 cone cells for 48 registers
    eco: 32 spares used, 774 new cells
    eco: 228 cells that drove nothing removed
    eco: placement: legalized, the farthest cell moved 27.22 um
    eco: global: slow setup -651.4 ps, total -16614.8 ps; hold 25.8 ps, total 0.0 ps
    eco: repair 1: slow setup -0.6 ps, total -0.6 ps; hold 25.8 ps, total 0.0 ps
    eco: repair 3: slow setup 22.9 ps, total 0.0 ps; hold 25.8 ps, total 0.0 ps

The cones as synthesized missed setup by 651 ps at global route, because an
index decode drove 115 loads across the new cells. Repair on the new cells
alone, with every other cell and net held, took three rounds and added
about 187 buffers. Detailed routing of the 1,844 changed nets finished with no
router violation on its first call.

Changes against the frozen lane
-------------------------------

A cell instance is a placed standard cell other than fill and taps. Fill was
taken out only around the new cells and put back after legalization, and
taps were not touched. The bound is the count without fill and taps, the
strictest of the three.

=========================== ========== ======= ======= ======= ======= ========
Count                       Frozen     Added   Removed Resized Moved   Unmoved
=========================== ========== ======= ======= ======= ======= ========
without fill and taps       52,982     961     228     0       0       99.57%
without fill                56,063     961     228     0       0       99.59%
every instance, fill too    345,174    7,131   9,356   0       0       97.29%
=========================== ========== ======= ======= ======= ======= ========

The outline, the 179 pins and their order, and the nine SRAMs (names, places
and orientations) are unchanged, as the stage's comparison and the abstract's
LEF comparison report. The ECO lane's final netlist is equivalent to the
patched RTL (``make lane-eco-equivalence``: EQUIVALENT, exit 0).

Sign-off
--------

The whole run of ``signoff/lane_eco.toml`` (``lane_eco``, with ``--record``)
gave SIGNOFF PASS with 29 checks passed, the bench among them on the ECO's
vectors, and its ``frozen`` check found no change to ports, pins, pin order,
outline or clock tree::

    PASS  frozen       5 of 5 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  slack        36 of 36 items passed
    SIGNOFF PASS lane_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

================================= ================ ================
Figure                            lane-04 (frozen) lane_eco
================================= ================ ================
RTL patch, lines added, removed   none             18, 10 in 3 files
setup slack, SS                   +36.0 ps         +33.0 ps
hold slack, FF                    +7.9 ps          +7.8 ps
static drop, VDD and VSS          0.770%, 0.798%   0.770%, 0.798%
synthesized cells                 48,398           49,259
cell area                         7,911.6 um2      7,996.5 um2
power, workload                   87.90 mW         87.91 mW
cells added, removed, moved       none             961, 228, 0
================================= ================ ================

The ``rtl`` check's proof was not complete: 877 of 25,677 compare points rest
on 20,000 random cycles. The equivalence checker's
proof covers the whole netlist. The goal on the share of cells moved and
removed was added to the configuration after this run, and its first figure
comes from the run named in ``runs/signoff.csv``.
