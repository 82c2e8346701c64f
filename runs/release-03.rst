release-03: the release runs of release 1.3
===========================================

Each level of commit cc09c88 was run once more with ``signoff run
--release``, which holds it to the release bars, in the clean build of
signoff-06, one run at a time, into ``build/signoff/release/``. The seven runs
took 111 minutes:

================ ================================================================ =======
Level            Last line                                                        Minutes
================ ================================================================ =======
``lane``         SIGNOFF PASS lane: 30 passed; not applicable: frozen, antenna,   15
                 rebuilt, levels
``lane_eco``     SIGNOFF PASS lane_eco: 30 passed; not applicable: antenna,       11
                 rebuilt, levels, faults
``lane_metal``   SIGNOFF PASS lane_metal: 30 passed; not applicable: antenna,     13
                 rebuilt, levels, faults
``pnc``          SIGNOFF FAIL pnc (not signed off): 30 passed; failed: mutants;   19
                 not applicable: frozen, antenna, rebuilt
``pnc_eco``      SIGNOFF FAIL pnc_eco (not signed off): 30 passed; failed:        19
                 mutants; not applicable: antenna, rebuilt, faults
``pnc_metal``    SIGNOFF FAIL pnc_metal (not signed off): 29 passed; failed:      18
                 mutants, frozen; not applicable: antenna, rebuilt, faults
``pnc_column``   SIGNOFF FAIL pnc_column (not signed off): 29 passed; failed:     16
                 mutants; not applicable: frozen, antenna, rebuilt, faults
================ ================================================================ =======

The three lanes meet the release bars. The four tops do not: at a release
nothing may be open, so their mutation checks (25 of 30, 83.3% against a bar
of 85%) fail rather than stay on their pending rows, and ``pnc_metal``'s
frozen check fails on the command's refusal of a start equal to the final
layout::

    ERROR frozen       0 of 1 items passed, 24 s
            error run: frozen.start is the final layout itself

Every other check of the four tops passed. The release runs ran the same
checks as the runs of ``make signoff`` and gave the same figures at every
level (setup +42.6, +42.1 and +11.9 ps in the lanes, +77.3 ps in the 2x2 tops
and +59.5 ps in the column top). The fault checks of ``lane`` and ``pnc``
passed (2 of 2 each), and the command noted that its copies of the project for
them lacked 212 built files of over 1 MB, because the project exceeds 3 GB.
