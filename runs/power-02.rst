power-02: workload power breakdown of release 1.1
=================================================

``make lane-power-breakdown`` and ``make pnc-power-breakdown`` split the
sign-off power check's results of release 1.1 (lane-05 and pnc-09) into their
parts, at the typical corner on the workload, as in power-01. The parts added
up to the check's ``power_mw`` within 0.0001 mW at both levels, and the monitor
run on the gated RTL ended with exit status 0 and no error.

Lane, 75.95 mW against 87.90 mW in release 1.0:

==================================== ======== =========== ===========
Part                                 Count    1.0, mW     1.1, mW
==================================== ======== =========== ===========
SRAM clock pins                      9        25.70       14.00
SRAM other pins and leakage                   1.31        1.31
fixed SRAM figures                   9        48.00       48.00
clock buffers, SRAM buffers, gates   359      2.63        2.49
registers behind a clock gate        4,930    1.93        1.91
registers loading through a mux      2,659    3.32        3.32
free registers                       808      1.27        1.27
combinational logic                  43,107   3.75        3.65
==================================== ======== =========== ===========

Each SRAM's clock pin now toggles only in the cycles in which the macro is
enabled, 54.8% for a bank and 51.7% for the twiddle SRAM, so the clock pins
draw 1.56 mW a bank and 1.48 mW for the twiddle SRAM in place of 2.86 mW. The
nine SRAM gates draw 0.013 mW together. Combinational power fell by 0.10 mW,
with 680 fewer synthesized cells (lane-05). Standard-cell leakage is 0.060 mW
(RVT 0.005, LVT 0.013, SLVT 0.043). The counts in both tables are release 1.1's.

Top, 394.67 mW against 459.39 mW:

==================================== ======== =========== ===========
Part                                 Count    1.0, mW     1.1, mW
==================================== ======== =========== ===========
four lanes, each at its own run      4        351.61      303.79
fixed reorder SRAM figures           6        84.00       84.00
reorder SRAM Liberty power           6        17.95       1.21
clock buffers, SRAM buffers, gates   240      2.03        1.89
registers                            3,706    3.35        3.35
combinational logic                  15,350   0.46        0.43
==================================== ======== =========== ===========

Each reorder SRAM is enabled in 2.43% of the cycles, and its clock pin draws
0.070 mW in place of 2.86 mW.

The breakdown's estimates for what is left:

* SRAM clock gating: 0.00 mW at both levels, since every SRAM clock pin now
  toggles only in its enabled cycles (the estimate now counts a pin's toggle
  rate against a free register's).
* Clock gates for the registers that load through a multiplexer: 0.84 mW a
  lane where one enable net was found and at least 1.41 mW more where several
  were, over 29 enable nets, and at least 1.36 mW at the top. 752 lane and
  1,214 top registers had no enable found. These gates are not built (the
  specification's Power section gives the reason).
* Threshold-voltage recovery: at most the standard cells' leakage, 0.060 mW
  a lane and 0.017 mW at the top.

Both levels meet their power goals: the lane is 13.6% and the top 14.1% below
release 1.0, against the 8% asked for.
