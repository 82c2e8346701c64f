release-02: the release runs of release 1.1
===========================================

Each level of commit c34e067 was run once more with ``signoff run
--release``, which holds it to the release bars, in the clean build of
signoff-04, one run at a time, into ``build/signoff/release/``:

============ ================================================================
Level        Last line
============ ================================================================
``lane``     SIGNOFF PASS lane: 30 passed; not applicable: frozen, antenna,
             rebuilt, levels
``lane_eco`` SIGNOFF PASS lane_eco: 30 passed; not applicable: antenna,
             rebuilt, levels, faults
``pnc``      SIGNOFF FAIL pnc (not signed off): 30 passed; failed: mutants;
             not applicable: frozen, antenna, rebuilt
``pnc_eco``  SIGNOFF FAIL pnc_eco (not signed off): 30 passed; failed:
             mutants; not applicable: antenna, rebuilt, faults
============ ================================================================

The four runs took 10, 11, 14 and 15 minutes. The lanes meet the release
bars. The tops do not: at a release nothing may be open, so their mutation
checks (25 of 30 against a bar of 26) fail rather than stay on their pending
rows. Every other check of both tops passed, as in release-01.
