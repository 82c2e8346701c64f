Tests
=====

The design is tested by the self-checking testbench on the RTL and, through the
sign-off command, on the netlists, and by two netlist checks of the project's
own.

Netlist checks
--------------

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
~~~~~~~~~~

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
~~~~~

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
~~~~~~~

The runs below read the final netlists of both levels (commit 7147c0c), on
four threads. Earlier runs on the placed and clock-tree netlists passed in the
same way.

========================== ======================= =========================== =========
Check                      Netlist                 Result                      Time
========================== ======================= =========================== =========
lane scan shift            final                   pass, 4 chains              65 s
top scan shift             final, with the lane's  pass, 20 chains             193 s
lane reset                 final                   pass, ready after 534       2 s
top reset                  final, with the lane's  pass, ready after 603       5 s
========================== ======================= =========================== =========

============ ======== ========= ==========================================
Chain        Length   Inverted  Flip-flops
============ ======== ========= ==========================================
4k           2,099    yes       chain 0 of ``u_lane<k>``, k from 0 to 3
4k + 1       2,099    yes       chain 1 of ``u_lane<k>``
4k + 2       2,099    yes       chain 2 of ``u_lane<k>``
4k + 3       2,100    no        chain 3 of ``u_lane<k>``
16 to 18     1,203    yes       top, ``clk``
19           93       yes       top, ``reg_clk``
============ ======== ========= ==========================================

The lane holds 8,397 scan flip-flops and the top 3,702 of its own, 37,290 in
all. Every control output is known within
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

Testbench
---------

You run the self-checking testbench on the RTL with ``tb/run_bench.sh``. It
builds the bench once in Verilator and runs every line of plusargs in its list,
or only the lines that you give it, and prints one line per run. On the RTL the
script also binds ``tb/register_bridge_check.sv`` into the register bridge and
requires it to be present. The sign-off bench may not reach inside ``dut``, so
it leaves that file out and checks returned register values only.

The ``single_slot`` run checks that the lanes are taken in arrival order. It
sends one symbol every 9,480 cycles and requires ``in_ready`` high whenever a
beat waits, as the ``late_early`` run does. The symbols hold four 768s in slots
0 to 3, one 768 in slot 3 alone, 768s in slots 1 and 3, and four 768s again.
Taken in arrival order, the slot 3 allocation goes to lane 0, which began its
last load 9,480 cycles earlier. Had it gone to lane 3, that lane would get it
7,176 cycles after its last load (Soapstone-PNC specification, Throughput). A
stall is reported with its length, the first waiting ingress beat and its
cycles. The sign-off bench takes twelve runs at most, so its ``late_early``
run sends the ``single_slot`` case after its own, from a second power-up. You
can run it alone with ``+test=single_slot``.

The ``backpressure`` runs hold ``out_ready`` low for 500 to 3,000 cycles in
the share of its bursts that ``+stalls`` gives (1% by default, 10% in one run).
The bench's limits (no egress beat for 40,000 cycles, or 400,000 cycles in all)
fit that range. With long stalls in 20% of bursts or more, the egress gets so
few ready cycles that some cases outrun those limits. Such runs were traced
once, at 20 to 55% over five cases and five seeds: every one passed with the
limits raised, the design used every ready cycle it was given, and the longest
gap between egress beats equalled the longest spell of ``out_ready`` low. They
are not among the runs of the bench.

The bound check in ``tb/register_bridge_check.sv`` covers the read data
crossing of the register bridge. The read data is held in the ``clk`` domain
and captured on the ``reg_clk`` edge at which the synchronized acknowledge
arrives, with no synchronizer of its own. The capture is correct only if the
data has been stable for the constraints' bound of 0.941 ns before that edge.
The check fails any run in which the data changes less than 0.941 ns before a
capture.

The ``resets`` run drives that case with a sweep. ``ICI_COEF`` is written to a
value other than its reset value of 0 and read back, and a 0.05 ns ``rst_n``
pulse is placed 1.5 to 31 ns into the read in 0.5 ns steps, counted from the
second ``reg_clk`` edge after ``csr_req`` rises. This spans the acknowledge of
the ``clk`` side, about three ``clk`` cycles after that edge, and the three
``reg_clk`` edges that bring it back. Each offset is repeated at eight phases of
``reg_clk`` against ``clk``, 480 reads in all, and every read must return the
written value or 0.

================= ============================ ================================================
Run               Design                       Result
================= ============================ ================================================
``single_slot``   RTL                          Passes, with ``in_ready`` high for every beat.
``single_slot``   RTL that sends ``SLOT`` k to Fails. ``in_ready`` is low for 104 cycles, 9,487
                  lane k                       to 9,590 cycles after the traffic starts, from
                                               ingress beat 3,078 (the slot 3 allocation of the
                                               second symbol). Every egress beat matches.
``resets``        RTL                          Passes, with 1,078 captures and the closest change
                                               20.09 ns before one. Pulses up to 8.0 ns return
                                               0, from 9.0 ns the written value, at 8.5 ns either.
``resets``        copy with the ``clk`` reset  Fails. The bound check fires at 8.5 and 9.0 ns, at
                  hold cut to 16 cycles        phases 0 and 7, with changes 0.010 to 0.174 ns
                                               before the capture. ``csr_ack`` also rises without
                                               a request at 19.5 and 20.0 ns.
================= ============================ ================================================

The 64-cycle hold of the ``clk`` reset keeps the repeated read at least 65 ns
after the pulse, later than the capture. With 16 cycles the repeated read
reloads the data within a ``clk`` period of the capture, but only at phases
where the ``reg_clk`` edge falls just before a ``clk`` edge, which is why the
sweep runs at eight phases.

Mutants
-------

The sign-off command's mutation check draws 30 mutants over all modules and 20
in control logic at each level, and counts one as caught when a bench run fails
or hangs. At commit 7147c0c the top catches 25 of its 30 (the bar is 26) and
the lane passes both of its bars. Each of the ten survivors below was traced
through the RTL to the ports by reasoning, not by a formal proof. By that
argument none of them can change an output under any input sequence, so no
test can catch it, and no run or case was added for them. The
top therefore stays one catch short of its bar with this draw. The top's one
survivor in control logic (102) is listed too, although that bar is met.

The survivors were also run in the mutated bench against further backpressure
runs (seeds 5 to 7, long stalls in 10% of bursts), 21 at the top over seven
cases and 18 at the lane over six. Every one of these runs passed, as the
arguments predict.

===== ======================================= ================================================
Level Mutant                                  Why no output changes
===== ======================================= ================================================
top   3, ``pass_q[1]`` stuck at 0 in the      The angle changes only in the inverse transform
      ``PASS_FILL`` match of CORDIC 0's       pass, when CORDIC 0 has no valid input. It reaches
      angle (``pnc_lane.sv`` line 590)        only stages whose valid bit is 0, and every user
                                              of CORDIC 0's results qualifies them with its
                                              valid and the pass.
top   18, bit 6 of -32768 inverted in the     The low bound moves to -32,704. The radix-3 guard
      ``y0`` saturation of lane 2's radix-3   of 3 keeps every operand within 4,096 in
      core (``radix3_core.sv`` line 37)       magnitude, so ``y0`` stays within 12,288
                                              (Soapstone-PNC specification, Block floating
                                              point).
top   23, ``skid_valid`` stuck at 1 in        The skid fills with a stale word only when the
      ``skid_next`` of lane 2's egress skid   writer holds a beat and no next beat arrives. The
      buffer (``skid_buffer.sv`` line 25)     writer holds lane 2 only at an allocation's first
                                              beat, while its region drains, and the lane sends
                                              the second beat in the next cycle. Holding a later
                                              beat needs a word write denied three cycles
                                              running. The egress reader reads at most two
                                              cycles running, and while lane 2 writes a macro,
                                              the reader and lane 1 never both use it.
top   25, ``size_code[1]`` inverted on the    Every beat taken after the header flips bit 1 of
      hold path (``ingress_distributor.sv``   the code. At odd beat counts the code is the
      line 169)                               header's, and every last index (95, 191, 383,
                                              767) is odd, so ``final_beat``, the code's only
                                              user, never changes.
top   28, write enable of ``u_sram3`` in the  An egress read of the macro also writes the word
      reorder buffer stuck at 1               that it reads, and the read returns the old word.
                                              The reader reads each word once, and the lane's
                                              writer rewrites the region before it is read
                                              again.
top   102, lane 2's exponent not updated      The unload takes its exponent from the transform
      at the end of the despreading pass      directly, and the next load sets the exponent
      (``lane_control.sv`` line 174)          again before any pass reads it.
lane  0, ``subsequence_high[1]`` stuck at 0   The change acts only while ``partial_valid`` is
      on the hold path (``derotator.sv``      low with the high half past subsequence 1.
      line 266)                               Derotation reads without a stall, so this happens
                                              only after the pass's last write, and ``start``
                                              sets the counters again before the next pass.
lane  3, enable of the radix-3 core's clock   The core then also clocks while the sequencer is
      gate stuck at 1                         idle or in a radix-2 stage. Its results are used
                                              only in the radix-3 stage, whose writes and block
                                              count end within the stage's eight drain cycles,
                                              and the gate is open for the whole stage.
lane  6, ``rounded_imag[9]`` stuck at 0 in    Bit 9 cannot change the comparison. An 18-bit
      ``value > 32767`` (``butterfly.sv``     value exceeds 32,767 exactly when bit 17 is 0 and
      line 64)                                bit 16 or bit 15 is 1.
lane  104, write address and data of the ICI  The registers load on every clock of the gated
      canceller loaded without ``side_valid`` pipeline. The banks and the block count use them
      (``ici_canceller.sv`` line 338)         only in the cycle after ``side_valid``, when they
                                              hold the same values as without the mutant.
lane  107, ``group_position >= pilot_start``  The pilot start is at most 191, so a position
      stuck at 1 in the pilot beat            below it gives a 9-bit offset of at least 321,
      (``lane_load.sv`` line 174)             and the offset check against 2 or 4 still fails.
===== ======================================= ================================================
