pnc-03: top clock tree, routing and GDS
=======================================

The top went from the placement of pnc-02 through clock tree, routing and
GDS (commit 8449f65), with the lane's views written from its final database
with propagated clocks and its extracted parasitics, one corner a session.

The clk trunk is five BUFx16f over 352 um from the southwest pin to a split
at (197.08, 159.03) um, then two buffers on each 94.5 um branch to the lane
clock pins. The top's registers, the branches behind its four clock gates
and the reorder SRAMs were padded to the lanes' arrival on global routes.

================================ ========== ==========
Stage                            setup SS   hold FF
================================ ========== ==========
placement                        +59.4
clock tree, repaired             +8.2       +10.0
detailed route, extracted        +51.3      +8.6
sign-off slack (pnc_timing_3)    +52.7      +10.8
================================ ========== ==========

Across both levels, from ``scripts/clock_report.py`` on the extracted top and
the lane's own arrivals: latest sink 517.8 ps at SS (limit 595), spread
78.7 ps (limit 100); at FF 335.8 ps and 47.4 ps. The first trees failed that
report at 728.9 ps, then with 109 and 100.2 ps of spread, before the pads
were set on global routes.

The first timing run failed ``electrical`` on ``port_buffers``: 36 ports met
logic with no buffer. Ports are now buffered after placement and kept under
dont_touch; ``pnc_timing_3`` passed slack (42 of 42), electrical (13 of 13)
and clocks (16 of 16).

Not run on the top: a whole sign-off, drc, lvs, ir, flat timing on the final
netlists. Global routing uses an adjustment of 0.15 because the SRAM pin
channels overflowed by one track at 0.2 and 0.25.
