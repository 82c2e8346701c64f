signoff-05: make signoff of release 1.2
=======================================

``make signoff`` ran on a clean clone of commit 75405d1 with an empty
``build/`` and an empty environment, on four threads, and took 136 minutes.
It rebuilt the frozen design, the ECO and the metal ECO, ran the sign-off
command on all six levels and every check of the project's own::

    PASS signoff-lane ... (SIGNOFF PASS lane: 30 passed; not applicable: frozen, antenna, rebuilt, levels)
    FAIL signoff-pnc ... (SIGNOFF OPEN pnc (not signed off): 30 passed; open: mutants; ...)
    PASS signoff-lane_eco ... (SIGNOFF PASS lane_eco: 30 passed; ...)
    FAIL signoff-pnc_eco ... (SIGNOFF OPEN pnc_eco (not signed off): 30 passed; open: mutants; ...)
    PASS metal-top-unchanged
    PASS signoff-lane_metal ... (SIGNOFF PASS lane_metal: 30 passed; ...)
    FAIL signoff-pnc_metal ... (SIGNOFF OPEN pnc_metal (not signed off): 29 passed; open: mutants, frozen; ...)

Every other step passed: the builds, both equivalence proofs, flat timing,
the clock reports, the scan and reset checks, the late SRAM read check, the
floorplan and targets checks of all three designs, and the hand-off. The
summary lists the three tops as FAIL because only SIGNOFF PASS passes it.

============================== ================= ================= =================
Figure                         frozen            ECO               metal ECO
============================== ================= ================= =================
lane setup, hold               +42.6, +9.7 ps    +18.2, +9.7 ps    +12.3, +9.7 ps
flat setup, hold               +42.6, +9.7 ps    +18.2, +9.7 ps    +18.2, +9.7 ps
top setup, hold                +65.0, +14.5 ps   +65.0, +14.5 ps   +65.0, +14.5 ps
============================== ================= ================= =================

The top's static drop is 0.880% (1.550% with the lane's 0.670%), and its
coverage is 99.3% of lines and 99.2% of branches, with 25 of 30 and 19 of 20
mutants caught.

The release runs (``--release``) of the six levels were not run.
