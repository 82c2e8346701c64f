late-01: register writes that reach allocations accepted before them
=====================================================================

The timed write bench's late and window runs (``run_timed_writes.sh``, cases
``tests/cases/late_writes``) were run on the top's RTL of commit 03a7a28 and
of commit ee09193, with the bench of this change. ``design.json`` was run at
0.941 ns on both, and ``designs/pnc_metal.json`` too on 03a7a28, with that
commit's ``rtl/top`` in a scratch folder. On ee09193 ``design.json`` was also
run at 0.888 ns, and ``designs/pnc_eco.json``, ``designs/pnc_metal.json`` (at
0.941 ns) and ``designs/pnc_1125.json`` (at 0.888 ns) on a copy of the tree
after ``make eco-rtl metal-rtl``.

On 03a7a28 three of the four late runs failed, because the 192 whose
``FIRST`` beat had been accepted 1,069 to 1,071 ``clk`` cycles before
``csr_ack`` took the value written. On ``design.json``::

    ERROR at 11465.563 ns, clk cycle 12172: case busy_ici egress beat 768, first of the checked allocation
      to differ: got 0x02c94e250174154c (I 5452, Q 372, EXP 5), expected 0x02494e25d346213a (I 8506,
      Q -11450, EXP 4)
    ERROR at 8988.103 ns, clk cycle 9542: case full_ici egress beat 384, first of the checked allocation
      to differ: got 0x02e9933a13c0f8e2 (I -1822, Q 5056, EXP 5), expected 0x01e9933a44f455e8 (I 21992,
      Q 17652, EXP 3)
    ERROR at 8988.103 ns, clk cycle 9542: case full_seed egress beat 384, first of the checked allocation
      to differ: got 0x01e9933ad65068a0 (I 26784, Q -10672, EXP 3), expected 0x01e9933a44f455e8 (I 21992,
      Q 17652, EXP 3)

Each run then reported that all 192 beats equal the model's egress for the
value written. The metal ECO design failed the same three runs. The window
check as it stood then passed on 03a7a28 with the new value at all 109 steps,
up to 1,099.56 to 1,100.45 cycles before ``csr_ack``, because it bounded only
how late the old value may be taken. The window runs now also fail the new
value at a lead over 50 ns, and on 03a7a28 both cases fail at every phase
with either description::

    ERROR at 525277.579 ns, clk cycle 557620: step 77: new value taken at a lead of 54.24 clk cycles
      (51.04 ns), but a write changes the register at most 50.00 ns (5 reg_clk cycles) before csr_ack

The cause lay in the top. A lane took ``ICI_COEF`` when the header reached
it, and the ingress distributor took the seed when the header left the port's
input register. Either can happen many cycles after the port accepted the
``FIRST`` beat: the header of ``busy_ici`` reaches lane 0 only after the
768's passes, and the header of a full case leaves the input register only
when the egress has freed a symbol table entry, after the write. ``busy_seed``
passed because its header leaves the input register at once.

Commit ee09193 samples both values at the ``clk`` edge at which the port
accepts the ``FIRST`` beat. The seed of the beat's slot and ``ICI_COEF`` are
carried with every beat through the input register, the pilot generator
starts from the seed that the header brought, and each lane's ``ICI_COEF``
copy is loaded when the header is routed to it. On this RTL every run passed.

================================ ================================== ==================================
Run (``design.json``, 0.941 ns)  RTL of 03a7a28                     RTL of ee09193
================================ ================================== ==================================
``busy_ici``, late               FAIL, new value taken              pass, old value, ``csr_ack``
                                                                    1,069.16 cycles after the beat
``busy_seed``, late              pass, old value                    pass, old value, 1,069.16
``full_ici``, late               FAIL, new value taken              pass, old value, 1,070.77
``full_seed``, late              FAIL, new value taken              pass, old value, 1,070.77
window, both cases, 3 phases     FAIL from step 76 or 77, new       pass, new value at a lead of at
                                 value at 53.22 to 54.24 cycles     most 38.56 to 39.09 cycles (36.28
                                 (50.08 to 51.04 ns) and beyond     to 36.78 ns), old value from 40.09
                                                                    to 40.23 cycles (37.72 to 37.86 ns)
================================ ================================== ==================================

On ee09193 ``designs/pnc_eco.json`` and ``designs/pnc_metal.json`` gave the
same figures, and the metal ECO design's three ``ici_header`` runs passed.
At 0.888 ns ``design.json`` and ``designs/pnc_1125.json`` passed every run,
with ``csr_ack`` 1,078.29 and 1,076.46 cycles after the beat in the late
runs, and the new value at a lead of at most 41.70 to 41.92 cycles (37.03 to
37.22 ns) and the old value from 42.60 to 42.82 cycles (37.83 to 38.02 ns) in
the window runs. The leads lie inside the 30 to 50 ns in which the interface
description lets a ``FIRST`` beat take either value.

The four late runs were added to the second bench of the tops' sign-off
configurations. ``signoff run signoff/pnc.toml --only bench`` gave ``PASS
bench 16 of 16 items passed, 53 s``, but that check runs only the main bench.
The coverage check runs the second bench too, and gave ``PASS coverage 3 of 3
items passed`` (lines 99.3%, branches 99.2%) on ``pnc`` in 65 s, and passed
on ``pnc_eco``, ``pnc_metal`` and ``pnc_1125`` from the copy of the tree. Its
logs show ``BENCH PASS`` for every late run.

The mutation check of ``pnc`` runs the late runs too, and gave ``OPEN
mutants 1 of 2 items passed, 421 s`` with 24 of 30 caught (bar 85%). On the
RTL of ee09193 its survivors are 3, 17, 23, 25 and 28, as before, and 20
(``rtl/top/pnc_top.sv:152: lane_ici[33] inverted``, bit 1 of lane 1's copy of
``ICI_COEF``), with control mutant 102. The pending row of ``pnc`` still gives
25 of 30. The late runs caught no mutant that the main bench had not caught
first, and survivor 20 was not examined further.

Some things were not checked. No run used a netlist, and the sign-off command
was not run on ``pnc_column`` and ``pnc_area``, whose RTL and plusargs are
``pnc_metal``'s. The RTL of 03a7a28 was run with the new bench at 0.941 ns
only. In simulation the acknowledge synchronizer always resolves at its first
edge, so a write that changes the register 5 ``reg_clk`` cycles before
``csr_ack`` was never seen.
