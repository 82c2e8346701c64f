bench-03: ICI_COEF writes that meet a 96's header
==================================================

The metal ECO design was run on the new case ``ici_header`` at commit
19cccd8, in a checkout with a build folder of its own, after ``make metal-rtl
eco-rtl`` and with ``NUM_CORES=4``. First the sign-off command's bench at both
levels, each into a folder of its own (``build/signoff/metal_bench`` and
``build/signoff/lane_metal_bench``). The lock check was not applicable there,
since that checkout has no locked copy beside it to compare with::

    PASS  design       14 of 14 items passed, 5 s
    PASS  bench        16 of 16 items passed, 32 s
    SIGNOFF PARTIAL pnc_metal (not signed off): 2 passed; not applicable: lock; not run: ...

    PASS  design       14 of 14 items passed, 4 s
    PASS  bench        15 of 15 items passed, 36 s
    SIGNOFF PARTIAL lane_metal (not signed off): 2 passed; not applicable: lock; not run: ...

The twelve runs of each level passed, as in bench-02, but none of them sends
``ici_header``. The sign-off bench writes registers only before traffic and
reads ``.csr.hex`` files only for ``malformed`` and ``slots``, so it cannot
time a write against a header. The case was therefore run with the timed write
bench (``tests/timed_writes/run_timed_writes.sh``), once for each design
description, each call at three ``reg_clk`` phases::

    PASS  case=ici_header,cases=tests_cases_metal_                  0.17 s  timed writes: 2 complete before
          their header, 2 within a clk cycle of it, 4 after it
    PASS  case=ici_header,cases=tests_cases_metal_,reg_phase_ns=0.5 0.19 s  (the same)
    PASS  case=ici_header,cases=tests_cases_metal_,reg_phase_ns=7.7 0.20 s  (the same)
    3 passed, 0 failed

Every header was taken within one ``clk`` cycle of its place. At the first
phase the writes completed 55.67, 41.82, 40.40, 39.18 and 0.33 cycles after
their header and 0.89, 1.31 and 8.92 cycles before it, every ``ICI_COEF`` read
back the value written, and every 192 after a write took that value. The
registers after the traffic matched ``ici_header.csr.hex``.

============================== ================ ====================== ========================
Run (+cases folder left out)   metal ECO, top   metal ECO, lane level  ECO design (pnc_eco)
============================== ================ ====================== ========================
sign-off bench, twelve runs    pass             pass                   not run
``ici_header``, three phases   pass, 3 of 3     pass, 3 of 3           FAIL, 0 of 3
============================== ================ ====================== ========================

The ECO design, which gives a 96 the side taps of ``ICI_COEF``, failed every
run at the first beat of the case's first 96, whose write completed 56 cycles
after its header::

    ERROR at 4066.143 ns, clk cycle 4317: case ici_header egress beat 192: got 0x0221997c3e3c7150,
      expected 0x01a1997c430444b0 (differs in 0x038000007d3835e0)

The bench's other checks were seen to fail once each on scratch copies of the
case in ``/tmp``, none of them committed, on the metal ECO design:

========================================================= =====================================================
Copy                                                      First report
========================================================= =====================================================
``ICI_COEF`` in ``.csr.hex`` changed to 0x5363acb8        "expected register read after traffic: register
                                                          0x0020 reads 0x5363acb9, expected 0x5363acb8"
bit 0 of expected egress beat 200 inverted                "case ici_header egress beat 200: got
                                                          0x01a0997c4494c0c0, expected 0x01a0997c4494c0c1"
first write's offset set to -80, before the request       "header of timed write 0 taken -63.67 clk cycles
                                                          from the completion, wanted -80 to -79"
symbols of a 96, a 192, a 96 and a 192, which put the 96s "ingress beat 582, inside the allocation of timed
in lanes 0 and 2 while they are still busy                write 2, waited 140 cycles"
========================================================= =====================================================

The last copy is the case's first layout. In a probe of the RTL with that
layout, the third 96's header reached lane 0 166 cycles after the port took
it, so the lane took ``ICI_COEF`` long after the write, whatever the header's
place at the port. The case now sends the 96s to lanes 1 and 3, and
the bench fails any run in which a timed 96 stalls.

Some things stay unchecked. The sign-off command does not run the timed write
bench, since its configurations name no second bench, and CI now runs it on
``pnc_metal`` after the metal ECO's function checks. The whole of ``.ci/run``
was not run, only that step's command. The lane-level call builds the same
RTL as the top-level one, and neither runs on a netlist. The command's lock
check compared nothing in this checkout, because it looks for the lock folder
beside the checkout. The bench, its cases other than ``ici_header`` and the
limits files are unchanged from commit dcc12d8. Coverage and mutants were not
run.
