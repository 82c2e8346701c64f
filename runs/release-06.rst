release-06: the release runs of release 1.6
===========================================

Levels of release 1.6 were run with ``signoff run --release -j 4`` in the
clean build of run signoff-10, each into its own folder under
``build/signoff/``, on the checkout of commit 54ba973, whose sign-off record
holds the speed grade top's renewed slack. The runs went side by side, two
to four at a time:

================ ================================================================ =======
Level            Last line                                                        Minutes
================ ================================================================ =======
``lane``         SIGNOFF PASS lane: 30 passed; not applicable: frozen, antenna,   30
                 rebuilt, levels
``lane_eco``     SIGNOFF PASS lane_eco: 30 passed; not applicable: antenna,       31
                 rebuilt, levels, faults
``lane_metal``   SIGNOFF PASS lane_metal: 30 passed; not applicable: antenna,     31
                 rebuilt, levels, faults
``lane_1125``    SIGNOFF PASS lane_1125: 29 passed; not applicable: frozen,       31
                 antenna, rebuilt, levels, faults
``lane_area``    SIGNOFF PASS lane_area: 29 passed; not applicable: frozen,       31
                 antenna, rebuilt, levels, faults
``pnc``          SIGNOFF FAIL pnc (not signed off): 30 passed; failed: mutants;   47
                 not applicable: frozen, antenna, rebuilt
``pnc_metal``    SIGNOFF FAIL pnc_metal (not signed off): 29 passed; failed:      48
                 mutants, frozen; not applicable: antenna, rebuilt, faults
``pnc_1125``     SIGNOFF FAIL pnc_1125 (not signed off): 29 passed; failed:       50
                 mutants; not applicable: frozen, antenna, rebuilt, faults
================ ================================================================ =======

The five lanes meet the release bars.
The tops do not, as in release-05: at a release no item may stay open, and
only the design's own bench counts for mutants. It catches 24 of 30 (80%
against a bar of 85%), one fewer than the sign-off run, because mutant 20
falls only to the timed write bench's gaps runs, which the tops' sign-off
configurations add as a second bench::

    FAIL  mutants      1 of 2 items passed, 2422 s
            fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)

``pnc_metal``'s frozen check was tried again and gave the same refusal::

    ERROR frozen       0 of 1 items passed, 20 s
            error run: frozen.start is the final layout itself

The release runs of ``pnc_eco``, ``pnc_column`` and ``pnc_area`` were not
made.
