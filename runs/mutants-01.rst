mutants-01: the top's survivors, their verdicts and a longer patience
=====================================================================

The top's mutation check of pnc-07 catches 25 of 30 mutants over all modules
(the bar is 26) and 19 of 20 in control logic. Its ``mutants.csv`` gives every
survivor the verdict ``survived``, with no failing run. None of the six was
proved equivalent or set aside. The check's own log of each proof is empty,
because every proof was stopped at its CPU limit of 20 s before it printed a
result, and every analysis of what the mutant changes at a RAM's pins (the
"set aside" rule) was stopped at its limit of 41 s while its property search
was still running::

    survivor 3    proof: stopped at 20 s   set-aside analysis: stopped at 41 s
    survivor 18   proof: stopped at 20 s   set-aside analysis: stopped at 41 s
    survivor 23   proof: stopped at 20 s   set-aside analysis: stopped at 41 s
    survivor 25   proof: stopped at 20 s   set-aside analysis: stopped at 41 s
    survivor 28   proof: stopped at 20 s   set-aside analysis: stopped at 41 s
    survivor 102  proof: stopped at 20 s   set-aside analysis: stopped at 41 s

So every survivor is undecided, and none has a counterexample. The proofs run
on the whole top with its four lanes, with the SRAMs cut out.

Patience
--------

The command's ``patience`` setting multiplies its tools' time-outs for a
large design. A mutants run with ``patience = 10`` in the top's configuration
(``pnc_mut_patience``, commit 3ba790d with that line added and not
committed) gave the same figures, 25 of 30 and 19 of 20, in 337 s against
458 s for pnc-07. The command lines of its proofs and analyses show the same
limits as before, 20 s and 41 s of CPU, so the setting does not reach them,
and every survivor stayed undecided. The line was taken out again, because it
changed nothing.

================================= ================ ==================
Figure                            pnc-07           pnc_mut_patience
================================= ================ ==================
caught, all modules               25 of 30         25 of 30
caught, control logic             19 of 20         19 of 20
proved equivalent, all modules    0                0
proof limit, CPU                  20 s             20 s
set-aside limit, CPU              41 s             41 s
check time                        458 s            337 s
================================= ================ ==================

What was not tried: a proof outside the command with a longer limit, because
the command deletes each mutant's netlist after its proof and a result found
that way would not count in the check.
