bench-02: the metal ECO design's cases
======================================

The metal ECO design (weighted pilot correlation, then small allocation
taps) was run on its own cases, ``tests/cases/metal``, at commit 83368a9.
The checkout was a copy of that commit whose ``build`` pointed at a build
folder of its own, with ``make metal-rtl eco-rtl`` run in it. Both levels
passed the lock, the design description and all twelve bench runs::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 6 s
    PASS  bench        16 of 16 items passed, 42 s
    SIGNOFF PARTIAL pnc_metal (not signed off): 3 passed; not run: ...

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 6 s
    PASS  bench        15 of 15 items passed, 36 s
    SIGNOFF PARTIAL lane_metal (not signed off): 3 passed; not run: ...

The cases equal the ECO's apart from the expected egress of the four 96s in
``sizes``, which writes ``ICI_COEF`` 0xFD0503FA, and the new case
``small_taps``. That case has ten 96s among nine 192s, 384s and 768s, with
``ICI_COEF`` at 0xBF7F3F80, so every part of both side taps is nonzero. The
bench takes twelve runs at most, so ``small_taps`` is sent in the
``backpressure`` run with seed 1, after ``slots`` and ``four_writers``, with
short stalls.

The ECO design was then run once on the same cases, with a copy of
``designs/pnc_eco.json`` in the build checkout only. The copy named
``+cases=tests/cases/metal/`` and the metal run list, and was not committed.
Three runs failed and nine passed::

    FAIL  bench        13 of 16 items passed, 40 s
      fail run/test=sizes,cases=: BENCH FAIL: 10 errors, run stopped, after: ERROR at 2628.7 ns,
        clk cycle 2791: case sizes egress beat 0: got 0xfa812c72ea845554, expected
        0xfa812c72eb3455a8 (differs in 0x0000000001b000fc); see ...
      fail run/test=backpressure,seed=1,short_stalls=slots,four_writers,small_taps,cases=: BENCH FAIL:
        10 errors, run stopped, after: expected out_ready share 30.0%, watchdog 400000 clk cycles,
        egress timeout 40000 clk cycles; see ...
      fail run/test=resets,cases=: BENCH FAIL: 10 errors, run stopped, after: ERROR at 10208.9 ns,
        clk cycle 10838: case sizes egress beat 0: got 0xfa812c72ea845554, expected
        0xfa812c72eb3455a8 (differs in 0x0000000001b000fc); see ...
    SIGNOFF FAIL pnc_eco (not signed off): 0 passed; failed: bench; ...

Each of the three runs stopped at egress beat 0 of ``sizes``, the first 96
with side taps. The ``backpressure`` run with seed 1 sends ``sizes`` first, and
its log shows the same first error at clk cycle 2899, so it stopped before its
``small_taps`` phase. That case was therefore run alone
on the same two builds of the bench, outside the command. On the ECO design
it failed with "case small_taps egress beat 768: got 0x01a1709717002388,
expected 0x00a1709764d87910", both as a short stall run and as a
``backpressure`` run with seed 5. Beat 768 is the first beat of the case's
first 96, after a 768 that matched, and its ``EXP`` (3 against 1) and both
parts differ. On the metal ECO design both runs passed.

=============================================== =========== ============ ==========
Run (+cases folder left out)                    ECO design, ECO design,  metal ECO,
                                                eco cases   metal cases  both levels
=============================================== =========== ============ ==========
``+test=workload``                              pass        pass         pass
``+test=late_early``                            pass        pass         pass
``+test=sizes``                                 pass        FAIL         pass
``+test=growth``                                pass        pass         pass
``+test=malformed``                             pass        pass         pass
``+test=backpressure +seed=1 +short_stalls=..`` pass        FAIL         pass
``+test=backpressure +case=growth +seed=2``     pass        pass         pass
``+test=backpressure +case=workload ...``       pass        pass         pass
``+test=backpressure +case=slots ...``          pass        pass         pass
``+test=registers``                             pass        pass         pass
``+test=resets``                                pass        FAIL         pass
``+test=levels``                                pass        pass         pass
``small_taps`` alone, two runs, by hand         not run     FAIL, both   pass, both
                                                                         (top only)
simulation time of the twelve runs              15.0 s      11.2 s       17.8 s, 20.1 s
=============================================== =========== ============ ==========

The first column is ``signoff run signoff/pnc_eco.toml --only bench`` at the
same commit, for comparison. The other nine runs cannot tell the two designs
apart, because their cases write no ``ICI_COEF``.

Some things stay unchecked. The bench writes ``ICI_COEF`` only before
traffic, so it does not check when a lane clears or samples its taps against a
write that arrives with a header, nor that ``ICI_COEF`` reads back the written
value after a 96 has passed: the bench reads ``.csr.hex`` files only for
``malformed`` and ``slots``. The lane ECO design (``lane_eco``) was not run on
the metal cases. The report names every run ``...,cases=`` without the folder,
so the folder was read from the runs' ``.cmd`` files. Coverage, mutants and
gate simulation of the metal ECO design were not run.

The small allocation patch was then changed to clear the taps a cycle after
the header (design review, S1). The cases are unchanged, because the taps are
read only in pass 6. The new patch passed every bench run of both levels: in
the whole run of ``signoff/lane_metal.toml`` (metal-01, ``PASS bench 15 of
15``) and in the ``--record`` run of ``signoff/pnc_metal.toml`` on its figure
checks (bench among them). The ECO design's failure above rests on the cases
alone and was not run again.
