signoff-02: make signoff of both designs from a clean checkout, and two faults it found
=======================================================================================

``make signoff`` now rebuilds the frozen design and then the ECO, runs the
sign-off command on ``lane``, ``pnc``, ``lane_eco`` and ``pnc_eco``, and runs
every check of the project's own on both designs. It ran twice in fresh
clones with empty build folders before the run that counts (signoff-03).

First clone, commit 1107b95
---------------------------

The top's clock report read 73.5 ps of skew and 513.8 ps of insertion, where
the same commit's working build read 71.1 and 530.5 ps, and the top's DEF
differed. The lane's final layout, netlist and SPEF were the same byte for
byte, but its Liberty views were not: the clean build's lane views had been
timed on wires estimated from the placement (``abstract: parasitics
estimated from the placement``), with the lane's registers some 17 ps later
than extracted. ``make signoff`` parsed the makefiles before the lane was
extracted, found no SPEF, and exported the empty ``LANE_VIEW_PARASITICS`` to
every make it called, whose own lookup then kept the empty value. The run was
stopped. Commit f779c0b looks the file up in each make and exports it only to
the views' own rules. signoff-01 had the same fault, and its figures came
within the record's 2% anyway.

Second clone, commit f779c0b
----------------------------

The views then read the extraction (``abstract: parasitics from
build/lane/final/pnc_lane.spef``), and the top's layout came out the same as
the working build's, DEF for DEF. The run gave::

    PASS lane-final
    PASS lane-abstract
    PASS pnc-final
    PASS pnc-abstract
    PASS signoff-lane (SIGNOFF PASS lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults)
    FAIL signoff-pnc (SIGNOFF OPEN pnc (not signed off): 28 passed; open: mutants; not applicable: lock, frozen, antenna, rebuilt, faults)
    PASS flat-timing
    PASS clock-report
    PASS lane-scan-check
    PASS pnc-scan-check
    PASS lane-reset-check
    PASS pnc-reset-check
    PASS lane-check
    PASS targets-check
    PASS lane-eco
    PASS lane-eco-equivalence
    PASS pnc-eco
    FAIL signoff-lane_eco (SIGNOFF FAIL lane_eco (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults)

``lane_eco`` failed its record check on one figure that ``runs/signoff.csv``
did not hold, the share of cells moved and removed (0.43%), because its goal
was added after the ECO lane's recorded run. The ECO top's run would then
have failed ``levels``, since it needs a passing ``lane_eco`` run, so the
make was stopped there. Commit d6bd5b6 records the figure.

The lock check was not applicable in the first two levels' runs, because the
clone had no lock folder beside it. A link to one was added during the run,
and the later levels' runs compared the lock. The lane and top figures equal
those of lane-04 and pnc-08.
