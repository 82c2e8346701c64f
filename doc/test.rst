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

The script then checks the test enable of every clock gate (every ``ICG``
cell). Its ``SE`` pin must be driven from the ``scan_en`` port through buffers
(``BUF`` and ``HB`` cells) or an even number of inverters. At the top, the top's
own clock gates are checked in this way, and so is the ``scan_en`` pin of every
lane instance, so that with the lane netlist's own check every lane's gates are
held on the top's ``scan_en``. The report gives the count of gates at each level
and names every gate that fails, with the net on its ``SE`` and what drives that
net. The check fails on such a gate, on an ``SE`` that is unconnected or tied (a
tie cell or a constant), and on a level in which no clock gate or no lane
instance is found. A failure stops the script before the simulation. The final
netlists of release 1.1 hold 15 clock gates in the lane (six unit gates and
nine SRAM gates) and 10 at the top, and every ``SE`` passes (runs lane-05 and pnc-09).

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

The runs below read the final netlists of both levels, on four threads: the
frozen design's in the clean build of ``make signoff`` (signoff-02, commit
f779c0b) and the ECO's, the ECO lane inside every lane instance, in the
working build of commit d6bd5b6. Earlier runs on the placed and clock-tree
netlists passed in the same way.

========================== ======================= =========================== =========
Check                      Netlist                 Result                      Time
========================== ======================= =========================== =========
lane scan shift            final                   pass, 4 chains              55 s
top scan shift             final, with the lane's  pass, 20 chains             181 s
lane reset                 final                   pass, ready after 534       3 s
top reset                  final, with the lane's  pass, ready after 603       4 s
ECO lane scan shift        final                   pass, 4 chains              47 s
ECO top scan shift         final, with the ECO     pass, 20 chains             153 s
                           lane's
ECO lane reset             final                   pass, ready after 534       2 s
ECO top reset              final, with the ECO     pass, ready after 603       4 s
                           lane's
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

Each check was seen to fail on a copy of a lane netlist with one connection
changed, the placed netlist for the first three rows and the final one for the
clock gate rows:

================================================ ==================================================
Change                                           Report
================================================ ==================================================
SI of a flip-flop on chain 1 and one on chain 2  chains 1 and 2 broken, each starts at the other's
exchanged                                        ``scan_in``; 4,198 flip-flops on no chain
SE of one flip-flop on chain 3 tied to 0         chain 3 fails, 118 wrong and 108 unknown of 257
                                                 bits, no delay fits
reset input of the ``out_valid`` flag's          ``out_valid`` unknown at the end of the reset and
next-state gate tied inactive                    at every cycle after it
SE of the radix-3 core's clock gate moved to a   "lane: 1 of 6 clock gates with SE off scan_en",
tie-low net                                      the gate named with its net ``scan_fault_low``,
                                                 tied by ``TIELOx1_ASAP7_75t_R``
SE of CORDIC 1's clock gate moved to that        the same line, the gate named with
gate's own enable net                            ``u_cordic1.u_clock_gate._06_``, driven by an
                                                 ``OAI21x1_ASAP7_75t_R``
SE of the ICI canceller's clock gate left        the same line, the gate named with "SE
unconnected                                      unconnected"
================================================ ==================================================

The clock gate rows stop before the simulation and take about 4 s.
``tests/faults/scan_enable_off.py`` writes the first two copies, and the third
was edited by hand. On a copy of the top's final netlist with the ``SE`` of
``u_reorder.u_writer1``'s clock gate and the ``scan_en`` pin of ``u_lane2`` both
moved to a tie-low net, the check reported "top: 1 of 4 clock gates with SE off
scan_en" and "top: 1 of 4 lane instances with scan_en off scan_en". No bad input
with an odd number of inverters on ``SE`` has been tried. Only ``ICG`` cells are
found as clock gates, so a gate built from a latch and other cells would not be
checked. The clock
report (Top floorplan, Clock tree) was seen to fail in the same way on a copy of
the top's slow arrivals in which ``tests/faults/late_sram_clock.py`` moved the
first reorder SRAM's clock pin (``u_reorder.u_sram0.u_macro/clk``) from 459.4 to
615 ps. It printed "clock report: FAIL, slow: insertion 615.0 ps over 595 ps;
slow: skew 153.2 ps over 100 ps" and exited with 1.

Flat timing was seen to fail on a copy of the top's ``func`` constraints with
one line added, ``set_disable_timing -from CLK -to GCLK`` on the clock gate
``u_lane2/u_cordic1.u_clock_gate.u_cell``. At both corners it printed "flat:
FAIL func: 1315 register and SRAM clock pins without a clock", though the
worst slacks read as on the clean constraints (+28.2 ps setup, +5.4 ps hold),
and make stopped with an error. The copy is not kept.

Hold at the slow corner was seen to fail on a copy of the top's ``func``
constraints with a hold uncertainty of 60 ps in place of 8, on the working
build of run scan-01. The slow session printed "flat: FAIL func hold at
slow: worst slack -25.6 ps" (1,526 failing endpoints), the fast one "flat:
FAIL func hold at fast: worst slack -43.3 ps", and make stopped with an
error. In that session the timer then refused to read the points of the
worst paths from ``in_valid``, ``out_ready`` and ``scan_en`` ("path objects
do not have a pin property"), which first stopped the script, and now fails
the run with a line for each port. The copy is not kept.

The sign-off command plants these two faults on every whole run, from the
``[[fault]]`` entries ``scan_enable_off`` in ``signoff/lane.toml`` and
``late_sram_clock`` in ``signoff/pnc.toml``. Each script damages its file in
place in the command's copy of the build, and refuses to overwrite a file
outside the working folder, so that a build folder that is a link is never
damaged. The lane entry then runs ``make lane-scan-check`` on the damaged
netlist and the top entry runs the clock report on the damaged arrivals, and
each must print its failure line. Before that, the command runs the same
check on a clean copy, which must pass. You can run the entries alone with
``signoff run signoff/lane.toml --only faults`` and the same for
``signoff/pnc.toml``. On the working build of commit c97ed40 both passed, the
lane entry in 70 s, most of it the clean copy's scan shift, and the top entry
in 3 s.

Spare cells
~~~~~~~~~~~

The spare pool (specification, "Spare cells") holds scan flip-flops and clock
gates whose every input is tied low, and the project's checks treat them
apart:

========================= =====================================================
Check                     Spare flip-flops and clock gates
========================= =====================================================
Scan shift                kept off the chains and counted apart; every input
                          must be driven by a tie cell, or the check fails and
                          says that a spare in use must join a chain and the
                          tree. A spare on a chain fails too.
Floorplan check (CI)      spare flip-flops off the chains, every input on a
                          ``spare_tie_*`` net
Clock report              spare rows carry no arrival and are counted apart;
                          one with an arrival fails the report
Flow arrival reports      spare flip-flops left out of the arrivals, counted
Flat timing               a spare's tied clock pin is counted apart from the
                          register and SRAM clock pins without a clock
Targets check             every cluster holds every type and one tie cell, and
                          every register lies within 30 um of a whole cluster
========================= =====================================================

On the final netlists of release 1.2 the scan check reported 27 spare
flip-flops and 27 spare clock gates in the lane and 25 and 25 at the top, all
tied. Two more faults are planted on every whole run. ``spare_in_use`` in
``signoff/lane.toml`` moves the ``D`` pin of the first spare flip-flop from its
tie net to ``scan_en`` (``tests/faults/spare_in_use.py``), and the scan check
must print "spare pins off their tie cells". It was seen to print "spare
spare_c00_SDFHx1_0 (SDFHx1_ASAP7_75t_R) USED pin D on net scan_en, not on a tie
cell". ``clocked_spare`` in ``signoff/pnc.toml`` gives the first spare row of
the lane's slow arrivals the first register's arrival
(``tests/faults/clocked_spare.py``), and the clock report must print "has a
clock arrival". It was seen to print "clock report: FAIL, slow: cannot read the
arrivals (spare flip-flop spare_c00_SDFHx1_0/CLK has a clock arrival in ...)".
The targets check's cluster count was seen to fail once, on a bug of its own
that read the tie cell as a type without a name, before it was fixed. It has
not been seen to fail on a register beyond 30 um, and it counts a spare that
an ECO has rewired as still in its cluster, so the metal stage's log
(``pool left``) is the figure for what a change leaves of the pool.

Testbench
---------

You run the self-checking testbench on the RTL with ``tb/run_bench.sh``. It
builds the bench once in Verilator and runs every line of plusargs in its list,
or only the lines that you give it, and prints one line per run. On the RTL the
script also binds ``tb/register_bridge_check.sv`` into the register bridge and
requires it to be present. The sign-off bench may not reach inside ``dut``, so
it leaves that file out and checks returned register values only. The list of
runs in the script is the same as in ``design.json``. ``+cases=FOLDER`` makes a
run read its vector files from another folder than ``tests/cases/``.

The sign-off bench takes twelve runs at most, so some runs send a second case
after their own, each from a new power-up. The ``sizes`` run sends the
``orders`` case, in which consecutive allocations take all 16 orders of two
sizes, and the ``late_early`` run sends ``single_slot``. ``+short_stalls`` takes
a comma-separated list of cases and adds a short stall phase for each.

Port checks
~~~~~~~~~~~

Besides every egress beat and register value, the bench checks the ports in
every ``clk`` and ``reg_clk`` cycle against the interface description (Clocks
and resets, Egress, Register port). It samples them at each edge, before the
design updates them, so a value that the design sets at one edge is seen at the
next.

============================ ====================================================
Port                         Rule checked in every cycle
============================ ====================================================
``in_ready``, ``out_valid``  Low from the second ``clk`` edge after ``rst_n``
                             falls until 64 cycles after it rises.
``out_valid``                Low after a ``clk`` reset until the first ingress
                             beat is taken.
``out_valid``, ``out_data``  Held until the transfer once ``out_valid`` is high.
``out_data``                 Unchanged while ``out_valid`` is low, except at the
                             edge at which a ``clk`` reset clears ``out_valid``.
``csr_ack``                  Low from the first ``reg_clk`` edge after
                             ``reg_rst_n`` falls until 16 cycles after it rises,
                             and from 4 cycles after ``rst_n`` falls while
                             ``rst_n`` is low. It rises only while ``csr_req`` is
                             high, and outside a reset it falls only after
                             ``csr_req`` has fallen.
``csr_rdata``                0 from the first ``reg_clk`` edge after
                             ``reg_rst_n`` falls until 16 cycles after it rises.
                             Outside that it changes only at the edge before
                             ``csr_ack`` rises, or before a ``clk`` reset delays
                             that rise, and it holds while ``csr_ack`` is high.
============================ ====================================================

Each rule was seen to fail once, on a temporary copy of the RTL or with a value
forced on the port in a temporary copy of the bench, run with
``tb/run_bench.sh``:

========== ==================================== ================================================
Run        Change                               First report
========== ==================================== ================================================
registers  skid buffers load ``out_data``       "out_data changed while out_valid was low", at
           whenever their output is free        ``clk`` cycle 11,121
resets     egress reset stage clears one cycle  "out_valid high 3 clk cycles after rst_n rose",
           late                                 at the shortest pulse in mid-egress
resets     ``in_ready`` forced high 30 cycles   "in_ready high 32 clk cycles after rst_n rose"
           after ``rst_n`` rises
registers  ``out_valid`` forced high 100 cycles "out_valid high 102 clk cycles after rst_n rose,
           after ``rst_n`` rises, before any    before any ingress beat was taken"
           traffic
resets     ``csr_ack`` forced high at the       "csr_ack high while a domain is in reset"
           second ``reg_clk`` edge of a
           ``reg_rst_n`` pulse
registers  bridge drops ``csr_ack`` after one   "csr_ack fell while csr_req was still high"
           cycle
registers  bridge loads ``csr_rdata`` while its "csr_rdata changed at reg_clk edge 45 but
           request crosses, not at the          csr_ack did not rise at the next edge"
           acknowledge
registers  bridge loads ``csr_rdata`` at the    "csr_rdata changed from 0x00000000 to 0x504e4301
           edge at which ``csr_ack`` rises      while csr_ack was high"
resets     ``csr_rdata`` not cleared by the     "csr_rdata 0xb4d203b7 while the reg_clk domain
           ``reg_clk`` reset                    is in reset, expected 0"
========== ==================================== ================================================

The RTL itself passes every rule. The one exception in the table, a last load
of ``out_data`` at the edge at which a ``clk`` reset clears ``out_valid``, was
found this way: the first run of the ``out_data`` rule failed on the RTL at the
shortest ``rst_n`` pulse in mid-egress of the ``resets`` run, because the data
register of the egress skid buffer has no reset. The interface description
states the exception.

Stalls and the watchdog
~~~~~~~~~~~~~~~~~~~~~~~

The ``backpressure`` runs hold ``out_ready`` low for 500 to 3,000 cycles in
the share of its bursts that ``+stalls`` gives (1% by default, 10% in the
``slots`` run and 30% in the ``workload`` run). The other bursts last 1 to 48
cycles, with ``out_ready`` high in 15, 50 or 90% of their cycles. From these
figures the bench works out the expected share of ready cycles, 30% at 1%,
5.8% at 10% and 1.6% at 30%. The base limits, no egress beat for 40,000 cycles
and 400,000 cycles in a run, fit every share down to that of 10%. Below it, both
limits grow in inverse proportion to the share, so that a slow run finishes and
a hung design is still stopped. At 30% they are 141,494 and 1,414,938 cycles.

The ``workload`` run at 30% (seed 3) gave:

================= ==============================================================
Bench             Result
================= ==============================================================
this bench        Passes in 715,449 cycles. The longest wait for an egress beat
                  is 15,477 cycles.
base limits       A temporary copy of the bench without the scaling fails with
                  "watchdog, run still going after 400000 clk cycles".
egress blocked    A temporary copy that holds ``out_ready`` low after egress
                  beat 5,000 fails with "case workload: egress stopped at beat
                  5000 of 12288, ingress at beat 12288 of 12288", 141,494 cycles
                  after the last beat.
no egress timeout The same copy with the egress timeout off fails with
                  "watchdog, run still going after 1414938 clk cycles".
================= ==============================================================

The ``backpressure`` run with seed 1 also sends the ``slots`` case and then
the ``four_writers`` case with short egress stalls, each from a new power-up
(``+short_stalls=slots,four_writers``). The bench holds ``out_ready`` low until
the ingress has waited 8,000 cycles, so that the lanes queue behind full
regions of the reorder buffer (11,138 cycles for ``slots`` and 17,940 for
``four_writers`` in this run). It then alternates stalls of 1 to 3 cycles with
ready spells of 1 to 8 cycles.

A lane's writer waits for its region of the symbol two before, and the reader
frees those regions one at a time in lane order, as fast as a lane fills one.
Four lanes write together only when a symbol of small allocations is followed
two symbols later by four larger ones. The ``four_writers`` case sends two
symbols of four 96s and then two of four 768s. With a single symbol of 96s
ahead of the 768s, the ingress ends before it backs up, so ``out_ready`` is
released early and no two lanes ever write together.

A probe of the RTL, outside the bench, counted the lanes whose beats the
reorder buffer took in each cycle after the release, in this run.

============== ============ ============ ============ ===========================
Case           Two lanes    Three lanes  Four lanes   Four, ``out_ready`` low
============== ============ ============ ============ ===========================
slots          200          0            0            0
four_writers   636          264          366          104
============== ============ ============ ============ ===========================

A lane writes a macro once every four beats, and the macros took words from at
most two lanes in one cycle (26 cycles in ``four_writers``). Lane 2's word was
granted in the cycle that it was offered every time. The ``sizes``, ``workload``
and ``growth`` cases gave no cycle with two lanes. You can run a short stall
phase alone with ``+test=short_stalls +case=four_writers``.

Lane order and resets
~~~~~~~~~~~~~~~~~~~~~

The ``single_slot`` run checks that the lanes are taken in arrival order. It
sends one symbol every 9,480 cycles and requires ``in_ready`` high whenever a
beat waits, as the ``late_early`` run does. The symbols hold four 768s in slots
0 to 3, one 768 in slot 3 alone, 768s in slots 1 and 3, and four 768s again.
Taken in arrival order, the slot 3 allocation goes to lane 0, which began its
last load 9,480 cycles earlier. Had it gone to lane 3, that lane would get it
7,176 cycles after its last load (Soapstone-PNC specification, Throughput). A
stall is reported with its length, the first waiting ingress beat and its
cycles. You can run it alone with ``+test=single_slot``.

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

The ``resets`` run also places ``rst_n`` in lane 2's passes of the ``sizes``
case. The case goes into a ready egress without gaps, so its timing repeats
exactly from one sending to the next. A probe of the RTL, outside the bench,
showed lane 2's first despreading pass from cycle 6,696 to 7,106 of the traffic
and its last unload beat at cycle 7,303, and the lane's own reset four cycles
after the pin falls. The pin falls at cycles 6,750 and 6,900, which reach the
lane in the despreading pass, and at cycles 7,298 to 7,300, which reach it one
cycle before, at and one cycle after the last unload beat. After each reset the
``sizes`` case is sent again from the reset state, and every egress beat and
counter is compared with the model. When the lane's timing changes, these
cycles must be traced again, or the resets land elsewhere and the run still
passes. With these steps the ``resets`` run takes 332,902
``clk`` cycles of the watchdog's 400,000.

Late SRAM reads
~~~~~~~~~~~~~~~

Every SRAM macro is clocked through the clock gate in its wrapper, so it holds
its last read word until its next access. A reader that takes read data one
cycle late would then read the right word in most cycles and still pass the
bench. Every reader must take read data exactly one ``clk`` edge after its
access. You check this with::

    make sram-read-check

It runs every line of the bench's list in ``designs/lane.json`` in the
four-state simulator, with ``tests/checkers/sram_read_checker.sv`` bound into
the three SRAM wrappers. After each rising ``clk`` edge at which a wrapper's
``enable`` is low, the checker replaces the macro's read data at the falling
edge with the held word XOR a nonzero pseudo-random word, drawn anew in every
cycle. The macro's own word comes back at the next edge with ``enable`` high.
A known word is used instead of X, because some units load read data into
pipeline registers in idle cycles and compare it later, and X would trip the
lane's assertions on pessimism alone. A run passes when the simulator exits
with 0, the bench prints ``BENCH PASS`` and all 42 checkers report scrambled
words. Note that the simulator also exits with 0 after ``BENCH FAIL``, so the
bench's verdict line is required as well. Logs go to ``build/checks/sram_read/``.

On the working tree of commit 8c79858, with the clock gates in the SRAM
wrappers, all twelve runs passed in 60 s, one after another:

========================================================= ====== =======
Run                                                       Result Time
========================================================= ====== =======
``+test=workload``                                        pass   2.3 s
``+test=late_early``                                      pass   2.9 s
``+test=sizes``                                           pass   2.9 s
``+test=growth``                                          pass   1.6 s
``+test=malformed``                                       pass   1.6 s
``+test=backpressure +seed=1 +short_stalls=slots,...``    pass   5.3 s
``+test=backpressure +case=growth +seed=2``               pass   2.3 s
``+test=backpressure +case=workload +seed=3 +stalls=30``  pass   18.8 s
``+test=backpressure +case=slots +seed=4 +stalls=10``     pass   4.3 s
``+test=registers``                                       pass   1.1 s
``+test=resets``                                          pass   12.6 s
``+test=levels``                                          pass   1.4 s
========================================================= ====== =======

The check was seen to fail on two temporary copies of the RTL in which the
egress reader captures its word two edges after the read instead of one. In
the second copy the reader also leaves a cycle free after every read, so that
no read of its own replaces the word that it is waiting for.

=========================== ================================ ===============================
Copy                        Without the checker              With the checker
=========================== ================================ ===============================
capture one edge late       12 of 12 runs fail, the          12 of 12 runs fail, with the
                            ``workload`` run first at        same first report
                            egress beat 0
capture one edge late, a    8 of 12 runs fail. ``growth``,   12 of 12 runs fail, every one
free cycle after each read  ``levels``, ``registers`` and    first at egress beat 0
                            ``backpressure +case=growth``
                            pass.
=========================== ================================ ===============================

The first copy fails without the checker because the reader issues the first
two reads of each region in consecutive cycles. The second copy fails without
the checker only where a lane writes the same macro between the read and the
capture, which also replaces the held word, and the four runs that pass show
the gap that the check closes. With the checker, its ``workload`` run reported
"case workload egress beat 0: got 0x03996986dc7c9923, expected
0x03996986bd103e20". The check runs on the RTL only, in the four-state
simulator, and not in Verilator, which the sign-off bench uses.

ECO
---

The ECO design is tested with the same bench and the same twelve runs. Its
design descriptions (``designs/lane_eco.json`` and ``designs/pnc_eco.json``)
name the patched copy of the RTL and add ``+cases=tests/cases/eco/`` to every
run, so each case is compared with the reference model's output under the
weighted pilot correlation. The frozen RTL fails on those vectors and the ECO
RTL on the frozen ones, so the bench tells the two designs apart. The project's own netlist checks run on
the ECO lane's final netlist through the ``eco-*`` targets, into
``build/checks_eco`` and ``build/flat_eco``.

One weakness is known. No input reaches the top bits of the weighted sum: the
ECO's cases reach a sum of 121,482 and the read guard keeps every input below
316,432, so an adder cut to 18 bits, or a sign taken from bit 17, would pass
every run (design review, ECO review, E2). A test of the read port alone, with
the group registers forced to the 19-bit extremes, would catch it, and none is
in the repository.

The metal ECO design, which also gives every 96-subcarrier allocation zero side
taps, is tested in the same way. ``designs/lane_metal.json`` and
``designs/pnc_metal.json`` name ``build/metal/rtl`` and add
``+cases=tests/cases/metal/``. The model writes that folder with both of its
options (``python3 model/make_vectors.py --metal``). Only ``sizes``, the one
case with 96s and a nonzero ``ICI_COEF``, changes from the ECO's cases, and the
folder adds ``small_taps``: ten 96s among larger allocations, a 96 in every
lane, after a 96 and after every larger size, with every side tap part
nonzero. The bench takes twelve runs at most, so ``small_taps`` is sent with
short stalls in the ``backpressure`` run with seed 1. At commit 83368a9 the
metal ECO design passed every run at both levels. The ECO design, on these
cases, failed the ``sizes``, ``resets`` and seed 1 ``backpressure`` runs, and
``small_taps`` when it was run alone (bench-02). The bench writes ``ICI_COEF``
only before traffic and reads no registers after ``small_taps``.

Timed register writes
~~~~~~~~~~~~~~~~~~~~~

An ``ICI_COEF`` write that completes while a 96-subcarrier header arrives
leaves that allocation's side taps at zero in the metal ECO design, and a read
after the write returns the value written (interface description, Register
port). The top-level bench cannot send such a write, so a second bench,
``tests/timed_writes/timed_write_tb.sv``, sends the metal case ``ici_header``.
It places the ``FIRST`` beat of each of eight 96s at a set offset from the
completion of an ``ICI_COEF`` write, from 56 ``clk`` cycles before it to 8
after it, reads ``ICI_COEF`` back after each write, and holds every other
header until no write is in flight. The 192 after each 96 must take the value
written. The case's description in ``tests/cases/metal`` gives the rules. You
run it with::

    make metal-rtl
    tests/timed_writes/run_timed_writes.sh designs/pnc_metal.json build/timed_writes/pnc_metal

Given ``designs/lane_metal.json``, the script builds the lane's sources with
the bench's top-level sources, which is the same RTL. Each call runs the case
at three ``reg_clk`` phases. At commit 19cccd8 (bench-03):

=============================== ================ ====================================================
Design description              Result           First report
=============================== ================ ====================================================
``designs/pnc_metal.json``      3 of 3 pass      two writes complete before their header, two within
                                                 a ``clk`` cycle of it and four after it, in each run
``designs/lane_metal.json``     3 of 3 pass      the same
``designs/pnc_eco.json``        0 of 3 pass      "case ici_header egress beat 192: got
                                                 0x0221997c3e3c7150, expected 0x01a1997c430444b0",
                                                 the first beat of the first 96
=============================== ================ ====================================================

A probe of the RTL, outside the bench, showed the written value reaching the
lanes about 38 ``clk`` cycles before the write completes, and a header
reaching its lane 3 cycles after the port takes it. In the run at the first
phase, the 96s at -42, -41 and -40 therefore reached their lane one cycle
before, one cycle after and two cycles after the new value. The bench fails a
run in which a 96's beats stall, so every 96 enters its lane without waiting.
The configurations of ``pnc_metal``, ``lane_metal``, ``pnc_column``,
``lane_1125``, ``pnc_1125``, ``lane_area`` and ``pnc_area`` list it as a second
bench (``[[extra_bench]]``), which the sign-off command counts
in its coverage and mutation checks of those levels. Its bench check runs only
the main bench, so CI runs the script above after the metal ECO's function
checks. It runs on the RTL only, not on netlists.

Late register writes
~~~~~~~~~~~~~~~~~~~~

An allocation takes the seed of its slot and ``ICI_COEF`` at the ``clk`` edge
at which the port accepts its ``FIRST`` beat, and keeps them however long its
header then waits. A write changes the register 3 to 5 ``reg_clk`` cycles (30
to 50 ns) before ``csr_ack`` rises (interface description, Register port). The
timed write bench checks this in two more modes, on the cases of
``tests/cases/late_writes``, whose description gives the cases and their
files. Each case ends with a 192 whose header waits after the port has
accepted its ``FIRST`` beat, behind a 768 in lane 0 (``busy_ici``,
``busy_seed``) or for an entry of a full symbol table while ``out_ready`` is
low (``full_ici``, ``full_seed``). ``ICI_COEF`` or the 192's pilot seed is
then written. The script takes the cases of the design's own vectors, from the
cases folder that the description's bench runs name.

With ``+mode=late`` the bench sends a case once and requests the write at the
first ``reg_clk`` edge 1,000 ``clk`` cycles after the 192's ``FIRST`` beat is
accepted. The run fails when ``csr_ack`` rises before that beat is accepted,
when the register does not read back the value written, and on any egress beat
that differs from the model's egress with the old value. The ERROR lines then
give the first such beat with its I, Q and EXP, and say whether the whole
allocation matches the value written.

With ``+mode=window`` the bench repeats a ``full`` case in one simulation and
writes the old value back before each step. Each step places the request and
the ``FIRST`` beat so that ``csr_ack`` is predicted a set number of ``clk``
cycles after the beat is accepted: every cycle from -20 to 80, and -300, -150,
-60, 120, 200, 400, 700 and 1,100 (negative when ``csr_ack`` comes first). The
beat is taken at the ``clk`` edge nearest its target, so a step lands within
about half a cycle of its count. For each step the bench prints the lead,
which is the time from the beat's acceptance to the rise of ``csr_ack``, and
the value that the 192 took. A run fails in these cases:

* a 192 matches neither egress in full
* the new value is taken at a lead over 5 periods of the bench's ``reg_clk``
  (50 ns)
* the old value is taken at a lead under 3 periods (30 ns), or with
  ``csr_ack`` ahead of the beat
* no step has a lead over 50 ns, so the old value is not checked

The last two lines give the largest lead at which the new value was taken and
the smallest at which the old value was taken. You can change the fine steps
with ``+window_from``, ``+window_to`` and ``+window_step``.

The script's default list holds each late case once and the window of
``full_seed`` and ``full_ici`` at the three ``reg_clk`` phases. It runs
``ici_header`` only on a design with the metal ECO's vectors, because that
case holds the metal ECO's rule for a 96's side taps. You run the list on the
frozen design with::

    tests/timed_writes/run_timed_writes.sh design.json build/timed_writes/pnc

On the RTL of commit ee09193 every run passed (run late-01). The call on
``design.json`` at 0.941 ns took 64 s, of which 6 to 10 s was each window run.
The two window cases gave the same leads at each phase, and each description
gave the same leads as ``design.json`` at its period. The late runs saw
``csr_ack`` 1,069.16 (``busy``) and 1,070.77 (``full``) ``clk`` cycles after
the ``FIRST`` beat at 0.941 ns, and 1,078.29 and 1,076.46 at 0.888 ns.

============================ ======= ========== ========================= =========================
Design description           Period  Late runs  Largest lead, new value   Smallest lead, old value
                             (ns)               (``clk`` cycles)          (``clk`` cycles)
============================ ======= ========== ========================= =========================
``design.json``              0.941   4 of 4     38.56 to 39.09            40.09 to 40.23
                                                (36.28 to 36.78 ns)       (37.72 to 37.86 ns)
``design.json``              0.888   4 of 4     41.70 to 41.92            42.60 to 42.82
                                                (37.03 to 37.22 ns)       (37.83 to 38.02 ns)
``designs/pnc_eco.json``     0.941   4 of 4     the same                  the same
``designs/pnc_metal.json``   0.941   4 of 4     the same                  the same
``designs/pnc_1125.json``    0.888   4 of 4     the same                  the same
============================ ======= ========== ========================= =========================

Each check was seen to fail once on a bad input, on ``design.json`` at 0.941
ns. The first four rows are copies of ``full_seed`` with one file changed,
which are not kept. The fifth sets ``+window_from=-400 +window_to=1200
+window_step=2000``, and the last is the top's RTL before commit ee09193 (run
late-01).

================================================ =====================================================
Bad input                                        First report of the check
================================================ =====================================================
``.late.hex`` delay set to -300 (late mode)      "late write complete 236.27 clk cycles before the
                                                 FIRST beat was accepted, so it is not late"
``.out.hex`` and ``.new.hex`` swapped (window)   "step 0: old value taken at a lead of -300.10 clk
                                                 cycles (-282.40 ns), but a write has changed the
                                                 register 30.00 ns (3 reg_clk cycles) before
                                                 csr_ack"
``.new.hex`` beat 500, bit 0 inverted (window)   "the checked allocation is neither the old value's
                                                 egress nor the new value's, 192 beats of which 0
                                                 equal the old value's and 191 the new value's"
``.new.hex`` equal to ``.out.hex``               "egress files agree on the checked allocation's
                                                 last beat"
a single window step, at -400 ``clk`` cycles     "window: no step had a lead over 50.00 ns, so the
                                                 old value went unchecked"
RTL of commit 03a7a28, both window cases         "step 77: new value taken at a lead of 54.24 clk
                                                 cycles (51.04 ns), but a write changes the register
                                                 at most 50.00 ns (5 reg_clk cycles) before csr_ack",
                                                 and at 53.22 and 53.24 cycles (50.08 and 50.10 ns)
                                                 at the other two phases
================================================ =====================================================

Some things are not checked. The sign-off command's bench check runs only the
main bench. The four late runs stand in the second bench (``[[extra_bench]]``)
of ``pnc``, ``pnc_eco``, ``pnc_metal``, ``pnc_column``, ``pnc_1125`` and
``pnc_area``, which its coverage and mutation checks run on the RTL, though
not at a release. The window runs are left out there, because each takes 6 to
10 s and the mutation check repeats every run. CI runs those two checks on
``pnc`` alone, and the script's whole list on ``pnc_metal`` and ``pnc_1125``.
Nothing runs on a netlist, and the lane configurations keep only
``ici_header``. The acknowledge synchronizer always resolves at its first edge
in simulation, so no write changes the register 5 ``reg_clk`` cycles before
``csr_ack``, and only a ``reg_clk`` of 100 MHz is simulated. The window runs
write only the seed of slot 3 and ``ICI_COEF``. The seeds of slots 0 and 1 are
never written late, and a late run requests its write at one ``reg_clk``
phase. ``model/test_model.py`` does not compare the late write cases with the
generator's output.

Lane copies of ICI_COEF
~~~~~~~~~~~~~~~~~~~~~~~

The top holds a copy of ``ICI_COEF`` for each lane (``lane_ici``). A copy is
loaded when a header is routed to its lane, and the lane takes it with that
header, which can be thousands of cycles later when the lane is busy. The cases
of ``tests/cases/lane_taps``, whose description gives their files, test every
lane's copy. In each case every lane takes ``ICI_COEF`` once from a header
that enters it at once and once from a header that has waited for it an odd
number of ``clk`` cycles, each time in a 192 or a 384, whose side taps every
design uses. ``lane_taps_high`` writes 0x5AC33CA5 and ``lane_taps_low`` its
complement, so each of the 128 bits of the four copies is 1 in one case and 0
in the other. The generator stops when inverting any one bit of the value
leaves the egress of any allocation unchanged.

With ``+mode=gaps`` the bench sends a case with ``in_valid`` held low for the
idle cycles that the case's ``.gaps.hex`` file gives before listed beats, and
compares every egress beat with the model's. An idle cycle before each header
of the second symbol makes its wait odd. A run fails on any egress beat that
differs, and when a beat after an idle cycle waits at the port, because the
port has then absorbed the idle cycle. It also fails when the gaps file is
missing or empty, lists no gap, a gap of 0 or over 5,000 cycles, or a beat that
the ingress does not reach in order.

The script's default list runs both cases once. The configurations of
``pnc``, ``pnc_eco``, ``pnc_metal``, ``pnc_column``, ``pnc_1125`` and
``pnc_area`` list them in their second bench with the design's own vectors,
so the mutation check of each top runs them. Each run takes about 0.1 s. With
the RTL of commit ee09193, the last to change it (run taps-01):

============================ ======= ================ ================================================
Design description           Period  Result           First report
                             (ns)
============================ ======= ================ ================================================
``design.json``              0.941   2 of 2 pass
``designs/pnc_eco.json``     0.941   2 of 2 pass
``designs/pnc_metal.json``   0.941   2 of 2 pass
``designs/pnc_1125.json``    0.888   2 of 2 pass
``design.json`` with         0.941   0 of 2 pass      "case lane_taps_high egress beat 1536: got
mutant 20 (Mutants)                                   0x02293edfe648f1ee, expected 0x02293edfe5fef252",
                                                      the first beat of lane 1's second 192
============================ ======= ================ ================================================

The ECO, metal ECO and 1.125 GHz descriptions with mutant 20 failed both
cases at the same beat. The whole default list passed on each description, 12
runs on ``design.json`` and ``designs/pnc_eco.json`` and 15 on the other two. A
probe of the RTL, outside the bench, measured the waits from the route to the
lane. They were 2 cycles in every lane in the first symbol and 417, 1,753, 193
and 193 cycles in lanes 0 to 3 in the second, for both cases, on every
description above and on ``design.json`` at 0.888 ns.

Each check was seen to fail once on a bad input. The first five rows are
copies of ``lane_taps_high`` with its ``.gaps.hex`` file changed or removed,
which are not kept, and the last row is the generator's check on a case built
in a script.

================================================ =====================================================
Bad input                                        First report of the check
================================================ =====================================================
a gap before ingress beat 1350, the seventh of   "ingress beat 1350, after gap 1, waited 414 cycles,
lane 0's second 192, where the port is full      so the port absorbed the gap"
a gap count of 0                                 "case lane_taps_high has no gaps"
a gap of 0 cycles                                "gap 0 of case lane_taps_high is 0 clk cycles, not 1
                                                 to 5000"
a second gap at beat 65,536                      "1 of 2 gaps placed, the rest name no ingress beat in
                                                 order"
no ``.gaps.hex`` file                            "vector file ... missing or empty (runs start from
                                                 the project root)"
``+mode=gap``                                    "unknown mode gap (timed, late, window or gaps)"
a 96 in place of the first 192, metal ECO        "ICI_COEF bit 0 inverted leaves allocation 0 as it
design                                           was"
================================================ =====================================================

Some things are not checked. The odd waits rest on the RTL's timing, which the
probe measured and the bench does not. A change to the lane's pass lengths or
to the buffers in front of it can make them even, and the runs would still
pass on a correct design but no longer catch a copy that changes while it
holds. With a single idle cycle before the first beat in place of the four,
mutant 20 passed ``lane_taps_high``. The cases hold no 96, whose side taps the metal ECO design
clears, and write ``ICI_COEF`` only before the traffic. Each lane takes the
value after one wait length only, and the cases run on the RTL only, not on
netlists. ``model/test_model.py`` does not compare these cases with the
generator's output.

Mutants
-------

The sign-off command's mutation check draws 30 mutants over all modules and 20
in control logic at each level, and counts one as caught when a bench run fails
or hangs. At commit 7147c0c the top catches 25 of its 30 (the bar is 26) and
the lane passes both of its bars. Each of the ten survivors below was traced
through the RTL to the ports by reasoning, not by a formal proof. By that
argument none of them can change an output under any input sequence. The top's
one survivor in control logic (102) is listed too, although that bar is met.

The survivors were first run in the mutated bench against further backpressure
runs (seeds 5 to 7, long stalls in 10% of bursts), 21 at the top over seven
cases and 18 at the lane over six. Every one of these runs passed, as the
arguments predict.

The check's ``mutants.csv`` gives no survivor a counterexample. Each proof
that the mutant changes no output stopped at its CPU limit of 20 s, and each
analysis of what it changes at an SRAM's pins at 41 s, so all six are
undecided. A run with the configuration's ``patience`` at 10 (mutants-01)
gave the same 25 of 30, because those two limits do not scale with it.

Three more attempts were then made at the top's six survivors, with better tests
inside the bench's twelve runs:

* Outputs in every cycle. The interface description now gives the value of
  every output in every cycle, valid or not, and the bench checks each of them
  in every cycle (Testbench, Port checks).
* Directed sequences. Short egress stalls after the lanes have queued behind
  the reorder buffer, aimed at 23 and 28 (Testbench, Stalls and the watchdog).
  ``rst_n`` in lane 2's despreading pass and at its last unload beat, each
  followed by the ``sizes`` case, aimed at 102 (Testbench, resets run).
* Two cases from the reference model. Without them the cases gave 12 of the 16
  orders of two consecutive allocation sizes, and never more than two lanes
  writing the reorder buffer in one cycle. The ``orders`` case, sent after
  ``sizes`` in its run, takes all 16 orders and is aimed at 25. The
  ``four_writers`` case, sent with short stalls in the ``backpressure`` run with
  seed 1, has all four lanes write the reorder buffer in the same cycle for 366
  cycles, 104 of them with ``out_ready`` low, and is aimed at 23 and 28
  (Testbench, Stalls and the watchdog).

After the second attempt, each survivor was replayed with the bench on the
mutated design of the top's mutation check, all twelve runs each, and all 72
runs passed. The mutants run A_mut, the mutation check alone, then gave the same
verdicts as before. After the third, the mutants run C_mut gave them again in
422 s, as the table below shows. A replay on its mutated design showed the
``sizes`` run sending ``orders`` under 25, and the ``backpressure`` run with
seed 1 sending ``four_writers`` under 23 and 28, and all three runs passed.

============== ================================ ====== ======
Draw           Caught                           Bar    Result
============== ================================ ====== ======
all modules    25 of 30                         26     open
control logic  19 of 20, and 2 proved           14     pass
               equivalent
============== ================================ ====== ======

No run caught any of the six survivors, so the top stays one catch short of its
bar with this draw. The next table gives for each survivor why no output
changes, and for the top's what the attempts gave.

===== ======================================= ================================================
Level Mutant                                  Why no output changes
===== ======================================= ================================================
top   3, ``pass_q[1]`` stuck at 0 in the      The angle changes only in the inverse transform
      ``PASS_FILL`` match of CORDIC 0's       pass, when CORDIC 0 has no valid input. It reaches
      angle (``pnc_lane.sv`` line 590)        only stages whose valid bit is 0, and every user
                                              of CORDIC 0's results qualifies them with its
                                              valid and the pass.
                                              No port shows the angle in any cycle, so the
                                              checks of every output in every cycle pass.
top   18, bit 6 of -32768 inverted in the     The low bound moves to -32,704. The radix-3 guard
      ``y0`` saturation of lane 2's radix-3   of 3 keeps every operand within 4,096 in
      core (``radix3_core.sv`` line 37)       magnitude, so ``y0`` stays within 12,288
                                              (Soapstone-PNC specification, Block floating
                                              point).
                                              The full-scale inputs of the ``growth`` case
                                              pass with it too.
top   23, ``skid_valid`` stuck at 1 in        The skid fills with a stale word only when the
      ``skid_next`` of lane 2's egress skid   writer holds a beat and no next beat arrives. The
      buffer (``skid_buffer.sv`` line 25)     writer holds lane 2 only at an allocation's first
                                              beat, while its region drains, and the lane sends
                                              the second beat in the next cycle. Holding a later
                                              beat needs a word write denied three cycles
                                              running. The egress reader reads at most two
                                              cycles running, and while lane 2 writes a macro,
                                              the reader and lane 1 never both use it.
                                              In the ``four_writers`` case all four lanes
                                              wrote at once, but the macros took at most two
                                              words in a cycle and lane 2's word was granted in
                                              the cycle that it was offered every time. The run
                                              passed.
top   25, ``size_code[1]`` inverted on the    Every beat taken after the header flips bit 1 of
      hold path (``ingress_distributor.sv``   the code. At odd beat counts the code is the
      line 169)                               header's, and every last index (95, 191, 383,
                                              767) is odd, so ``final_beat``, the code's only
                                              user, never changes.
                                              The ``orders`` case, with all 16 orders of two
                                              sizes, passed as the argument predicts.
top   28, write enable of ``u_sram3`` in the  An egress read of the macro also writes the word
      reorder buffer stuck at 1               that it reads, and the read returns the old word.
                                              The reader reads each word once, and the lane's
                                              writer rewrites the region before it is read
                                              again.
                                              Short stalls change when the reader reads a
                                              word, not how often, so they pass. So did the
                                              ``four_writers`` case, in which lanes 0 and 1
                                              write the macro and all four lanes write at
                                              once.
top   102, lane 2's exponent not updated      The unload takes its exponent from the transform
      at the end of the despreading pass      directly, and the next load sets the exponent
      (``lane_control.sv`` line 174)          again before any pass reads it.
                                              A reset in the despreading pass clears the
                                              exponent with the rest of the lane, and the
                                              ``sizes`` case sent after each reset passed.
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

The draws of release 1.1 (runs lane-05 and signoff-04) leave the same
mutants alive as the table. Where the RTL changed, their numbers and lines
moved: the lane's radix-3 gate enable is now mutant 5, the top's radix-3
bound mutant 17, and CORDIC 0's angle mutant points at line 592 of
``pnc_lane.sv``. Both draws
also took a mutant on the new SRAM clock gates, the gated clock inverted at a
macro's clock pin (lane 16, top 24), and the bench caught both in the
``registers`` and ``malformed`` runs.

In release 1.2 the lane's draws on the frozen, ECO and metal ECO RTL pass their
bars, with the same lane survivors (0, 5, 6 and control 104 and 107; runs
lane-06, eco-04 and metal-01). The top's draw on the metal ECO's RTL left
3, 17, 23, 25, 28 and control 102 alive, the survivors of the table, so the
metal top's mutation row is pending with the same argument as the frozen and
ECO tops' rows. Its mutants run took 377 s on the working build of commit
a3caccd.

The speed grade's levels run the bench at their own 0.888 ns period, and the
timed write bench too, in their configurations and in CI. The 1.125 GHz
lane's draw passes its bars with the lane's survivors (0, 5, 6 and control 104
and 107), and the 1.125 GHz top's draw, on the same RTL as the metal ECO top,
left 3, 17, 23, 25, 28 and control 102 alive, so its row is pending with the
same argument (runs speed-01 and speed-02).

The area revision runs the metal ECO design's RTL and benches unchanged, so
its draws are the metal ECO's. The area lane's draw caught 27 of 30 and 18
of 20 (run area-03), and the area top's left 3, 17, 23, 25, 28 and control 102
alive, 25 of 30 and 19 of 20, so its row is pending with the same argument
(run area-08). Its mutants run took 2,994 s beside other runs on the working
build.

Commit ee09193 gave each lane its own copy of ``ICI_COEF`` at the top, and the
top's draw on that RTL caught 24 of 30. The new survivor, mutant 20, inverts
bit 33 of ``lane_ici``, which is bit 1 of the real part of ``C_M1`` in lane 1's
copy (``pnc_top.sv`` line 152). The check inverts the register's output, which
also feeds the register's own hold path, so while the copy holds, the inverted
bit is loaded back at every edge and the bit toggles. Lane 1 therefore takes
the right value when its header reaches it an even number of cycles after the
route, and the wrong one after an odd number. A probe of the RTL counted 78
headers entering lane 1 in the main bench's twelve runs, 31 of them with
``ICI_COEF`` at 0xFD0503FA and the rest at 0, and each one's wait was even.
Only six waits in all were odd, in lanes 0, 2 and 3 during the
``backpressure`` runs, and the late write cases use lane 0 alone. The same bit
inverted at the lane's pin only, so that it does not toggle, fails the
``sizes`` and ``workload`` runs.

The lane taps cases (Timed register writes, Lane copies of ICI_COEF) give
every lane an odd wait. On a copy of the RTL with bit 33 inverted as the check
inverts it, both cases failed at the first beat of lane 1's second 192. On a
copy in which a run selects the change, each of the 128 bits of ``lane_ici``
was inverted in this way, inverted at the lane's pin only, stuck at 0 and stuck
at 1 in turn. All 512 changes failed at least one of the two cases, on the
frozen RTL at 0.941 ns and on the metal ECO RTL at 0.888 ns, and each stuck bit
failed the one case in which that bit holds the other value. The top's
mutation check then caught mutant 20 in the ``lane_taps_high`` run, and gave
25 of 30 and 19 of 20, with 2 proved equivalent (run taps-01). The survivors
are 3, 17, 23, 25, 28 and control 102, those of the table, so the top stays
one catch short of its bar with this draw. The check took 627 s with four
jobs. The draws of the other five tops were not run with these cases.
