area-08: the area top, signed off but for its mutation check
============================================================

The area top was laid out once more with the settings of 59dce0f: chains on
``in_data`` and ``out_ready`` (area-07), the central channel at 10.80 um and
the shared reorder pin channel at 9.72 um (area-02 and area-05), and its own
synthesized netlist, which is the frozen top's file byte for byte. Its
stages gave area-06's figures::

    cts: 289 port delay buffers in place and kept
    cts: hold repair added 841 buffers
    route: 310 port delay buffers in place and kept
    route: global route after repair with 0 overflowing gcell edges
    route: detailed route done, 0 router violations, 0 antenna violations
    final: extracted: slow setup 48.2 ps, total 0.0 ps; hold 32.8 ps, total 0.0 ps
    final: extracted: fast setup 218.2 ps, total 0.0 ps; hold 12.6 ps, total 0.0 ps
    clock report: slow insertion 550.0 ps against 595 ps, met
    clock report: slow skew 67.3 ps over 34677 sinks against 100 ps, met
    clock report: fast skew 50.8 ps over 34677 sinks against 100 ps, met

The sign-off command's whole run, with ``--record``, on the area lanes of
area-03 (SIGNOFF PASS) gave::

    OPEN  mutants      1 of 2 items passed, 2994 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    figures: synth_cells=13969 die_area_um2=1.2365e+05 power_mw=391.99 setup_slack_ns=0.080594 hold_slack_ns=0.012532
    SIGNOFF OPEN pnc_area (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, faults, record

The survivors are 3, 17, 23, 25 and 28, and 102 in control logic, those of
the metal ECO top's draw, so the pending row stands with their argument
(test notes, "Mutants").

=============================== ================== ==================
Figure                          Production top     Area top
                                (pnc_metal,        (area-08)
                                signoff-07)
=============================== ================== ==================
Die                             128,610.5 um2      123,652.6 um2
Setup at SS, hold at FF         +77.3, +14.0 ps    +80.6, +12.5 ps
Flat, setup and hold            +35.8, +9.7 ps     +24.6, +9.4 ps
Worst flat path from in_valid   +87.0 ps, 4 hold   +84.7 ps, 1 hold
                                buffers            buffer
Worst flat path from out_ready  +81.1 ps, 2 hold   +68.8 ps, 2 hold
                                buffers            and 1 delay buffer
Mean clock arrival, SS and FF   490.9, 313.3 ps    474.0, 303.7 ps
Insertion, skew at SS           548.9, 63.1 ps     550.0, 67.3 ps
Workload power                  395.79 mW          391.99 mW
Static drop                     0.888%             0.988%
Mutants, control mutants        25 and 19          25 and 19
Lines, branches                 99.4%, 99.3%       99.43%, 99.32%
=============================== ================== ==================

The production top's setup and hold are those of the 2x2 top, and its flat
port paths were timed again in this session with the same scripts. Flat
timing's worst path is in the lanes in both tops (``u_derotator`` at +24.6
ps in the area top). The area top's scan shift, four-state reset and targets
checks passed on its final netlists and layout, with the farthest register
26.92 um (lane) and 25.76 um (top) from a whole spare cluster and 12.4% of
all cells SLVT.
