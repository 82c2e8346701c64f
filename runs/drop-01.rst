drop-01: the 1.125 GHz top's drop at 14.9 mW a reorder SRAM
===========================================================

The speed grade's locked limits now take 14.9 mW for each 256x128 in the
drop analysis, 14 mW scaled with the clock to 1.125 GHz and rounded up. The
earlier limits took 14.8 mW, which the pending list carried as a
misstatement. The final top of speed-02, which signoff-07 rebuilt byte for
byte, was run through the sign-off command's drop check alone, on commit
c47ea1d, into a folder of its own::

    signoff run signoff/pnc_1125.toml --only ir --out build/signoff/ir_1125

    PASS  ir           2 of 2 items passed, 583 s
    drop/VDD 0.67057 % (at most 1.2), 4.69 mV at u_lane1 (292.368, 94.857)
    drop/VSS 0.98914 % (at most 1.2), 6.92 mV at u_lane2 (103.392, 226.017)

=================== ============== ==============
Reading             14.8 mW        14.9 mW
=================== ============== ==============
Drop, VSS           0.989%         0.98914%
Worst point         in ``u_lane2`` in ``u_lane2``
Run                 signoff-07     drop-01
=================== ============== ==============

The worst point lies over a lane in the west column, where the reorder
SRAMs of the east column add little to the current, so the drop did not
change at the fourth figure. The pending row is removed, and no other check
was run in drop-01.
