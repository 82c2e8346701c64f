pnc-08: the flow's parasitics against the sign-off's, and the clock margins
===========================================================================

pnc-07 left 2.1 ps of the 100 ps skew across both levels, +3.2 ps of hold at
the top and +3.4 ps of hold in flat timing, and its slew ECO guarded at 250 ps
of the 320 ps limit because the flow's timer had read long nets faster than
the sign-off timer. This run (commit 0c2ff07) finds both causes in the
parasitics and fixes them at the top only. The lane is unchanged.

Parasitics
----------

The routed top of pnc-07 was timed three ways in one session of the layout
tool: on the flow's own extraction, on the sign-off command's extraction, and
on the estimates from a fresh global route that the route stage repairs on.

================================== ============ ============ ====================
Long nets against the sign-off's    median       5% to 95%    worst
extraction, worst slew at a load
================================== ============ ============ ====================
flow's extraction, 2,951 nets       +2.5%        -4.5% to     -29% (net427, 74.4
over 40 um                                       +11.0%       against 105.4 ps)
global-route estimates, 1,932       +10.2%       -11.6% to    -50% (net4027, 51.0
nets over 60 um                                  +49.4%       against 101.1 ps)
OpenROAD's extraction with the      0            0            0 (no net differs
platform's via resistances                                    in R or C)
================================== ============ ============ ====================

The flow's extraction has the same totals as the sign-off's (resistance 1.4%
lower, capacitance within 7%), but builds finer resistor networks, and on the
long M7 nets that cross the lanes the timer then reads slews up to 29% low.
Its ``-max_res`` setting changed nothing. OpenROAD's extraction with the
platform's via resistances gives the sign-off's SPEF exactly, so the route,
ECO and final stages now extract with it (``flow/pnc/extract.tcl``). The
slew ECO then reads what the sign-off timer reads, and its guard rose from
250 to 310 ps. It found no net above 310 ps, and the sign-off run's worst slew
is 296.5 ps at ``u_lane3/scan_en``.

For the estimates, a least-squares fit of each net's extracted resistance
(vias taken off at the platform's values) and capacitance to its routed
length per layer gives these values (``scripts/fit_layer_rc.py``, 4,998 nets
over 20 um):

====== ================ ================ ================ ================
Layer  R fitted, ohm/um R platform       C fitted, fF/um  C platform
====== ================ ================ ================ ================
M2     30.2             46.2             0.149            0.185
M3     31.7             36.3             0.167            0.154
M4     18.3             20.3             0.149            0.189
M5     19.1             19.3             0.170            0.172
M6     12.0             11.9             0.176            0.176
M7     12.6             12.5             0.168            0.147
====== ================ ================ ================ ================

The fit's median error is 0.4% in resistance and 16.8% in capacitance, whose
coupling depends on each net's neighbours. The clock tree stage and the repairs
now estimate with these values (``flow/pnc/layer_rc.tcl``). On the clock tree
of pnc-07 they moved the estimated arrivals of the top's registers, its SRAMs
and the lanes' registers to within 11 ps of the extracted spread between those
groups, from 26 ps with the platform's values. The tree stage pads groups to
equal arrivals by those estimates, so its pads now land near the real spread.

Clock margins
-------------

The earliest sinks of pnc-07 were the reorder SRAMs, which lead the top's
registers by 40 ps for their inputs' hold, and the latest were lane
registers behind the later lane clock pins. The lead is now 30 ps, and the
hold repair keeps 15 ps (was 10), because the estimates at repair read the
``reg_clk`` ports' hold 7 ps better than the extraction did.

================================ =========================== ===========================
Sinks at SS, ps                  pnc-07: earliest, mean,     pnc-08: earliest, mean,
                                 latest                      latest
================================ =========================== ===========================
lane clock pins                  315.7 to 319.1              297.7 to 301.0
top registers (3,611)            478.7, 494.9, 509.9         469.0, 486.3, 512.5
top SRAMs (6)                    450.8, 455.3, 458.9         459.4, 463.7, 467.0
lane registers, u_lane0          515.9, 530.0, 548.6         494.6, 508.7, 527.2
lane registers, u_lane3          512.7, 526.8, 545.4         497.9, 512.0, 530.5
lane SRAMs                       479.9 to 490.6              461.8 to 472.6
insertion, skew                  548.6, 97.9                 530.5, 71.1
skew at FF                       57.1                        48.0
================================ =========================== ===========================

At SS the early end is still a reorder SRAM (``u_sram0``) and the late end a
lane register (``u_lane3`` bank address), now 28.9 ps inside the limit. At FF
the early end is a top register (``u_lane1_ingress.skid_data[12]``).

Sign-off
--------

The whole run with ``--record`` (``pnc``, commit 0c2ff07 with the bench of
commit 790f02b) gave SIGNOFF OPEN with 28 checks passed and only the mutation
check open::

    PASS  slack        42 of 42 items passed
    PASS  clocks       16 of 16 items passed
    PASS  electrical   13 of 13 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    OPEN  mutants      1 of 2 items passed
    SIGNOFF OPEN pnc (not signed off): 28 passed; open: mutants

================================= ================ ================
Figure                            pnc-07           pnc-08
================================= ================ ================
setup slack, SS                   +49.0 ps         +68.6 ps
hold slack, FF                    +3.2 ps          +11.8 ps
mean clock arrival, SS and FF     475.7, 306.2 ps  453.6, 293.6 ps
worst slew                        219.3 ps         296.5 ps
static drop, worst rail           1.02%            1.02%
flat timing, setup and hold       +11.7, +3.4 ps   +36.7, +8.6 ps
skew across both levels, SS       97.9 ps          71.1 ps
================================= ================ ================

The worst hold path at FF is still a ``reg_clk`` port, ``csr_wdata[2]`` into
the register bridge. In flat timing the worst hold path now lies inside the
lanes (+8.6 ps, a CORDIC scan path), as in the lane's own sign-off.
