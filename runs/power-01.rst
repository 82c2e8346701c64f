power-01: workload power breakdown of release 1.0
=================================================

``scripts/power_breakdown.py`` split the sign-off power check's results of
release 1.0 (the working build of signoff-03's layouts, lane-04 and pnc-08)
into their parts, at the typical corner on the workload. It read each level's
``instances.tsv``, the activity that the check used, the Liberty views and the
final netlist, and the parts added up to the check's ``power_mw`` within
0.0001 mW at both levels. The monitor run (``make power-monitor``) counted
each SRAM's enabled cycles by pass on the RTL, and its shares agree with the
activity's duty of ``ce_in`` within 0.01 points.

Lane, 87.90 mW:

==================================== ======== ===========
Part                                 Count    mW
==================================== ======== ===========
SRAM clock pins                      9        25.70
SRAM other pins and leakage                   1.31
fixed SRAM figures                   9        48.00
clock buffers, SRAM buffers, gates   353      2.63
registers behind a clock gate        4,930    1.93
registers loading through a mux      2,659    3.32
free registers                       808      1.27
combinational logic                  44,223   3.75
==================================== ======== ===========

Standard-cell leakage is 0.067 mW in all (RVT 0.005, LVT 0.014, SLVT 0.049);
the SRAMs' 1.160 mW is nearly all of the lane's leakage.

Each SRAM's clock pin draws 1.345 pJ on each edge whether or not the macro is
enabled, 2.856 mW a macro. A bank is enabled in 54.8% of the workload's cycles
and the twiddle SRAM in 51.7%:

=============================== ======= ======== ========
Pass                            Cycles  Banks    Twiddle
=============================== ======= ======== ========
reset and twiddle fill          716     0%       36%
load                            3,080   25%      0%
unload                          3,100   25%      0%
idle                            9,143   0%       0%
inverse, forward, de-spread     7,464   92.6%    96.0%
                                each
pilot                           152     21%      0%
estimate                        208     0%       0%
derotate                        1,692   45%      0%
ICI                             1,580   49%      0%
=============================== ======= ======== ========

Top, 459.39 mW: the four lanes at 87.90 mW each (351.61), the six reorder
SRAMs' fixed figures (84.00) and Liberty power (17.95, 17.14 of it at their
clock pins), clock network 2.03, registers 3.35 (2,427 of 3,706 loading through
a mux), logic 0.46. Each reorder SRAM is enabled in 2.43% of the cycles, 1.22%
reads and 1.22% writes.

Estimates from the breakdown:

* Gating each SRAM's clock by its enable saves the clock-pin power of the idle
  cycles: 11.70 mW a lane and 16.72 mW at the top's own SRAMs, 63.5 mW of the
  top's 459.4 with the four lanes.
* Clock gates for the registers that load through a multiplexer would save
  0.86 mW a lane on the 725 registers with one enable net (loading in 3.9% of
  the cycles on average), at least 1.39 mW more on 1,174 registers whose load
  share is bounded from several hold nets, and at least 1.33 mW at the top.
  760 lane and 1,215 top registers had no enable found.
* Threshold-voltage recovery can save at most the standard cells' leakage,
  0.067 mW a lane and 0.016 mW at the top.

The monitor run on the release 1.0 RTL ended with exit status 1: the
four-state simulator reported 64 errors of the lane's check "butterfly product
not 2 cycles after its operand". The ungated SRAM models give X after every
cycle without an access, the ICI canceller loads such X words into its
multiplier in idle cycles, and the check compares X. The bench's outputs
matched the model. On the gated RTL of release 1.1 the same run ends with
exit status 0 and no error.
