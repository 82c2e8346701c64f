release-04: the first release run of release 1.4
================================================

The speed grade's lane of commit a29ae0d was run with ``signoff run
--release -j 3`` on the working build of that commit, whose figures are
those recorded in speed-03, into ``build/signoff/release/lane_1125``. It ran
beside the clean checkout's ``make signoff`` (signoff-07) and took about 62
minutes, most of them in the netlist simulations::

    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS lane_1125: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The release runs of the other eight levels were not made in this session.
The release run of ``pnc_1125`` was to follow it, and was taken out of the
queue before it started, to leave the machine to ``make signoff``. At a release no
row of the pending list stands, so the five tops' release runs are expected
to fail on their mutation checks, and ``pnc_metal``'s also on its frozen
check, as in release-03.
