signoff-08: make signoff of release 1.5
=======================================

``make signoff`` ran on a clean clone of commit 14e9ba3 with an empty
``build/``, three steps at a time (``SIGNOFF_JOBS=3``) and each on four
threads. It rebuilt the frozen design, the ECO, the metal ECO, the column top,
the speed grade and the area revision, ran the sign-off command on all eleven
levels and every check of the project's own, and collected the hand-off
views. Each lane's layout took 2 to 5 minutes and each top's 1 to 3 minutes, and
the sign-off runs took 34 to 63 minutes each, three at a time.

Three of the top's sign-off runs were killed by the kernel for want of
memory, because runs started by hand beside the make took more than its
three slots left: a release run of ``lane_area`` and a power trial of the
area lane (area-09) when ``pnc_area``'s run was killed 130 s in, and a second
start of ``pnc_area``'s run when those of ``pnc_eco`` and ``pnc_1125`` were
killed, 10 and 27 minutes in::

    Out of memory: Killed process 17461 (python3) total-vm:13842212kB, anon-rss:9219564kB
    bash: line 13:  7030 Killed                  ... signoff run signoff/pnc_eco.toml -j 4 --out build/signoff/pnc_eco
    bash: line 13:  1404 Killed                  ... signoff run signoff/pnc_1125.toml -j 4 --out build/signoff/pnc_1125

Each of the three was started again in the same clean build with the same
command, with no more than three sign-off runs at once, and nothing else of
the build was redone. The second starts of ``pnc_area``'s and ``pnc_eco``'s
runs gave the verdicts below. That of ``pnc_1125`` had passed every check up
to the gate-level simulation when the session's time ran out and it was
stopped, so this run gives no verdict for that level. Its layout is byte for
byte that of release 1.4, where signoff-07 gave SIGNOFF OPEN on the mutation
check alone, and its drop with the new SRAM power was judged apart
(drop-01).

The make took 182 minutes. Of its 77 steps, 71 passed: every build,
equivalence proof, flat timing run, clock report, scan and reset check,
floorplan and targets check and the check that the metal ECO leaves the top's
layout unchanged and the hand-off with the area revision's views passed. The
sign-off steps gave these verdicts, ``pnc_area``'s and ``pnc_eco``'s from
their second starts:

============== ==================================== ======== ======= ========= ======== ===========
Level          Verdict                              Setup SS Hold FF Power, TT IR drop  Lines,
                                                                                        branches
============== ==================================== ======== ======= ========= ======== ===========
``lane``       SIGNOFF PASS, 30 checks              +42.6    +9.7    76.22     0.670%   99.1, 98.9
``lane_eco``   SIGNOFF PASS, 30 checks              +42.1    +9.7    76.23     0.670%   99.2, 99.1
``lane_metal`` SIGNOFF PASS, 30 checks              +11.9    +9.7    76.23     0.670%   99.3, 99.1
``lane_1125``  SIGNOFF PASS, 29 checks              +30.5    +9.2    80.69     0.693%   99.3, 99.1
``lane_area``  SIGNOFF PASS, 29 checks              +13.5    +9.4    75.27     0.722%   99.3, 99.1
``pnc``        SIGNOFF OPEN on mutants              +77.3    +14.0   395.74    0.888%   99.3, 99.2
``pnc_eco``    SIGNOFF OPEN on mutants, second      +77.3    +14.0   395.79    0.888%   99.4, 99.3
               start
``pnc_metal``  SIGNOFF OPEN on mutants and frozen   +77.3    +14.0   395.79    0.888%   99.4, 99.3
``pnc_column`` SIGNOFF OPEN on mutants              +59.5    +12.4   396.14    0.907%   99.4, 99.3
``pnc_1125``   killed 27 minutes in, second start   \-       \-      \-        \-       \-
               not ended in this session
``pnc_area``   SIGNOFF OPEN on mutants, second      +80.6    +12.5   391.99    0.988%   99.4, 99.3
               start
============== ==================================== ======== ======= ========= ======== ===========

Slacks are in ps, power in mW with the four lanes at the tops. Every figure
of the nine released levels is that of signoff-07, and the area levels' are
those of area-03 and area-08. The tops' mutation checks catch 25 of 30 with
survivors 3, 17, 23, 25 and 28 and control mutant 102, the argued survivors
of the pending list, and ``pnc_metal``'s frozen check still refuses a start
equal to the final layout. Flat timing gave +42.6 and +9.7 ps for the frozen
and ECO tops, +35.8 and +9.7 ps for the metal ECO top, +30.3 and +9.7 ps for
the column top, +5.4 and +9.2 ps for the speed grade and +24.6 and +9.4 ps
for the area revision, setup at SS and hold at FF.

Every released level's synthesized netlist and final DEF is byte for byte
that of release 1.4's clean build (signoff-07): 147 of the 169 layout files
that both builds wrote are the same file, and the other 22, the GDS and SPEF
files, differ only in the date that each carries (the SPEF's ``*DATE`` line,
the GDS's library and structure dates). The area levels' netlists and DEFs
are byte for byte those of the working build (area-03 and area-08). So the
side-by-side make gives the serial make's layouts.

The release run of ``lane_area`` that ran beside the make on the working
build (release-06 in the runs table) had passed every check up to the RTL
comparison after 2,234 s, the bench, drop and coverage among them, when it
was stopped by hand to free memory for the second start of ``pnc_area``'s
run. It gave no verdict, and no release run of this release has been made.
