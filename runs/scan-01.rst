scan-01: scan_en timed in shift mode
====================================

Both shift modes held ``scan_en`` at 1 by case analysis, and the functional
modes at 0, so no path from ``scan_en`` to a scan flip-flop's SE pin or a
clock gate's test enable was timed in any mode. The shift constraints of the
lane, the top and the speed grade now leave ``scan_en`` free. The trials
below ran the sign-off command's timing groups (``--only slack`` and the
constraint checks) on a working build of the RTL of commit ee09193, with four
threads, before the clean build of signoff-09.

Lane
----

On the lane laid out by the unchanged flow, the freed enable missed hold at
every corner, on three SE pins next to the ``scan_en`` pin, whose clock comes
through the CORDIC's clock gate 35 ps after the reference register's::

    fail hold/shift/SS: -0.035735 ns (at least 0), scan_en to u_cordic1.stage_y[346]$_DFF_P_/SE; 3 of 25627 endpoints miss
    fail hold/shift/FF: -0.023971 ns (at least 0), scan_en to u_cordic1.stage_y[346]$_DFF_P_/SE; 3 of 25627 endpoints miss

The functional constraints hold ``scan_en`` at 0, so the flow's hold repair
never saw these paths. The clock tree stage now frees ``scan_en`` for its
hold repair (``unset_case_analysis``) and holds it at 0 again afterwards,
which added four buffers (838 against 834), and the lane then passed all 36
slack items. The route stage did the same at first, and there it cost the
lanes' setup after the incremental route: from global route to the repaired
route, setup at SS went from +20.9 to +14.9 ps in the lane and from +19.8 to
+1.4 ps in the 1.125 GHz lane, against +18.8 to +31.9 ps before. With the
route stage as it was, the 1.125 GHz lane repaired to +20.9 ps and extracted
at +20.4 ps, so only the clock tree stage frees ``scan_en``.

Top
---

``buffer_ports`` leaves out an input under case analysis, so ``scan_en`` had
no port buffer at the top, and the repair of limits drove the enable's tree
from the pin through about 200 um of wire. With the enable timed, the
sign-off command read 336.4 ps of slew at SS on ``rebuffer5144/A`` against
the 320 ps limit. The placement stage now inserts a BUFx4 at the pin
(``PNC_SCAN_ENABLE_BUFFER``), kept like the other port buffers, and the slew
ECO also handles a net that a port drives.

``scan_en`` serves the registers and clock gates of both clocks. Three forms
of the top's shift constraints were tried:

================================== ============================================================
Constraints                        Sign-off command
================================== ============================================================
budgets against ``clk`` and        exceptions: the two false paths match no path in any
``reg_clk``, a false path for each  mode; constrained: the crossings clk to reg_clk (93
launch into the other clock        endpoints) and reg_clk to clk (3,713) have no bound
budget against ``clk`` alone       setup/shift/SS -817.9 ps into ``u_bridge.write_data[31]``/SE:
                                   the crossing bound of one clk period counts the 376 ps
                                   input delay and the reference register's 523 ps latency
budgets against both clocks, every slack, constrained, exceptions and sdc pass
path from ``scan_en`` bounded by
10 ns, one shift period
================================== ============================================================

The last form stands. The sign-off configurations of the tops allow a bound
of one shift period (``max_delay_ns``). The clock tree stage also gives
``scan_en`` its 0 ps minimum delay against ``reg_clk`` while it is free, so
that the reg_clk chain's enables get hold repair too: the column top had
missed by 2.4 ps at FF into ``u_bridge.write_data[18]``/SE in flat timing
without it.

Route reserve
-------------

The top's global route left one gcell edge of the east column at its
capacity, both on the unchanged RTL and on ee09193, at x = 425 to 428 um and
y = 155 to 178 um, where the vertical nets of the shared reorder pin channel
pass between the two macro rows::

    violation type: Vertical congestion
        comment: capacity:31 usage:31 congestion:1
        bbox = (425.2200, 177.2700) - (425.7900, 177.8400) on Layer -

The flow stops before detailed routing on any such edge. With 12% of the
tracks of M2 to M6 kept in reserve, against 15%, the top routed with no
overflow and no router violation, and its extracted setup read +50.3 ps.

Register bridge enables
-----------------------

With ``scan_en`` free and given its ``reg_clk`` budget in the clock tree
stage, the enables of the register bridge still kept only +0.1 ps of hold at
FF in the area top and +1.3 ps in the 2x2 top in flat timing, and the route
stage's repair had stopped short on them::

    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    final |      14 |       8 |            0 |    +0.0% |   1.695 |   0.000 | u_bridge.write_data\[31\]$_DFFE_PP_/SE

Under the functional constraints the ``clk`` launch of ``scan_en`` into the
``reg_clk`` registers is a crossing bounded by one clk period, which it
misses by some 800 ps, so the repair would add no delay to those paths.
While ``scan_en`` is free, both stages now give its paths the shift mode's
bound of 10 ns, and the route stage repairs the hold of the paths from the
ports once more, with every register-launched path set false for hold in
that repair alone. Flat hold at FF from ``scan_en`` then read +28.9 ps in the
2x2 top and +28.0 ps in the area top.

Area top's clock skew
---------------------

The area lane laid out again spread its registers over 51 ps after its clock
pin (200.8 to 251.6 ps), against 38 ps in the production lane, and with the
production top's SRAM lead of 30 ps the area top's clock report failed::

    clock report: slow earliest 477.7 ps at u_reorder.u_sram0.u_macro/clk
    clock report: slow latest 579.5 ps at u_lane2/u_twiddle_store.data_q[28]$_DFF_P_/CLK
    clock report: slow skew 101.8 ps over 34771 sinks against 100 ps, BROKEN

With a lead of 20 ps in the area top's settings the skew at SS read 76.2 ps.

Speed grade's egress path
-------------------------

Flat timing of the speed grade at 0.888 ns read -15.4 ps on 34 endpoints,
from ``out_ready`` through six hold buffers into the reorder reader's skid
registers, where the top's own extraction had read +11.1 ps. The speed
grade's top now takes the area top's delay stages on ``in_data`` and
``out_ready``, and its flat setup read +23.6 ps.

=============================== ============== ==============
Flat timing, working build      Before         After
=============================== ============== ==============
2x2 top, setup SS               +16.4 ps       +30.1 ps
2x2 top, hold FF, ``scan_en``   +1.3 ps        +28.9 ps
speed grade, setup SS           -15.4 ps       +23.6 ps
area top, setup SS              +11.0 ps       +32.7 ps
area top, hold FF, ``scan_en``  +0.1 ps        +28.0 ps
=============================== ============== ==============

What was not run here: the whole sign-off of any level, which signoff-09
gives.
