eco-03: the ECO on the release 1.1 lane
=======================================

The weighted pilot correlation ECO was landed again on the lane of release
1.1 (lane-05) by its scripted stage, unchanged but for the patch, which was
carried to the new line numbers of ``pnc_lane.sv`` with the same function.
The patched copy of the RTL synthesized to 49,529 cells against 47,718 for
the frozen lane. The proof on both synthesized netlists found the same 48
registers with a new next state as in release 1.0 (eco-01)::

    eco: 17281 points proved equal by sweeping, 48 left
    eco: 48 points changed on 48 cells, 0 unproved, 0 cells on one side only, 0 pins unmatched, 0 of another flop type
    eco: cones of 48 registers hold 776 cells and 823 nets, from 359 register leaves
    eco: 32 spares used, 744 new cells

As in eco-01, the cones as synthesized missed setup at global route (-708.7
ps), and one round of repair on the changed cones met it (+20.1 ps). The
router left no violation. The outline, the 179 pins and their order and the
nine SRAMs are unchanged, and the LEF has the same pins, shapes and
obstructions::

    eco compare: without fill and taps: 51872 before, 52664 after; added 1021, removed 229, resized 0, moved 0; moved and removed 0.441%, unmoved 99.559%
    eco compare: result: PASS

The equivalence checker proved the ECO's final netlist equal to the patched
RTL (EQUIVALENT, exit 0). The whole run of ``signoff/lane_eco.toml`` with
``--record`` on the working build of commit bb8b4f6, with the goal of commit
dc65047, passed::

    PASS  frozen       5 of 5 items passed, 122 s
    PASS  slack        36 of 36 items passed, 128 s
    PASS  rtl          7 of 7 items passed, 701 s
    PASS  ir           2 of 2 items passed, 725 s
    PASS  mutants      2 of 2 items passed, 934 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS lane_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The ``rtl`` check's proof was not complete: 861 of 25,686 compare points
rest on 20,000 random cycles, as in release 1.0. The equivalence checker's
proof covers the whole netlist. Lines and branches are 99.2% and 99.1%
covered, 27 of 30 mutants are caught, and the static drop is 0.670%, as in
the frozen lane.

============================== ================ ================
Figure                         eco-01 (1.0)     eco-03 (1.1)
============================== ================ ================
synthesized cells              49,259           49,529
cells, fill and taps aside     53,715           52,664
moved and removed              0.43%            0.441%
setup slack, SS                +33.0 ps         +28.2 ps
hold slack, FF                 +7.8 ps          +9.0 ps
workload power, TT             87.91 mW         75.96 mW
flat timing, setup and hold    +18.4, +8.5 ps   +28.2, +5.0 ps
weighted sum in flat timing    +18.4 ps         +44.5 ps
============================== ================ ================

The synthesized count of the ECO lane rose by 270 cells, while the frozen
lane's fell by 680 (lane-05). It stays 471 cells under the locked ceiling of
50,000. No cause was traced beyond the synthesis mapping.

The top with the ECO lane
-------------------------

The top's own layout is that of pnc-09. ``make pnc-eco`` streamed it with the
ECO lane's GDS and wrote its views with the ECO lane's LEF and Liberty in all
four instances. Its clock report gave 559.4 ps of insertion and 77.8 ps of
skew at the slow corner. The run of ``signoff/pnc_eco.toml`` with ``--record``
on the checks that give its figures (bench, size, placement, routing, power,
slack, constrained, exceptions, sdc and levels) passed them all: setup
+81.5 ps, hold +9.1 ps, and 394.73 mW of workload power, each lane counted
with the ECO lane's 75.96 mW. The whole run is in signoff-04.

A first such run without ``levels``, and before the ECO lane had a passing
whole run, counted each lane with its Liberty view alone and recorded
90.88 mW. That figure was replaced by the run above.

Flat timing loss of release 1.0
-------------------------------

In release 1.0 the ECO's new sum, ``u_pilot_correlator.read_index[2]`` to
``u_phase_estimator.cordic_y[13]``, read +18.4 ps in all four lanes in flat
timing and +34.8 ps in the ECO lane's own sign-off run. A loss that was equal
in every placement pointed at the lane's parasitics, not at the top's clock.
Stage by stage, the clock arrivals at launch and capture and the slew at the
lane's clock pin agreed within 2 ps. The difference lay in the ECO's net
delays: the layout tool's own extraction of the ECO lane, which the flat
timing read, had 53,209 fF of wire capacitance against 48,463 fF in the
sign-off command's extraction of the same layout, 9.8% more. With OpenROAD's
extraction of that layout in place of the tool's, the path read +34.4 ps in
flat timing. The final stages of the frozen and the ECO lane now extract in
OpenROAD with the platform's via resistances (``flow/lane/extract.tcl``).

On release 1.1 the ECO's sum is +44.5 ps in every lane in flat timing, and
the worst flat setup path lies in the radix-3 core, at +28.2 ps, as with the
frozen lane (run flat-01).
