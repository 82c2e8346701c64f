release-01: the release runs of release 1.0
===========================================

Each level of commit d6bd5b6 was run once more with ``signoff run
--release``, which holds it to the release bars, in the clean build of
signoff-03, one run at a time:

============ ================================================================
Level        Last line
============ ================================================================
``lane``     SIGNOFF PASS lane: 29 passed; not applicable: frozen, antenna,
             rebuilt, levels, faults
``lane_eco`` SIGNOFF PASS lane_eco: 30 passed; not applicable: antenna,
             rebuilt, levels, faults
``pnc``      SIGNOFF FAIL pnc (not signed off): 29 passed; failed: mutants;
             not applicable: frozen, antenna, rebuilt, faults
``pnc_eco``  SIGNOFF FAIL pnc_eco (not signed off): 30 passed; failed:
             mutants; not applicable: antenna, rebuilt, faults
============ ================================================================

The lanes meet the release bars. The tops do not: at a release nothing may
be open, so their mutation checks (25 of 30 against a bar of 26) fail rather
than stay on their pending rows. Every other check of both tops passed.
