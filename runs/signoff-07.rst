signoff-07: make signoff of release 1.4
=======================================

``make signoff`` ran on a clean clone of commit a29ae0d with an empty
``build/``, on four threads, and took 241 minutes. It rebuilt the frozen
design, the ECO, the metal ECO, the column top and the speed grade, ran the
sign-off command on all nine levels and every check of the project's own, and
collected the hand-off views. For about an hour a release run of
``lane_1125`` and the test command ran beside it, which slowed its first
levels. Of the summary's 61 steps, 56 passed, and the five tops are
listed as FAIL because only SIGNOFF PASS passes it::

    PASS signoff-lane ... (SIGNOFF PASS lane: 30 passed; not applicable: frozen, antenna, rebuilt, levels)
    FAIL signoff-pnc ... (SIGNOFF OPEN pnc (not signed off): 30 passed; open: mutants; not applicable: frozen, antenna, rebuilt)
    PASS signoff-lane_eco ... (SIGNOFF PASS lane_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults)
    FAIL signoff-pnc_eco ... (SIGNOFF OPEN pnc_eco (not signed off): 30 passed; open: mutants; not applicable: antenna, rebuilt, faults)
    PASS signoff-lane_metal ... (SIGNOFF PASS lane_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults)
    FAIL signoff-pnc_metal ... (SIGNOFF OPEN pnc_metal (not signed off): 29 passed; open: mutants, frozen; not applicable: antenna, rebuilt, faults)
    FAIL signoff-pnc_column ... (SIGNOFF OPEN pnc_column (not signed off): 29 passed; open: mutants; not applicable: frozen, antenna, rebuilt, faults)
    PASS signoff-lane_1125 ... (SIGNOFF PASS lane_1125: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults)
    FAIL signoff-pnc_1125 ... (SIGNOFF OPEN pnc_1125 (not signed off): 29 passed; open: mutants; not applicable: frozen, antenna, rebuilt, faults)

Every other step passed: the builds, the three equivalence proofs, flat
timing of all five tops, the clock reports, the scan and reset checks, the
late SRAM read check, the floorplan and targets checks, the check that the
metal ECO leaves the top's layout unchanged, and the hand-off.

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
``lane_1125``  SIGNOFF PASS  +30.5    +9.2    80.69     0.693%   99.3, 99.1
``pnc_1125``   SIGNOFF OPEN  +33.4    +12.3   418.81    0.989%   99.4, 99.3
============== ============= ======== ======= ========= ======== ===========

Slacks are in ps, power in mW with the four lanes at the tops. The seven
levels of release 1.3 repeat every figure of signoff-06, and the two speed
grade levels repeat speed-03: the clean build's synthesized netlists and
final DEFs of ``lane_1125`` and ``pnc_1125`` are byte for byte those of the
working build. The five tops' mutation checks catch 25 of 30 (bar 85%), with
survivors 3, 17, 23, 25 and 28 and control mutant 102, the argued survivors
of the pending list. ``pnc_metal``'s frozen check was tried again and still
refuses a start equal to the final layout::

    error run: frozen.start is the final layout itself

============== ============== ============== ===================== ============
Top            Flat setup SS  Flat hold FF   Insertion, skew SS    Skew FF
============== ============== ============== ===================== ============
2x2, frozen    +42.6          +9.7           548.9, 63.1           41.5
2x2, ECO       +42.6          +9.7           550.9, 65.1           43.2
2x2, metal ECO +35.8          +9.7           550.9, 65.1           43.2
column         +30.3          +9.7           500.6, 67.8           54.5
1.125 GHz      +5.4           +9.2           554.3, 69.0           43.6
============== ============== ============== ===================== ============

The design rule check ran the deck on the windows that the command draws, and
found no error in them. The rest of each die was not checked by the deck in
this run. The release runs of the nine levels were made later on this build
(release-05).
