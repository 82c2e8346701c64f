signoff-10: make signoff of release 1.6
=======================================

``make signoff`` ran on a clean clone of commit c7035c9 with an empty
``build/``, three steps at a time (``SIGNOFF_JOBS=3``) and each on four
threads. It rebuilt all eleven levels, ran the sign-off command on each and
every check of the project's own, and collected the hand-off views, in
201 minutes. Commit c7035c9 holds the design of 720a286 and the sign-off
record renewed from run signoff-09's build.

Of the make's 77 steps, 71 passed: every layout, equivalence proof, flat
timing run at SS and FF, clock report, scan and reset check, floorplan and
targets check, the check that the metal ECO leaves the top's layout
unchanged, and the hand-off. The six that failed are the tops' sign-off
steps, which pass only on SIGNOFF PASS. The sign-off steps gave:

============== =============================================== ======== ======= ========= ========
Level          Verdict                                         Setup SS Hold    Power, TT IR drop
============== =============================================== ======== ======= ========= ========
``lane``       PASS, 30 checks passed                          +30.1    +8.7    76.23     0.670%
``lane_eco``   PASS, 30 checks passed                          +30.1    +8.7    76.24     0.670%
``lane_metal`` PASS, 30 checks passed                          +9.5     +8.7    76.24     0.670%
``lane_1125``  PASS, 29 checks passed                          +23.7    +9.2    80.68     0.708%
``lane_area``  PASS, 29 checks passed                          +16.6    +8.8    75.29     0.690%
``pnc``        OPEN on mutants, 30 checks passed               +81.4    +14.5   395.95    0.888%
``pnc_eco``    OPEN on mutants, 30 checks passed               +81.4    +14.5   396.01    0.888%
``pnc_metal``  OPEN on mutants and frozen, 29 checks passed    +81.4    +14.5   396.01    0.888%
``pnc_column`` OPEN on mutants, 29 checks passed               +53.4    +7.7    396.35    0.907%
``pnc_1125``   FAIL on record, open mutants, 28 checks passed  +63.1    +14.2   419.58    0.989%
``pnc_area``   OPEN on mutants, 29 checks passed               +80.1    +14.1   392.16    0.989%
============== =============================================== ======== ======= ========= ========

Slacks are in ps, hold the worst of the corners, power in mW with the four
lanes at the tops. Every figure equals run signoff-09's, and so do the flat
timing runs (setup at SS, hold at SS and hold at FF: +30.1, +26.4 and +8.7
ps for the 2x2, ECO, metal ECO and column tops, +23.6, +26.0 and +9.2 ps for
the speed grade, +32.7, +27.5 and +10.0 ps for the area revision), the
clock reports (2x2 top 548.9 ps insertion and 57.3 ps skew at SS) and the
bound on ``scan_en`` (met by 3.57 ns, hold at FF +28.9 ps, 2x2 top).

The last lines of the lane's and the 2x2 top's logs::

    SIGNOFF PASS lane: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF OPEN pnc (not signed off): 30 passed; open: mutants; not applicable: frozen, antenna, rebuilt

The tops' mutation checks catch 25 of 30, with survivors 3, 17, 23, 25 and
28 and control mutant 102, as in release 1.5::

    OPEN  mutants      1 of 2 items passed, 2521 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)

``pnc_metal``'s frozen check was tried again and still refuses a start equal
to the final layout, so that ``tool:`` row stays::

    OPEN  frozen       0 of 1 items passed, 18 s
            error run: frozen.start is the final layout itself

Speed grade record
------------------

``pnc_1125`` failed the record check on one figure::

    FAIL  record       15 of 16 items passed, 0 s
            fail setup_slack_ns: 0.063136, recorded as 0.033364 (within 0.0178)

Its layout of release 1.6 meets setup by +63.1 ps, where release 1.4's met it
by +33.4 ps, and the renewal after run signoff-09 had not run the slack
check at the tops. ``signoff run signoff/pnc_1125.toml --record --only
slack`` on this build wrote setup +63.1 ps and hold +14.2 ps (commit
54ba973), and the whole sign-off run of the level, started again on the same
build at that commit, passed the record check (16 of 16 items) and gave, in
48 minutes::

    SIGNOFF OPEN pnc_1125 (not signed off): 29 passed; open: mutants; not applicable: frozen, antenna, rebuilt, faults

The other tops' recorded slacks are also release 1.5's, but lie within the
check's tolerance of the new figures (+77.3 against +81.4 ps at ``pnc``).
