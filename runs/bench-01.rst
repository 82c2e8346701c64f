bench-01: first mutation runs
=============================

The first mutation run of the top failed before it drew a mutant: with no
mutant on, the workload run did not pass on the RTL as the mutation check
reads it.

::

    case workload egress beat 1: got 0x0398698600000000, expected 0x03986986be6c3cf8

Samples 1 and 2 of every four came out as zero, in every allocation. The
reorder buffer packs four samples into a 128-bit word with an indexed part
select on a computed offset (``pack[32 * sample +: 32]``), and the egress
unpacks it the same way. Verilator read both as meant, while the reading used
by the mutation check did not. Both were rewritten as explicit case selects
(commit 1ca25d4), after which the bench passed on both readings.

The next run caught 24 of 30 mutants over all modules and passed the control
draw. Sharper tests (case ``slots`` with header-dropped allocations of every
size and symbols that skip lanes, and a backpressure run whose long egress
stalls fill every lane's egress buffer) raised the top to 25 of 30 and 19 of
20. The lane's draw caught 24 of 30 and 18 of 20 once its bench took every
run of the top's bench.

============================ ========== ========== ==========
Draw                         first      after      bar
============================ ========== ========== ==========
top, all modules             24 of 30   25 of 30   26 of 30
top, control logic           passed     19 of 20   14 of 20
lane, all modules            not run    24 of 30   26 of 30
lane, control logic          not run    18 of 20   14 of 20
============================ ========== ========== ==========

Five of the top's survivors change nothing that any input can observe, each
argued in ``signoff/pending``. The lane's survivors are listed there too.
