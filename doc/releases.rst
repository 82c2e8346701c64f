Release notes
=============

Each release is named by its commit. To rebuild a release, check out its
commit in a clean clone and run ``make signoff``, which rebuilds every level
from an empty ``build/``, the ECO included, runs the sign-off command on all
four levels and every check of the project's own, and collects the hand-off
views. For release 1.0::

    git checkout d6bd5b6
    make signoff

================ ========= =====================================================
Release          Commit    Verdicts of ``make signoff`` from a clean checkout
================ ========= =====================================================
1.0              d6bd5b6   ``lane`` and ``lane_eco`` SIGNOFF PASS, ``pnc`` and
                           ``pnc_eco`` SIGNOFF OPEN on the mutation check alone
                           (run signoff-03)
1.1              c34e067   ``lane`` and ``lane_eco`` SIGNOFF PASS, ``pnc`` and
                           ``pnc_eco`` SIGNOFF OPEN on the mutation check alone
                           (run signoff-04)
================ ========= =====================================================

Release 1.1
-----------

Release 1.1 has the function, the frozen design's outline and pins and the ECO
of release 1.0, at lower workload power.

* Each SRAM is clocked through a clock gate of its own, enabled by the
  macro's enable (specification, "SRAM clock gating"). The plan was reviewed
  before the RTL changed (design review, "Clock gating review").
* Workload power at the typical corner fell from 87.90 to 75.95 mW a lane and
  from 459.39 to 394.67 mW for the top with its lanes (runs power-01 and
  power-02), against the goal of 8% below release 1.0.
* ``make lane-power-breakdown`` and ``make pnc-power-breakdown`` split each
  level's workload power into its parts (specification, "Power").
* The top's slew ECO searches for slow nets with ``scan_en`` free, so that it
  also buffers the branches of ``scan_en`` that feed clock gates (run pnc-09).
* The lane keeps the core of release 1.0 (176.796 x 115.560 um), because the
  starting utilization in it, 53.69%, is within half a point of 54%. The die
  is unchanged.
* The frozen and the ECO lane are extracted by OpenROAD with the platform's
  via resistances, whose SPEF equals the sign-off's. The layout tool's own
  extraction had cost the ECO's weighted sum 16 ps in flat timing.
* Every library is named once in sub-makes. Before, every sub-make of ``make
  signoff``, the hand-off SDC step among them, read the LVT and SLVT libraries
  twice.
* Flat timing times each gate's inputs one at a time, as the sign-off
  command's timer does. The layout tool's default joint input timing had
  given the four identical lanes different delays, and a setup failure of
  -7.0 ps in two of them (run flat-01).
* The scan check holds every clock gate's test enable on ``scan_en``, flat
  timing fails on a register or SRAM clock pin without a clock, and a bench
  run with every SRAM's held word scrambled between accesses makes a late
  reader fail. The sign-off command plants two faults on every whole run, a
  gate's test enable off ``scan_en`` and an SRAM clock pin beyond the
  insertion cap.
* The ECO's patch is carried to the new lines of ``pnc_lane.sv``, unchanged in
  function, and the ECO lands again on the release 1.1 lane by its scripted
  stage.

Release 1.0
-----------

Release 1.0 is the frozen design and the weighted pilot correlation ECO,
signed off at both lanes and open at both tops on the mutation check alone
(25 of 30 mutants caught against a bar of 26). Its figures are in run
signoff-03 and its release runs in release-01.
