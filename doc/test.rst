Netlist checks
==============

Two checks of the project's own run on the netlists of both levels, beside the
sign-off command: a scan shift through every chain, and a four-state simulation
from an unknown state through both resets. Each reads the newest netlist of its
level (placed, clock tree, routed or final) and exits 1 when it fails. A check
that cannot run, for a missing file, a cell without a model, a failed build, a
crash or a time-out, fails too. You run them with::

    make lane-scan-check pnc-scan-check lane-reset-check pnc-reset-check

and point them at other netlists with ``LANE_TEST_NETLIST`` and
``PNC_TEST_NETLIST``. The top's checks read the lane netlist inside each lane
instance. Results go to ``build/checks/``.

Scan shift
----------

``scripts/scan_shift.py`` first traces every chain in the netlist, from each
``scan_out`` back through buffers, inverters and scan flip-flops (QN to SI) to
its ``scan_in``. At the top, a lane's chain is followed through the lane
netlist. A chain that starts at another port, loops or meets any other cell
fails, and so does a scan flip-flop on no chain or on two. The trace gives each
chain's length and its inversions, one for every flip-flop and inverter on it.

The netlist is then simulated in Verilator with ``scan_en`` at 1 and both clocks
at 100 MHz, in phase. A pseudo-random pattern is shifted in for the longest
chain's length plus 256 cycles. Once a chain's length has passed, every bit at
its ``scan_out`` must equal the bit shifted in that many cycles earlier, inverted
when the chain's inversions are odd. Verilator has two states, so the same
pattern is shifted from two random start states, and a bit that differs between
the two runs counts as unknown. For a failing chain the report gives the delay
and polarity at which the pattern does arrive, where one fits.

The combinational cells use the kit's models, read in place. The scan
flip-flops and the reset synchronizer's flip-flop use the models in
``tests/scan/sequential_cells.sv`` and the clock gate the one in
``tests/models/``. The kit builds these cells from sequential primitives, which
Verilator updates one after another within a clock edge, so a value passed
about two flip-flops a cycle (each chain of the placed lane delivered its
pattern after 1,050 to 1,078 cycles instead of 2,099). Low and super-low
threshold cells are aliases of their regular twins.

Reset
-----

``scripts/reset_check.py`` runs the netlist in the four-state simulator named in
``tools/README.rst``, from X, with the kit's cell models and their timing off.
Both resets are asserted from the start, with ``clk`` at 1.0625 GHz and
``reg_clk`` at 100 MHz out of phase, for 200 ``clk`` cycles. ``reg_rst_n`` is
then released, and ``rst_n`` about 10 ns later. ``scan_en`` and ``out_ready``
are held at 0, so that a valid flag without a reset stays unknown instead of
being drained. The check fails when:

* a control output is still unknown at the end of the reset, or is unknown at
  any later ``clk`` or ``reg_clk`` falling edge;
* ``in_ready`` or ``out_valid`` is high, or ``csr_ack`` or ``csr_rdata`` is not 0,
  at the end of the reset;
* ``in_ready`` does not rise within 4,000 ``clk`` cycles of the release, or then
  stays high with ``out_valid`` low for fewer than 64 cycles;
* in the lane, ``csr_fill_done`` is low when ``in_ready`` rises;
* at the top, a read of ``STATUS`` after the fill is not acknowledged within 64
  ``reg_clk`` cycles, ``csr_ack`` does not fall again, or ``FILL_DONE`` is 0.

======= ===================================================
Level   Control outputs
======= ===================================================
lane    ``in_ready``, ``out_valid``, ``csr_fill_done``
top     ``in_ready``, ``out_valid``, ``csr_ack``, ``csr_rdata``
======= ===================================================

Results
-------

The runs below read the placed and clock-tree netlists of both levels and the
final netlist of the top, on four threads.

========================== ======================= =========================== =========
Check                      Netlist                 Result                      Time
========================== ======================= =========================== =========
lane scan shift            placed                  pass, 4 chains              80 s
lane scan shift            clock tree              pass, 4 chains              84 s
top scan shift             placed                  pass, 20 chains             255 s
top scan shift             clock tree              pass, 20 chains             274 s
top scan shift             final                   pass, 20 chains             236 s
lane reset                 placed, clock tree      pass, ready after 534       10 s
top reset                  placed, clock tree,     pass, ready after 603       16 s
                           final
========================== ======================= =========================== =========

============ ======== ========= ==========================================
Chain        Length   Inverted  Flip-flops
============ ======== ========= ==========================================
4k           2,099    yes       chain 0 of ``u_lane<k>``, k from 0 to 3
4k + 1       2,099    yes       chain 1 of ``u_lane<k>``
4k + 2       2,099    yes       chain 2 of ``u_lane<k>``
4k + 3       2,100    no        chain 3 of ``u_lane<k>``
16, 18       1,192    no        top, ``clk``
17           1,191    yes       top, ``clk``
19           93       yes       top, ``reg_clk``
============ ======== ========= ==========================================

The lane holds 8,397 scan flip-flops and the top 3,668 of its own, 37,256 in
all. The lane's chain 0 passes 82 inverters of the hold repair on the placed
netlist and 118 on the clock-tree netlist. Every control output is known within
three ``clk`` cycles of the start of the reset, ``in_ready`` rises 534 ``clk`` cycles
after the release in the lane and 603 at the top, and ``STATUS`` then reads
0x00000001.

Each check was seen to fail on a copy of the placed lane netlist with one
connection changed:

================================================ ==================================================
Change                                           Report
================================================ ==================================================
SI of a flip-flop on chain 1 and one on chain 2  chains 1 and 2 broken, each starts at the other's
exchanged                                        ``scan_in``; 4,198 flip-flops on no chain
SE of one flip-flop on chain 3 tied to 0         chain 3 fails, 118 wrong and 108 unknown of 257
                                                 bits, no delay fits
reset input of the ``out_valid`` flag's          ``out_valid`` unknown at the end of the reset and
next-state gate tied inactive                    at every cycle after it
================================================ ==================================================
