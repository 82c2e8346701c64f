lane-03: lane clock tree, routing and the first whole sign-off
==============================================================

The lane went from the placement of lane-02 through clock tree, routing and
GDS (flow of commit 890ad81). The SRAM clock pins were taken off the clock
net before the tree and hung on their own buffers two levels above the
register buffers, 39 to 47 ps ahead of the register mean, so that their
50 ps input hold is met with 7 hold buffers in front of 410 SRAM inputs.

================================ ========== ========== ==========
Stage                            setup SS   hold SS    hold FF
================================ ========== ========== ==========
placement                        -6.7       not timed  not timed
clock tree, repaired             +31.6      +20.8      +9.9
global route, repaired           +28.7      +25.5      +10.1
detailed route, extracted        +34.4      +20.2      +8.6
sign-off (lane_full_2)           +36.0      +22.0      +7.9
================================ ========== ========== ==========

Slack in ps, total negative slack 0 at every stage. 1,535 hold buffers in
all, mostly on scan inputs; the area plan counted about 800. Clock insertion
210 ps mean at SS, skew 30.6 ps.

The whole sign-off run ``lane_full_2`` passed 26 checks, among them gatesim,
equiv, rtl, crossings, placement, macros, grid, routing, power (87.9 mW), ir
(0.798% against 0.8%), drc (0 violations; 18,732 markers of rules that stock
blocks also break), lvs, slack, clocks, electrical, sdc and constrained. It
failed two:

* ``structure``: ``6 unread inputs not listed under [[allow]] what =
  "unread_input": in_data[48], in_data[49], in_data[50], in_data[53],
  in_data[54] and 1 more``. The lane frames by count and never reads FIRST,
  LAST, EOS, SLOT or the reserved bit; they are now listed with that reason.
  Not yet confirmed by a new run.
* ``record``: no row in ``runs/signoff.csv``; the run was not made with
  ``--record``.

An earlier run failed eight checks because each spare tie cell and its net
shared a name, which the netlist readers refuse. The spare script now names
the nets apart.

The kit has no GDS of the fakeram macros, so they stand as empty cells and
sign-off treats them as black boxes. Timing, power and drop that involve
them are estimates.
