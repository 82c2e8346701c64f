signoff-01: make signoff from a clean checkout
==============================================

``make signoff`` ran once in a fresh clone of commit 5f93684 with an empty
build folder. It rebuilt both levels to GDS and their hand-off views, ran the
sign-off command at each level and every check of the project's own::

    PASS lane-final
    PASS lane-abstract
    PASS pnc-final
    PASS pnc-abstract
    FAIL signoff-lane (SIGNOFF PASS lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults)
    FAIL signoff-pnc (SIGNOFF OPEN pnc (not signed off): 29 passed; open: mutants; not applicable: frozen, antenna, rebuilt, faults)
    PASS flat-timing
    PASS clock-report
    PASS lane-scan-check
    PASS pnc-scan-check
    PASS lane-reset-check
    PASS pnc-reset-check
    PASS lane-check
    PASS targets-check

The rebuilt layouts gave the recorded figures again: ``record`` passed at
both levels (15 of 15 and 16 of 16 figures within 2% of
``runs/signoff.csv``), and the top's ``levels`` check found the lane's run
passed on the same GDS and RTL.

The lane's line is wrong. The summary compared the whole last line of the
command with ``SIGNOFF PASS``, and that line goes on with the counts of the
checks, so a pass was marked as a failure. Commit 115dfa6 tested the start
of the line with a shell case pattern, whose closing parenthesis ended the
make call around it: the second run stopped with a shell syntax error right
after the lane's SIGNOFF PASS. Commit 444c752 strips the prefix instead, and
a copy of the macro marked a PASS line pass and an OPEN line fail. The top's line is right: its mutation check is
open on its pending row, and only SIGNOFF PASS counts.

The whole run took about 45 minutes on four threads a step.

A third run in the same clone at commit 444c752, with the builds already
made and unchanged, then gave the summary as intended::

    PASS signoff-lane (SIGNOFF PASS lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults)
    FAIL signoff-pnc (SIGNOFF OPEN pnc (not signed off): 29 passed; open: mutants; not applicable: frozen, antenna, rebuilt, faults)

Every other step passed again, and make exited with an error because the
top is not signed off.
