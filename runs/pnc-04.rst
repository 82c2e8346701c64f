pnc-04: first whole sign-off run of the top
===========================================

The top of commit b21bb46 was rebuilt from synthesis on the rebuilt lane and
run whole through the sign-off command (``pnc_try1``). It failed six checks.
Timing and every other layout check passed: setup +52.7 ps at SS, hold
+10.8 ps at FF, 459.4 mW, clocks, electrical, routing, grid and macros.

Failing lines
-------------

::

    FAIL  structure  unread_input: csr_addr[0], csr_addr[1]
    FAIL  gatesim    0 of 24: fft_sequencer.sv:375: Assertion failed in
                     pnc_tb.dut.u_u_lane0.u_fft_sequencer: transform write not 7 edges after its read
    ERROR mutants    the bench did not start: prlimit: failed to execute .../test=backpressure,seed=1.sh:
                     Text file busy
    FAIL  lvs        u_lane2 (pnc_lane) is not at its place in the GDS, only the GDS has a pnc_lane at
                     13.104 164.160 um
    FAIL  drc        60 rules, all inside the overlap of the north and south lanes
    FAIL  ir         drop/VDD: 3.65 % (at most 1.2), 25.5 mV at u_lane3
                     drop/VSS: 3.38 % (at most 1.2), 23.7 mV at u_lane1

Diagnosis and fixes
-------------------

``lvs`` and ``drc``. The GDS reader takes a relative LEF path from the DEF's
folder, so the stream of the top lost the lane's LEF with a warning only.
Without an outline, it mirrored the two north lanes about their origin and laid
them on the south lanes, which broke every front-end rule in the overlap. One
stream script now serves both levels, passes full paths and fails on a placed
cell with no LEF macro.

``gatesim``. The gate-level runs start every register at random values. The
lane's assertions were guarded only by its internal reset, itself random
before the first edge, and the pipeline-depth check fired at time 0. Each
module with assertions now counts four cycles of reset before its checks
apply. Only the assertions read the counter, and the lane's synthesized
netlist is byte for byte unchanged.

``structure``. Registers are 32-bit words at byte addresses, and the two low
address bits select nothing. They are now listed under ``[[allow]]``.

``ir``. The command counts each lane with the 87.9 mW of its own workload
run. It draws that current at the middle of each of the lane's 21 M6 supply
pins on a net, about 6 mA a pin, and the top's M7 straps stood 10.8 um apart.
The lane columns are 188.98 um apart, 17.5 such pitches, so the west lanes
had a strap 0.5 um from the middle of their pins and the east lanes none
within 5 um. The east lanes dropped 3.65%, the west ones 1.8%. M7, M8 and M9
now keep the lanes' own pin pitch of 5.4 um, which puts both columns at the
same place on the grid. The denser M7 then overflowed global routing by one
track at three edges in the shared pin channel of the south reorder SRAMs,
and that channel was widened from 7.56 to 8.64 um.

``mutants``. The command's own bench script was still open when it started
it. The run is repeated in the next whole run.
