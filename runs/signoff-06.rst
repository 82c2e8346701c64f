signoff-06: make signoff of release 1.3
=======================================

``make signoff`` ran on a clean clone of commit cc09c88 with an empty
``build/``, on four threads, and took 156 minutes. It rebuilt the frozen
design, the ECO, the metal ECO and the column top, ran the sign-off command on
all seven levels and every check of the project's own, and collected the
hand-off views. Of the summary's 48 steps, 44 passed, and the four tops are
listed as FAIL because only SIGNOFF PASS passes it::

    PASS signoff-lane ... (SIGNOFF PASS lane: 30 passed; not applicable: frozen, antenna, rebuilt, levels)
    FAIL signoff-pnc ... (SIGNOFF OPEN pnc (not signed off): 30 passed; open: mutants; ...)
    PASS signoff-lane_eco ... (SIGNOFF PASS lane_eco: 30 passed; ...)
    FAIL signoff-pnc_eco ... (SIGNOFF OPEN pnc_eco (not signed off): 30 passed; open: mutants; ...)
    PASS signoff-lane_metal ... (SIGNOFF PASS lane_metal: 30 passed; ...)
    FAIL signoff-pnc_metal ... (SIGNOFF OPEN pnc_metal (not signed off): 29 passed; open: mutants, frozen; ...)
    FAIL signoff-pnc_column ... (SIGNOFF OPEN pnc_column (not signed off): 29 passed; open: mutants; ...)

Every other step passed: the builds, both equivalence proofs, flat timing of
all four tops, the clock reports, the scan and reset checks, the late SRAM read
check, the floorplan and targets checks, the check that the metal ECO leaves
the top's layout unchanged, and the hand-off.

============== ============= ======== ======= ========= ======== ===========
Level          Verdict       Setup SS Hold FF Power, TT IR drop  Lines,
                                                                 branches
============== ============= ======== ======= ========= ======== ===========
``lane``       SIGNOFF PASS  +42.6    +9.7    76.22     0.670%   99.1, 98.9
``lane_eco``   SIGNOFF PASS  +42.1    +9.7    76.23     0.670%   99.2, 99.1
``lane_metal`` SIGNOFF PASS  +11.9    +9.7    76.23     0.670%   99.3, 99.1
``pnc``        SIGNOFF OPEN  +77.3    +14.0   395.74    0.888%   99.3, 99.2
``pnc_eco``    SIGNOFF OPEN  +77.3    +14.0   395.79    0.888%   99.4, 99.3
``pnc_metal``  SIGNOFF OPEN  +77.3    +14.0   395.79    0.888%   99.4, 99.3
``pnc_column`` SIGNOFF OPEN  +59.5    +12.4   396.14    0.907%   99.4, 99.3
============== ============= ======== ======= ========= ======== ===========

Slacks are in ps, power in mW with the four lanes, the drop is the worse rail
and coverage is in percent. Every figure equals the one of the working build
of db9f05c (run pnc-11), so the rebuild from committed files repeats it. The
four tops' mutation checks catch 25 of 30 (bar 85%), with survivors 3, 17, 23,
25 and 28 and control mutant 102, which are the argued survivors of the
pending list. ``pnc_metal``'s frozen check was tried again and still refuses
a start equal to the final layout::

    error run: frozen.start is the final layout itself

Flat timing across both levels, and the clock reports over both levels:

============== ============== ============== ===================== ============
Top            Flat setup SS  Flat hold FF   Insertion, skew SS    Skew FF
============== ============== ============== ===================== ============
2x2, frozen    +42.6          +9.7           548.9, 63.1           41.5
2x2, ECO       +42.6          +9.7           550.9, 65.1           43.2
2x2, metal ECO +35.8          +9.7           550.9, 65.1           43.2
column         +30.3          +9.7           500.6, 67.8           54.5
============== ============== ============== ===================== ============

The design rule check ran the deck on the windows that the command draws,
44 of a lane's 216, 267 of the 2x2 top's 1,334 and 260 of the column top's
1,300, and found no error in them. The rest of each die was not checked by the
deck in this run.
