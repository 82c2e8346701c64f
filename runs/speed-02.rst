speed-02: the 1.125 GHz top
===========================

The speed grade's top (level ``pnc_1125``) is the 2x2 top's RTL, synthesized
at 0.888 ns, laid out by the top's own stages around four copies of the
1.125 GHz lane's views (speed-01), with the settings of
``flow/pnc_1125/config.mk``. Synthesis gave 13,947 cells against 13,969 at
0.941 ns. ``in_valid`` and ``in_ready`` stand between ``in_data[31]`` and
``in_data[32]``, at 161.05 and 159.18 um from the south edge, where the
released tops have them at the north end of the ingress pins.

The first layout kept the 2x2 top's 10 um channels, in a die of 456.030 by
286.200 um. It routed with no overflow and no router violation, at +34.7 ps
of setup and +12.3 ps of hold at its final stage, and flat timing passed at
+30.4 and +9.2 ps. Its whole sign-off run failed the static drop::

    FAIL  ir           1 of 2 items passed, 773 s
            fail drop/VSS: 1.693 % (at most 1.2), 11.9 mV at u_lane3 (294, 225.747)

The drop lies in the middle of the east lanes. The top's M7 straps keep the
lanes' 5.4 um supply pin pitch, and a VSS and VDD pair crosses the middle of
the west lanes, where the drop analysis takes each lane's current. With the
released lane, 178.956 um wide, and a 10.044 um channel, the east lanes stand
exactly 189.0 um, 35 pitches, further east, so the pairs cross their middle
too. The speed grade's lane is 1.620 um wider, and the east lanes' middle fell
1.62 um from its pair, so their current ran that far along the lanes'
0.288 um M6 pins. ``PNC_LANE_COLUMN_STEP`` now narrows the channel between
the lane columns to whole strap pitches, 8.42 um.

The second layout then overflowed one gcell edge of the central channel after
the repair on global routes, where the east lanes' ingress pins meet the
egress nets of the west lanes that pass them::

    violation type: Horizontal congestion
    comment: capacity:20 usage:21 congestion:1
    bbox = (222.3000, 159.0300) - (222.8700, 159.6000) on Layer -

The central channel takes one more row, 10.53 um, in a die of 454.410 by
286.470 um (1.586:1, 130,175 um2). The third layout routed with no overflow
and no router violation.

=========================== ========== ========== ========== ==========
Stage, third layout         Setup SS   Hold SS    Setup FF   Hold FF
=========================== ========== ========== ========== ==========
placement, estimated wires  +62.6      \-         \-         \-
clock tree (799 hold        -14.7      +37.8      +158.8     +15.0
buffers)
global route, repaired      +16.6      +37.3      +192.2     +15.0
routed, extracted           +19.0      +39.0      +192.6     +14.2
final, extracted            +19.0      +39.0      +192.6     +14.2
=========================== ========== ========== ========== ==========

The stages' worst path is ``scan_out[15]``, an output that the layout tool
reads 26 to 49 ps worse than the sign-off timer (timing-03). Flat timing with
four copies of the lane passed at +5.4 ps of setup and +9.2 ps of hold. Its
worst path runs from ``out_ready`` into the egress skid buffer's registers,
through four hold buffers at the port (161 ps at SS) that the hold repair put
there for the port's minimum input delay of 0 ps, the same cause that timing-05
found on ``in_valid``. The sign-off timer, which times the top with the lane's
view, reads the top at +33.4 ps (speed-03). The move of ``in_valid`` did not
raise its slack: its path reads +49.5 ps flat in the first layout, against
+55.0 ps in the released top at 0.888 ns, and is set by the gates and hold
buffers in front of each skid register, not by its wire.

The clock report passed (insertion 554.3 ps and skew 69.0 ps at SS, skew
43.6 ps at FF), and so did the targets check (channels 8.40 and 10.53 um,
SLVT 3.4% at the top and 10.6% over all levels, every register within
26.54 um of a spare cluster), the scan shift and four-state reset checks of
both levels. The third layout's whole sign-off run is in speed-03.
