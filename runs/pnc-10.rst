pnc-10: the release 1.2 top, with its spare pool
================================================

The top was rebuilt from placement with its spare pool (specification, "Spare
cells") and with the views of the release 1.2 lane (lane-06). The pool was
first placed after the first global placement, among the registers as that
placement left them, and the stage stopped::

    spares: no free sites within reach of the registers near 68.06 85.43 um

A first global placement puts some registers over the lanes, where no row can
hold a cluster, and the greedy placement kept trying the same place. The pool
now goes in after legalization, on free sites, and the stage stops and names
the place if a cluster ever fails to reach the registers it was put for::

    spares: 3706 points to cover within 27 um
    spares: 25 clusters (0 added for gaps), 225 spare cells and 25 tie cells, farthest point 26.27 um from a whole cluster

The first run of the new top's figures failed the sign-off command's minimum
period at each lane's clock pin by 15.7 ps, because the lane's views still
timed gate inputs jointly (lane-06). With the views corrected, the
``--record`` run of ``signoff/pnc.toml`` on the figure checks (bench, size,
placement, routing, power, slack, constrained, exceptions, sdc, levels and
goals) passed them all, each lane counted with its own whole run.

============================== ================ ================
Figure                         pnc-09 (1.1)     pnc-10 (1.2)
============================== ================ ================
spare cells                    0                225
cells, fill and taps aside     19,306           19,311
setup slack, SS                +81.5 ps         +65.0 ps
hold slack, FF                 +9.1 ps          +14.5 ps
insertion, skew at SS          559.3, 78.0 ps   539.5, 57.8 ps
skew at FF                     48.4 ps          37.8 ps
workload power, TT             394.67 mW        395.85 mW
SLVT, all levels               8.8%             9.4%
============================== ================ ================

The top's setup slack fell by 16.5 ps and its hold rose by 5.4 ps with the new
lane views and a placement around the pool. Both stay well inside the limits,
and the worst setup path was not traced. The farthest top register lies
26.27 um from a whole cluster in the final layout, as at placement, so no
register moved beyond the 3 um margin. The whole run of the top is in
make signoff (signoff-05).
