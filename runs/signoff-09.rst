signoff-09: make signoff of release 1.6
=======================================

``make signoff`` ran on a clean clone of commit 720a286 with an empty
``build/``, three steps at a time (``SIGNOFF_JOBS=3``) and each on four
threads. It rebuilt all eleven levels, ran the sign-off command on each and
every check of the project's own, and collected the hand-off views, in 193
minutes. The final DEFs of ``lane``, ``lane_1125`` and ``lane_area`` are byte
for byte those of the working build of run scan-01.

Of the make's 77 steps, the 66 build and check steps passed: every layout, equivalence
proof, flat timing run at SS and FF, clock report, scan and reset check,
floorplan and targets check, and the check that the metal ECO leaves the
top's layout unchanged. The sign-off steps gave:

============== ========================================== ======== ======= ========= ========
Level          Verdict                                    Setup SS Hold    Power, TT IR drop
============== ========================================== ======== ======= ========= ========
``lane``       FAIL on record alone, 29 checks passed     +30.1    +8.7    76.23     0.670%
``lane_eco``   FAIL on record alone, 29 checks passed     +30.1    +8.7    76.24     0.670%
``lane_metal`` FAIL on record alone, 29 checks passed     +9.5     +8.7    76.24     0.670%
``lane_1125``  FAIL on record alone, 28 checks passed     +23.7    +9.2    80.68     0.708%
``lane_area``  FAIL on record alone, 28 checks passed     +16.6    +8.8    75.29     0.690%
``pnc``        FAIL on record and levels, open mutants    +81.4    +14.5   395.95    0.888%
``pnc_eco``    FAIL on record and levels, open mutants    +81.4    +14.5   396.01    0.888%
               (second start)
``pnc_metal``  FAIL on record and levels, open mutants    +81.4    +14.5   396.01    0.888%
               and frozen
``pnc_column`` FAIL on record and levels, open mutants    +53.4    +7.7    396.35    0.907%
``pnc_1125``   FAIL on record and levels, open mutants    +63.1    +14.2   419.58    0.989%
``pnc_area``   FAIL on record and levels, open mutants    +80.1    +14.1   392.16    0.989%
============== ========================================== ======== ======= ========= ========

The last lines of the lane's and the 2x2 top's logs::

    SIGNOFF FAIL lane (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF FAIL pnc (not signed off): 28 passed; failed: levels, record; open: mutants; not applicable: frozen, antenna, rebuilt

Slacks are in ps, hold the worst of the corners, power in mW with the four
lanes at the tops. The tops' mutation checks catch 25 of 30, with survivors
3, 17, 23, 25 and 28 and control mutant 102, as in release 1.5, and
``pnc_metal``'s frozen check still refuses a start equal to the final layout
("frozen.start is the final layout itself"), so that ``tool:`` row stays.
Flat timing gave, setup at SS, hold at SS and hold at FF: +30.1, +26.4 and
+8.7 ps for the 2x2, ECO, metal ECO and column tops, +23.6, +26.0 and +9.2
ps for the speed grade and +32.7, +27.5 and +10.0 ps for the area revision.
From ``scan_en``, the 10 ns bound held by 3.57 ns and hold at FF by 28.9 ps
in the 2x2 top.

Record check
------------

Every level failed the sign-off command's record check, which holds the
run's main figures to within 2% of ``runs/signoff.csv``, because that file
still held release 1.5's figures. ``scan_en`` is now timed in shift mode, so
the lanes time 42,984 endpoints against 34,572 and drop one case analysis,
and the tops add the bound of one shift period and time 21,704 endpoints
against 17,518. The lanes' report, for example::

    FAIL  record       13 of 15 items passed, 0 s
            fail exceptions: 1, recorded as 2 (within 0.02)
            fail timed_endpoints: 42984, recorded as 34572 (within 691)

and the 2x2 top's::

    FAIL  record       10 of 16 items passed, 0 s
            fail cell_area_um2: 2915.7, recorded as 2822.3 (within 56.4)
            fail excepted_endpoints: 12074, recorded as 652 (within 0.02)
            fail max_delays_ns: 10.941, recorded as 0.941 (within 0.0188)
            fail synth_cells: 14482, recorded as 13969 (within 279)
            fail timed_endpoints: 21704, recorded as 17518 (within 350)
            fail wire_length_um: 3.2726e+05, recorded as 3.188e+05 (within 6.38e+03)

Each top's levels check then failed as well, because it requires its lane's
verdict to pass. The file should have been renewed with ``--record`` from
the working build before the release commit. After the run, the moved figures of
each level were renewed from the same build with ``signoff run
signoff/NAME.toml --record --only`` and the checks that give them: slack,
constrained and exceptions at the lanes, and size, placement, routing,
constrained, exceptions and sdc at the tops. Every renewal wrote its figures and passed the checks
that it ran. The renewals of ``lane`` and ``lane_1125`` ran beside the make,
the second when ``pnc_eco``'s run was killed, and the others after it.

Memory
------

A renewal run of a lane's record (below), started by hand beside the make,
took the memory that the make's three sign-off runs needed, and the kernel
killed ``pnc_eco``'s run nine minutes in::

    bash: line 13: 30257 Killed   ... signoff run signoff/pnc_eco.toml -j 4 --out build/signoff/pnc_eco

The renewal was stopped, and ``pnc_eco``'s run was started again by hand in
the same build with the make's command, once the make's own top runs had
ended. Its second start ran alone beside the renewals and
gave SIGNOFF FAIL on the record and levels checks, with the open mutation
check, and 28 checks passed, its frozen check among them.
