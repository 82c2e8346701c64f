taps-01: every lane's copy of ICI_COEF, taken after an odd wait
=================================================================

The top's mutation check on the RTL of commit ee09193 caught 24 of 30. The
new survivor, mutant 20, is ``rtl/top/pnc_top.sv:152: lane_ici[33] inverted
(Yosys's $dff, pin Q, bit 1 of 32)``, bit 1 of the real part of ``C_M1`` in
lane 1's copy.

The check inverts the register's output, which also feeds its own hold path,
so while the copy holds, the inverted bit is loaded back at every edge and
toggles. Lane 1 takes the right value when its header reaches it an even
number of ``clk`` cycles after the route, and the wrong one after an odd
number. A probe of the RTL, outside the benches, counted 322 header transfers
in the main bench's twelve runs. Lane 1 took 78 of them, 31 with
``ICI_COEF`` at 0xFD0503FA and 47 at 0, and every wait was even. The six odd
waits were in lanes 0, 2 and 3 in the ``backpressure`` runs with seeds 1, 2,
3 and 4. The late write cases use lane 0 alone. The same bit inverted at the
lane's pin only fails the ``sizes`` and ``workload`` runs.

The fix is a test. The timed write bench has a new mode, ``+mode=gaps``, which
holds ``in_valid`` low for the idle cycles that a case's ``.gaps.hex`` lists.
The cases ``lane_taps_high`` (``ICI_COEF`` = 0x5AC33CA5) and
``lane_taps_low`` (its complement) in ``tests/cases/lane_taps`` send a 192 and
three 384s, then four 192s, with an idle cycle before each header of the
second symbol. The probe measured waits of 2 cycles in every lane in the first
symbol and 417, 1,753, 193 and 193 in lanes 0 to 3 in the second, on the
frozen, ECO and metal ECO RTL at 0.941 ns and on the frozen and metal ECO RTL
at 0.888 ns.

================================ ============================ ==========================================
Run                              Without the cases            With the cases
================================ ============================ ==========================================
mutant 20, scratch RTL copy      passes every run             both cases fail at egress beat 1536, the
                                                              first beat of lane 1's second 192, on the
                                                              frozen, ECO, metal ECO and 1.125 GHz RTL
128 bits x 4 changes (toggling,  \-                           512 of 512 fail at least one case, frozen
pin inversion, stuck at 0, 1)                                 at 0.941 ns and metal ECO at 0.888 ns
script's default list            10, 10, 13, 13 runs          12, 12, 15, 15 runs, all pass
                                                              (``design.json``, ``pnc_eco``,
                                                              ``pnc_metal``, ``pnc_1125``)
``pnc`` mutants, -j 4            24 of 30, 20 survives        25 of 30, 20 caught by ``lane_taps_high``;
                                                              19 of 20 control, 2 equivalent; 627 s
================================ ============================ ==========================================

The survivors are 3, 17, 23, 25, 28 and control 102, so ``pnc:mutants:all``
stays pending at 25 of 30 (bar 26). The other five tops' draws were not run
with the new cases. The odd waits rest on the RTL's timing, which the bench
does not measure, and with a single idle cycle before the first beat in place
of the four, mutant 20 passes ``lane_taps_high``.
