pnc-11: whole runs of the seven levels of release 1.3's working build
=====================================================================

Each level had one whole run of the sign-off command on the working build of
commit db9f05c, one at a time: ``lane`` as it was, the others with
``--record``, since their layouts or views changed from release 1.2 (the tops'
stages now time inputs one at a time, the ECO stage repairs to the frozen
lane's slack, and the column top is new). The layouts are those of that
commit's scripts: the 2x2 top from its floorplan on (M7 offset 3.902 um), the
ECO and metal ECO lanes of eco-05, and the column top of column-02.

==================== ============================================== ======== ======= ========= ========
Level                Verdict                                        Setup SS Hold FF Power, TT IR drop
==================== ============================================== ======== ======= ========= ========
``lane``             SIGNOFF PASS, 30 passed, record matched 1.2    +42.6    +9.7    76.22     0.67%
``lane_eco``         SIGNOFF PASS, 29 passed                        +42.1    +9.7    76.23     0.67%
``lane_metal``       SIGNOFF PASS, 29 passed                        +11.9    +9.7    76.23     0.67%
``pnc``              SIGNOFF OPEN, 29 passed, mutants open          +77.3    +14.0   395.74    0.89%
``pnc_eco``          SIGNOFF OPEN, 29 passed, mutants open          +77.3    +14.0   395.79    0.89%
``pnc_metal``        SIGNOFF OPEN, 28 passed, mutants and frozen    +77.3    +14.0   395.79    0.89%
                     open
``pnc_column``       SIGNOFF OPEN, 28 passed, mutants open          +59.5    +12.4   396.14    0.91%
==================== ============================================== ======== ======= ========= ========

Slacks are in ps, power in mW with the four lanes, the drop is the worse rail.
The column top's run ended::

    PASS  drc          3 of 3 items passed, 1119 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    figures: bench_symbol_cycles=9480 synth_cells=13969 die_area_um2=1.281e+05 ... power_mw=396.14 period_ns=0.941 setup_slack_ns=0.059514 hold_slack_ns=0.01244
    SIGNOFF OPEN pnc_column (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, faults, record

Its worst setup path is ``scan_out[11]`` from ``u_lane2``, over one lane to the
north edge (+59.5 ps), and its worst hold an ingress input (+12.4 ps).
The tops' mutation checks catch 25 of 30 with the survivors of earlier
releases (3, 17, 23, 25 and 28, with control mutant 102 among the 20). The
second bench of the metal ECO and column levels, which the mutation check
runs too, caught none of them. ``pnc_metal``'s frozen check was tried again
and still refuses a start equal to the final layout::

    error run: frozen.start is the final layout itself

The first ``lane_metal`` run failed its coverage and mutation checks, because
its second bench could not build without the top's RTL::

    error run: the bench does not build: %Error-MODMISSING: tests/timed_writes/timed_write_tb.sv:59:3: Cannot find file containing module: 'pnc_top'

With the top's RTL and the reorder SRAM's model listed in its
``[[extra_bench]]`` entry, the second run passed.

The 2x2 top's setup slack is +77.3 ps, against +65.0 ps in release 1.2
(pnc-10) and +36.9 ps for the layout of commit e6c6d93 (timing-03), whose M7
straps stood 24 nm west and whose stages timed inputs jointly. Its worst path
is now the 32-bit SYMBOLS counter of the register file (``u_registers.symbols``
bit 2 into bit 31), and the best egress input has +83.2 ps. Its clock report
gives insertion 548.9 ps and skew 63.1 ps at SS (41.5 ps at FF).
