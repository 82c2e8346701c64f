timing-04: the released layouts at 0.888 ns
===========================================

Before the 1.125 GHz speed grade was laid out, the released metal ECO lane
and the 2x2 top were timed at 0.888 ns on their extracted wires. The sign-off
command ran its timing checks on both with configurations of their own on the
1.125 GHz limits (``runs/timing-04/lane_metal_at_1125.toml`` and
``pnc_metal_at_1125.toml``, ``--only timing``)::

    FAIL  slack        35 of 36 items passed, 176 s
            fail setup/func/SS: -0.017161 ns (at least 0), u_lane_load.size_code[1]$_DFFE_PP_/QN to u_lane_load.gain_partial[23]$_DFFE_PP_/D; 22 of 17215 endpoints miss, by 0.09 ns in all
    FAIL  slack        41 of 42 items passed, 210 s
            fail min_period/func/SS: -0.017215 ns (at least 0), u_lane0/clk; 4 of 4 endpoints miss, by 0.06886 ns in all

The top's own paths meet, its worst at +24.3 ps (the register file's 32-bit
symbol counter). Its only failure is the lanes' minimum period, which the
lane's view carries from the lane's worst internal path. Parasitics,
electrical checks and corners passed on both.

``make endpoint-slacks`` then listed every setup endpoint below a bound, on
the lane alone with its port budgets (``ENDPOINT_LEVEL=lane``, below +20 ps)
and on the top flat with four copies of the lane (below +120 ps), and sorted
each into the first class that it matches::

    endpoint classes: 369 endpoints in build/timing_1125/metal/endpoints_lane.tsv, 80 changed registers
    other: u_lane_load                              1       8     -17.2  u_lane_load.gain_partial[23]$_DFFE_PP_/D <- u_lane_load.size_code[1]$_DFFE_PP_/QN
    ports                                           4      25     -11.5  u_lane_load.ici_taps[8]$_DFFE_PP_/D <- in_valid
    CORDIC stages                                   9     142     -10.4  u_cordic1.stage_x[259]$_DFF_P_/D <- u_cordic1.stage_vectoring[8]$_DFF_P_/QN
    other: u_phase_interpolator                     1       6      -5.7  u_phase_interpolator.difference_85[20]$_DFF_P_/D <- u_phase_interpolator.difference[5]$_DFF_P_/QN
    other: u_derotator                              1      22      -3.3  u_derotator.partial_high[149]$_DFFE_PP_/D <- u_cordic1.out_y[1]$_DFF_P_/QN
    other: u_ici_canceller                          3      90      -3.0  u_ici_canceller.side1[67]$_DFF_P_/D <- u_lane_load.ici_taps[26]$_DFFE_PP_/QN
    butterfly multiply                              3      74      -2.4  u_radix3_core.z1_q[30]$_DFF_P_/D <- u_radix3_core.difference_real_q[4]$_DFF_P_/QN
    ECO cones                                       0       1      16.5  u_phase_estimator.cordic_x[18]$_DFFE_PP_/D <- u_pilot_correlator.read_index[1]$_DFF_P_/QN
    endpoint classes: 22 failing endpoints in all

============================== ============= ============== =======================
Class                          Failing, lane Worst, lane ps Worst, flat top ps
============================== ============= ============== =======================
Load unit, gain sum            1             -17.2          -17.2
Ports of the lane              4             -11.5          meets (flat)
CORDIC stages                  9             -10.4          -10.4
Interpolator and derotator     2             -5.7           -5.7
ICI canceller                  3             -3.0           -3.0
Butterfly and radix-3          3             -2.4           -2.4
SRAM-launched                  0             above +20      above +120
Weighted pilot cones (ECO)     0             +16.5          +16.5
Top register file, scheduler   \-            \-             +24.3, +32.3
Top egress                     \-            \-             +49.1 (``out_ready``),
                                                            +85.4 (merge)
Top ingress                    \-            \-             +55.0 (``in_valid``)
Lane to top, top to lane       \-            \-             +113.6
============================== ============= ============== =======================

Flat, each lane path appears once in each of the four lanes (72 failing
endpoints), and the lane's port paths meet, because the top's own wiring
replaces the lane's 55% budgets. Every failing path lies inside the lane and
misses by at most 17.2 ps, under 2% of the period. No SRAM-launched path is
near failing. The classes, their causes and the plan that follows are in the
specification ("Speed grade at 1.125 GHz").

The endpoint tables rest on the typical-only SRAM views derated by 10%, and
the flat run reads the lanes' SRAMs with that derate set by the script, as
the flat timing check does. Hold was not classified, since both levels met
hold in the sign-off timing run at 0.888 ns.
