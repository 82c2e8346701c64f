probe-01: lane load-to-load time, allocation latency and fill time
==================================================================

A short testbench of the top's RTL, outside the bench and not kept in the
repository, sent four one-allocation symbols of 768 subcarriers in slot 0
back to back, so that all four went to lane 0, with ``out_ready`` high and
random sample data. It ran in Verilator on the RTL of commit ee09193, whose
top samples the seed and ``ICI_COEF`` at the ``FIRST`` beat, for every pilot
pattern, and counted from the ``FIRST`` beat that lane 0 takes to the
next, from the last ingress beat of an allocation to its first egress beat,
and from the rise of ``rst_n`` to the rise of ``in_ready``.

===== ===== ============================= ============================== ==============
G     S     Lane load-to-load (cycles)    Last ingress to first egress   ``in_ready``
                                          beat (cycles)                  after ``rst_n``
===== ===== ============================= ============================== ==============
2     2     7,240 to 7,242                7,257                          603
2     4     7,244 to 7,246                7,261                          603
4     2     7,248 to 7,250                7,265                          603
4     4     7,256 to 7,258                7,273                          603
8     2     7,264 to 7,266                7,281                          603
8     4     7,280 to 7,282                7,297                          603
===== ===== ============================= ============================== ==============

The lane's first unload beat comes about 6,490 cycles after its last ingress
beat, and the reorder buffer sends an allocation only once it holds all of
it, about 775 cycles later. The first of the four allocations gives the
latency above, and the three behind it wait for the lane instead.

The model's bank schedule counts 7,251 cycles from load to load at 768
(``python3 model/bank_schedule.py``), 31 under the lane's count at G = 8 and
S = 4. The difference was not traced, and the specification now gives the
lane's figure, 182 cycles under the bound of 7,464. On the RTL of commit
03a7a28 the same probe gave the same load-to-load counts and fill time, and
latencies of 7,255 to 7,297 cycles. No other run checked these figures, and
the probe's testbench is part of no check.

The latency column holds the counts of the allocations behind the first,
which wait for lane 0. The first gives two cycles less (run probe-02).
