ECO test cases
==============

This folder holds the cases of the parent folder for the ECO of the
specification's section "Weighted pilot correlation (ECO)", in which each
pilot group's correlation is replaced by the 1-2-1 weighted sum with its
neighbors before its angle is taken. Every file except this one is generated
by the reference model with that option set. You regenerate them from the
repository root with::

    python3 model/make_vectors.py --eco

and ``python3 -m pytest model/test_model.py`` fails when the committed files
differ from what the model writes. The first line of each file names the
generator and ``--eco``.

The case names, file formats and register settings are those of the frozen
cases, and the parent folder's description of each case holds here too. The
differences are these.

=================== ==========================================================
Files               Difference from the frozen case
=================== ==========================================================
``*.out.hex``       The expected egress of every case, because the angles
                    change.
``levels.in.hex``   The four 768s with derotation rounding ties are searched
                    again with the option set, because the frozen 768s have no
                    tie that reaches the egress under the ECO. The random
                    gains after them change with the search.
``growth.in.hex``   Searched again with the option set. The peaks reach the
                    same block shifts at the same scales, so the file equals
                    the frozen one apart from its first line.
all other inputs    Equal to the frozen files apart from their first line.
=================== ==========================================================

The ``.cfg.hex`` and ``.csr.hex`` files and the cycle estimates are those of
the frozen cases, because the ECO changes neither the registers nor the
pass's cycle count.
