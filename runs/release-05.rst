release-05: the release runs of release 1.4
===========================================

Each of the nine levels of commit a29ae0d was run with ``signoff run
--release -j 3`` in the clean build of signoff-07, each into its own folder
under ``build/signoff/release/``. The runs went side by side, two to four
at a time, and took 205 minutes from the first start to the last verdict:

================ ================================================================ =======
Level            Last line                                                        Minutes
================ ================================================================ =======
``lane``         SIGNOFF PASS lane: 30 passed; not applicable: frozen, antenna,   53
                 rebuilt, levels
``lane_eco``     SIGNOFF PASS lane_eco: 30 passed; not applicable: antenna,       54
                 rebuilt, levels, faults
``lane_metal``   SIGNOFF PASS lane_metal: 30 passed; not applicable: antenna,     55
                 rebuilt, levels, faults
``lane_1125``    SIGNOFF PASS lane_1125: 29 passed; not applicable: frozen,       52
                 antenna, rebuilt, levels, faults
``pnc``          SIGNOFF FAIL pnc (not signed off): 30 passed; failed: mutants;   78
                 not applicable: frozen, antenna, rebuilt
``pnc_eco``      SIGNOFF FAIL pnc_eco (not signed off): 30 passed; failed:        75
                 mutants; not applicable: antenna, rebuilt, faults
``pnc_metal``    SIGNOFF FAIL pnc_metal (not signed off): 29 passed; failed:      75
                 mutants, frozen; not applicable: antenna, rebuilt, faults
``pnc_column``   SIGNOFF FAIL pnc_column (not signed off): 29 passed; failed:     67
                 mutants; not applicable: frozen, antenna, rebuilt, faults
``pnc_1125``     SIGNOFF FAIL pnc_1125 (not signed off): 29 passed; failed:       78
                 mutants; not applicable: frozen, antenna, rebuilt, faults
================ ================================================================ =======

The four lanes meet the release bars. The five tops do not, as in release-03:
at a release no item may stay open, so their mutation checks (25 of 30
caught, 83.3% against a bar of 85%) fail, and ``pnc_metal``'s frozen check
fails on the command's refusal of a start equal to the final layout. That row
was tried again in this run and gave the same refusal::

    ERROR frozen       0 of 1 items passed, 31 s
            error run: frozen.start is the final layout itself

Every other check of the five tops passed. Each run gave the figures of
signoff-07 at its level:

============== ======== ======= ========= ======== ================
Level          Setup SS Hold FF Power, TT IR drop  Cells, synth and
                                                   final
============== ======== ======= ========= ======== ================
``lane``       +42.6    +9.7    76.22     0.670%   47,718, 52,726
``lane_eco``   +42.1    +9.7    76.23     0.670%   49,529, 53,459
``lane_metal`` +11.9    +9.7    76.23     0.670%   49,052, 53,459
``lane_1125``  +30.5    +9.2    80.69     0.693%   49,791, 54,666
``pnc``        +77.3    +14.0   395.74    0.888%   13,969, 19,226
``pnc_eco``    +77.3    +14.0   395.79    0.888%   13,969, 19,226
``pnc_metal``  +77.3    +14.0   395.79    0.888%   13,969, 19,226
``pnc_column`` +59.5    +12.4   396.14    0.907%   13,969, 19,380
``pnc_1125``   +33.4    +12.3   418.81    0.989%   13,937, 19,247
============== ======== ======= ========= ======== ================

Slacks are in ps and power in mW. The fault checks of ``lane`` and ``pnc``
passed (2 of 2 each). The command noted that its copies of the project for
them lacked 299 built files of over 1 MB, because the project exceeds 3 GB.
The release run of ``lane_1125`` on the working build (release-04) gave the
same line and figures.

The first start ran the four 2x2 tops together and ran out of memory. A top's
run holds about 10 GB in the command's own process, besides its timer and
grid jobs, and the kernel stopped ``pnc_metal``'s run after 7 minutes. The
runs of ``pnc_eco`` and ``pnc_column`` were then stopped by hand, and a first
run of ``lane_eco`` was stopped when free memory fell under 3 GB. All four
were started again later, with at most three tops, or two tops and two
lanes, at a time. The stopped runs gave no verdict, and every line above is
from a whole run.
