timing-06: the 1.125 GHz top at the absolute port budgets
=========================================================

The speed grade's limits give the ingress input delay and the egress output
delay as the same shares of the period as the requirements' 376 and 470 ps,
so 355 and 444 ps at 0.888 ns. The review of the plan (design review, "Speed
grade review", S1) asked what the layout gives at the absolute 376 and
470 ps. The final layout of speed-02 was timed with copies of the speed
grade's constraints in which only these delays changed, written by::

    for mode in func shift; do
      sed -e 's/-max 355/-max 376/; s/-max 444/-max 470/' constraints/pnc_1125_$mode.sdc \
        > build/timing_1125/pnc_1125_absolute_$mode.sdc
    done

once by the sign-off command's timing checks with its own configuration
(``runs/timing-06/pnc_1125_at_376_470.toml``, ``--only timing``), which times
the top with the lane's views, and once flat with four copies of the lane
(``make flat-timing`` with ``FLAT_CONSTRAINTS`` naming the copies)::

    PASS  slack        42 of 42 items passed, 246 s
    figures: period_ns=0.888 setup_slack_ns=0.012364 hold_slack_ns=0.012317 ...
    flat: func setup at slow: worst -15.6 ps, total -84.4 ps, 10 failing endpoints
    flat: func hold at fast: worst +9.2 ps, total 0.0 ps, 0 failing endpoints

====================== ====================== ======================
Reading                355 and 444 ps         376 and 470 ps
====================== ====================== ======================
sign-off, setup SS     +33.4                  +12.4
flat, setup SS         +5.4                   -15.6 (10 endpoints)
flat, hold FF          +9.2                   +9.2
====================== ====================== ======================

Flat, nine of the ten failing endpoints are registers of the egress skid
buffer behind ``out_ready`` (``u_reorder.u_reader.u_output.skid_data[60]`` at
-15.6 ps), and the tenth is an ingress skid register at -0.7 ps. The path
from ``out_ready`` passes four hold buffers at the port (161 ps at SS). The
port's minimum input delay of 0 ps counts from the mean clock arrival, which
the early derate moves ahead of the capturing registers at FF, so the hold
repair buffers the port. The flat reading also sets the mean arrival over the
lanes' registers, which the sign-off command's reading, with the lane's view,
does not see, and which lie about 14 ps later at SS than the top's own.

At its locked limits the speed grade meets both readings. At the absolute
budgets it would miss by 15.6 ps in the flat reading, on ``out_ready``, and
meet in the sign-off command's.
