area-00: synthesis measurements for the area revision
=====================================================

Before the area lane was laid out, each candidate recovery was measured by
synthesizing the production lane RTL (the metal ECO design) with that
candidate alone, at the slow corner against the lane's functional
constraints, on four threads. The figure that sets the outline is the cell
area at the floorplan, where every flip-flop counts as the scan flip-flop
SDFHx1 that replaces it (``scripts/unit_area.py``). The CORDIC variants
changed the RTL in a scratch copy outside the repository: a parameter for the
steps of each register stage, with the iterations of a stage chained in one
cycle. Nothing of this run was committed but this record.

============================================ ======= ========== =========== =================
Variant                                      Cells   Flip-flops Area at the Clock by the
                                                                floorplan   synthesis
                                                                (um2)       estimate
============================================ ======= ========== =========== =================
Production settings (registers as written,   49,052  8,397      7,577.4     met, 4 ps
medium effort)
Area goal                                    48,310  8,397      7,516.8     met, 3 ps
High effort                                  46,743  8,397      7,383.1     met, 3 ps
High effort, area goal                       47,040  8,397      7,400.8     met, 1 ps
Highest effort                               46,542  8,397      7,359.4     met, 1 ps
Two CORDIC steps a stage                     54,233  7,100      7,633.8     met, 1 ps
Two CORDIC steps a stage, high effort        51,224  7,100      7,423.1     met, 4 ps
Four CORDIC steps a stage                    59,580  6,440      see below   missed by 214 ps
Equal and constant registers free, high      43,797  7,756      6,902.3     met, 2 ps
effort
The same, with the area goal                 43,928  7,756      6,905.5     met, 2 ps
The same, with retiming                      43,507  7,742      6,857.8     met, 1 ps
**Equal and constant registers free,         43,487  7,756      6,874.9     met, 1 ps
highest effort (taken)**
============================================ ======= ========== =========== =================

The CORDIC's stages use 91 to 96% of the period in the production lane's
layout (*Register stage slack*), because synthesis sizes each step's adders
down to the clock. Two steps in one stage chain two carries, since the second
step's direction is the sign of the first step's result, and the adders that
meet the clock then cost more than the 1,297 flip-flops that they save: the
lane grows by 56.4 um2 at medium effort and saves 40.0 um2 against high effort
alone. Four steps a stage miss the clock, and synthesis wrote no netlist. Its
report gives 10,987.9 um2 with every flip-flop at its own area and the macros
included, against 10,405.6 um2 for the production settings on the same count.

Freeing the register policy lets synthesis join 489 register bits that equal
another from reset on, remove 124 that are constant from reset on and drop
the 28 that only those read. That is the largest item, 480.8 um2 at high
effort. Retiming on top of it moved 14 more register bits for 44.5 um2, but
its moved registers would need a proof of their own and the sign-off
command's RTL comparison would rest on random runs for them, so it is not
taken. The highest effort takes 27.4 um2 more than high effort, for twice the
synthesis time (86 s of CPU against 40 s).

The taken variant is the area lane's synthesis (``flow/lane_area/config.mk``),
which run area-01 lays out.
