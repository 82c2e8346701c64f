Release notes
=============

Each release is named by its commit. To rebuild a release, check out its
commit in a clean clone and run ``make signoff``, which rebuilds every level
from an empty ``build/``, both ECO designs included, runs the sign-off command
on every level and every check of the project's own, and collects the
hand-off views. Releases 1.0 and 1.1 have four levels, release 1.2 six,
release 1.3 seven, release 1.4 nine and releases 1.5 and 1.6 eleven. For release 1.0::

    git checkout d6bd5b6
    make signoff

================ ============ =====================================================
Release          Commit       Verdicts of ``make signoff`` from a clean checkout
================ ============ =====================================================
1.6              c7035c9      the five lanes SIGNOFF PASS, the six tops SIGNOFF
                              OPEN on the mutation check, ``pnc_metal`` also on
                              the frozen check, and ``pnc_1125`` FAIL on the
                              record check as well, OPEN when run again with
                              its record renewed (run signoff-10)
1.5              14e9ba3      ``lane``, ``lane_eco``, ``lane_metal``, ``lane_1125``
                              and ``lane_area`` SIGNOFF PASS, the tops judged
                              SIGNOFF OPEN on the mutation check (run signoff-08,
                              ``pnc_1125`` not judged)
1.4              a29ae0d      ``lane``, ``lane_eco``, ``lane_metal`` and
                              ``lane_1125`` SIGNOFF PASS, the five tops SIGNOFF
                              OPEN on the mutation check, and ``pnc_metal`` also
                              on the frozen check (run signoff-07)
1.3              cc09c88      ``lane``, ``lane_eco`` and ``lane_metal`` SIGNOFF PASS,
                              the four tops SIGNOFF OPEN on the mutation check, and
                              ``pnc_metal`` also on the frozen check (run signoff-06)
1.2              75405d1      ``lane``, ``lane_eco`` and ``lane_metal`` SIGNOFF PASS,
                              the three tops SIGNOFF OPEN on the mutation check, and
                              ``pnc_metal`` also on the frozen check (run signoff-05)
1.1              c34e067      ``lane`` and ``lane_eco`` SIGNOFF PASS, ``pnc`` and
                              ``pnc_eco`` SIGNOFF OPEN on the mutation check alone
                              (run signoff-04)
1.0              d6bd5b6      ``lane`` and ``lane_eco`` SIGNOFF PASS, ``pnc`` and
                              ``pnc_eco`` SIGNOFF OPEN on the mutation check alone
                              (run signoff-03)
================ ============ =====================================================

Release 1.6
-----------

Release 1.6 is commit c7035c9. It mends the top's sampling of the pilot seed
and ``ICI_COEF``, times ``scan_en`` in shift mode and flat hold at SS, and
corrects the interface description and the specification where they
differed from the design. The top's RTL changed, and every level is laid
out anew. The design is that of commit 720a286, and the later commits renew
the sign-off record and the documents. Releases 1.0 to 1.5 stay buildable
from their commits.

Verdicts
~~~~~~~~

One ``make signoff`` from a clean checkout of c7035c9 (run signoff-10)
rebuilt all eleven levels, three steps at a time, in 201 minutes. The five
lanes gave SIGNOFF PASS. ``pnc``, ``pnc_eco``, ``pnc_column`` and
``pnc_area`` gave SIGNOFF OPEN on the mutation check alone, at 25 of 30 with
the survivors of release 1.5, and ``pnc_metal`` on the mutation check and
the frozen check, whose refusal of a start equal to the final layout is a
fault of the sign-off command. ``pnc_1125`` failed the record check as well,
since its recorded setup slack was release 1.4's +33.4 ps against +63.1 ps
now. That figure was renewed with ``--record`` from the same build (commit
54ba973), and the level's sign-off run again on that build gave SIGNOFF OPEN
on the mutation check alone. Every check of the project's own passed, and
every figure equals that of run signoff-09.

One ``make signoff`` from a clean checkout of 720a286 (run signoff-09) had
failed every level on the record check alone, because ``runs/signoff.csv``
still held release 1.5's figures, and each top also on its levels check.

The lanes meet setup by +30.1, +30.1, +9.5, +23.7 and +16.6 ps (``lane``,
``lane_eco``, ``lane_metal``, ``lane_1125``, ``lane_area``) and hold by +8.7
to +9.2 ps, and the tops by +53.4 to +81.4 ps and +7.7 to +14.5 ps. Flat
timing passed at SS and FF for every top.

The release runs (``--release``) on the build of signoff-10, at commit
54ba973 (run release-06), gave SIGNOFF PASS for the five lanes. ``pnc``,
``pnc_metal`` and ``pnc_1125`` gave SIGNOFF FAIL on the mutation check, and
``pnc_metal`` also on the frozen check, since nothing may stay open at a
release. At the release bar only the design's own bench counts, which
catches 24 of 30 mutants, because mutant 20 falls only to the timed write
bench. The release runs of ``pnc_eco``, ``pnc_column`` and ``pnc_area`` were
not made.

Changes
~~~~~~~

* An allocation takes the seed of its slot and ``ICI_COEF`` at the ``clk``
  edge at which the port accepts its ``FIRST`` beat, and keeps them however
  long it waits for a lane or for the symbol table. Both values travel with
  the beat through the port's input register, the pilot generator starts
  from the seed that the header brought, and each lane's copy of
  ``ICI_COEF`` is loaded when its header is routed to it. Before, an
  allocation accepted before a write could take the new value (run late-01).
  The interface gives the window, 3 to 5 ``reg_clk`` cycles before
  ``csr_ack`` rises, in which an accepted ``FIRST`` beat may take either
  value.
* The timed write bench has late-write runs for cases (a) and (b) of both
  registers, a window mode that bounds both ends of that window, and a gaps
  mode whose cases test every lane's copy of ``ICI_COEF`` after an odd wait
  (runs late-01 and taps-01). The tops' sign-off configurations run the late
  and gaps runs as their second bench.
* ``scan_en`` is timed in shift mode at both levels, against ``clk`` with
  376 ps and against ``reg_clk`` with 4 ns, and every path from it is
  bounded by one shift period. The clock tree stage repairs its hold with
  it free, the top's route stage repairs the hold of the port paths again
  with it free, and the top gives it a port buffer. The integration notes
  give its settle time (run scan-01).
* ``make flat-timing`` times setup and hold at SS and hold at FF, in both
  modes, for every top, and reports the worst path from ``scan_en``.
* The top keeps 12% of the tracks of M2 to M6 in reserve, against 15%,
  after one gcell edge of the east column filled to capacity; the area top's
  reorder SRAMs lead by 20 ps, against 30; the speed grade's top takes the
  area top's port delay stages (run scan-01).
* The interface and the specification give the latency, the lane's
  load-to-load time, the fill time, the symbol table's release, the
  behaviour of the register port across a ``clk`` reset with ``clk``
  stopped, ``CLK_RESET`` after overlapping resets, when each counter and
  ``BUSY`` change, and the pilot generator (runs probe-01 and probe-02).
* The comments of the top's reset staging and of the reset synchronizer say
  at which edge the stages clear.

Open items
~~~~~~~~~~

* The six tops' mutation checks, with the survivors of release 1.5
  (*Tests*, "Mutants").
* The metal top's frozen check, on the fault of the sign-off command that
  refuses a start equal to the final layout.
* The release runs of ``pnc_eco``, ``pnc_column`` and ``pnc_area``, not
  made, and the release verdicts of all six tops, which fail on the mutation
  check (run release-06).

Weaknesses
~~~~~~~~~~

* The reference model counts framing faults inside a dropped allocation in
  ``FRAMING``, and the design and the interface do not. No test case holds
  such a fault, so the bench does not see the difference.
* The production lane's setup margin fell with its new layout, from +42.6
  ps in release 1.5 to +30.1 ps, and the 1.125 GHz lane's from +30.5 to
  +23.7 ps (run signoff-09).
* The gaps cases catch a toggling lane copy of ``ICI_COEF`` only while the
  lanes' waits stay odd, which the bench does not measure (*Tests*, "Lane
  copies of ICI_COEF").
* At the release bar the tops' own bench catches 24 of 30 mutants, one
  fewer than the sign-off run, since mutant 20 is caught only by the timed
  write bench's gaps runs (run release-06).
* The weaknesses of release 1.5 stand, but for the lane's setup margin.

Release 1.5
-----------

Release 1.5 is commit 14e9ba3. It adds an area revision of the
production design, the metal ECO design synthesized for area and laid out
anew at 0.941 ns, at both levels: the lane ``lane_area`` and the 2x2 top
``pnc_area`` (specification, "Area revision"). Its lane is 19,996.1 um2
against 21,066.7 um2, 5.1% smaller, with the same RTL, ports, memories and
cycle behavior. The nine levels of release 1.4 keep their scripts' results,
and releases 1.0 to 1.4 stay buildable from their commits.

Verdicts
~~~~~~~~

One ``make signoff`` from a clean checkout of 14e9ba3 (run signoff-08) rebuilt
all eleven levels, three steps at a time, and gave SIGNOFF PASS for the five
lanes, with every figure of release 1.4 and, for ``lane_area``, of the working
build (area-03): +13.5 ps and +9.4 ps, 75.27 mW, drop 0.722%, die 19,996.1
um2. ``pnc``, ``pnc_eco``, ``pnc_column`` and ``pnc_area`` gave SIGNOFF OPEN
on the mutation check alone, ``pnc_area`` with +80.6 ps and +12.5 ps, 391.99
mW, drop 0.988% and a die of 123,652.6 um2. ``pnc_metal`` gave SIGNOFF OPEN on
the mutation check and the frozen check, as in release 1.4. The kernel's out-
of-memory killer stopped the sign-off runs of ``pnc_area``, ``pnc_eco`` and
``pnc_1125``, because runs started by hand beside the make took memory from
its three slots. ``pnc_area``'s was started again in the same build and gave
the verdict above, as did ``pnc_eco``'s. The second start of ``pnc_1125``'s
run had passed every check up to the gate-level simulation when the session's
time ran out, so this release has no verdict of its own for that level yet.
Its layout is byte for byte that of release 1.4, where signoff-07 gave SIGNOFF
OPEN on the mutation check alone, and its drop at the new SRAM power was
judged apart (run drop-01). Every released level's synthesized netlist and
final DEF is byte for byte that of release 1.4, and every check of the
project's own passed. The release runs (``--release``) of the eleven levels
were not made for this release yet.

Changes
~~~~~~~

* The area revision's levels, with their settings, sign-off configurations
  (the production limits, and goals of 20,000 and 124,000 um2 and 76.2 and
  395.8 mW), build targets (``make lane-area`` and ``make pnc-area``), a proof
  of the area lane's final netlist against the production RTL, the hand-off
  (``build/handoff/area``), ``make signoff`` and CI. Synthesis of the area
  lane joins equal registers, removes constant ones and runs at its highest
  effort (run area-00). Its core was derived at 54% and is kept (area-03).
  The released lanes' synthesized netlists are unchanged byte for byte.
* The plan's tables: each unit's cells, flip-flops and area before and after
  (``scripts/unit_area.py``), and each register stage's share of the period
  in the production lane (*Register stage slack*, generated by
  ``scripts/stage_slacks.py``). The independent review of the plan found one
  serious fault, a die goal met by 3.9 um2 on an outline derived anew on
  every build, fixed by keeping the core (design review, "Area revision
  review").
* The area top delays each ``in_data`` input and ``out_ready`` on its own net
  behind its port buffer where its hold needs it, at the tree and route
  stages, so that the hold repair puts no ``in_data`` delay behind the data
  selects that ``in_valid`` drives (``flow/pnc/port_delay.tcl``, runs ports-01
  and area-04 to area-07). The released tops run without it.
* ``make signoff`` runs steps that don't need each other side by side,
  ``SIGNOFF_JOBS`` at a time (3, by memory), each on ``NUM_CORES`` cores, and
  ``make signoff-release`` runs every level's release checks.
* Flat timing reports the worst path from ``in_valid`` and ``out_ready`` with
  the hold and delay buffers on it.
* The speed grade's locked SRAM power of a 256x128 is now 14.9 mW, and its
  top's drop reads 0.989% with it, as before (run drop-01). The pending row
  is removed.
* The design review describes each review by what it read and ran.

Open items
~~~~~~~~~~

* The six tops' mutation checks, with the survivors of earlier releases
  (*Tests*, "Mutants"). ``pnc_area`` has the metal ECO top's RTL and draw.
* The metal top's frozen check, on the fault of the sign-off command that
  refuses a start equal to the final layout.
* The verdict of ``pnc_1125`` on this release's clean build, whose run was
  stopped for lack of memory (signoff-08).
* The release runs (``--release``) of the eleven levels
  (``make signoff-release``).

Weaknesses
~~~~~~~~~~

* The area lane's SRAMs are clocked 10 to 23 ps after its registers' mean,
  so its tree stage adds 2,763 hold buffers against the production lane's
  834. Tapping their clock one tree level higher halves them but leaves
  +3.7 ps of hold at FF (area-03).
* The area lane meets setup at +13.5 ps against the production lane's +42.6
  ps, and its die goal by 3.9 um2, on a kept core.
* The delay chains took three hold buffers off the area top's worst
  ``in_valid`` path, but one hold buffer remains there and two on
  ``out_ready``'s, which serve those ports' own short branches. Their flat
  paths read +84.7 and +68.8 ps against the production top's +87.0 and
  +81.1 ps, so the area top is not faster at its ports. Clocking the skid
  registers earlier was not tried (area-07).
* The speed grade top's floorplan reads the 1.0625 GHz top's synthesized
  netlist, not its own synthesis at 0.888 ns, because the top's settings
  name their netlist with a default that the parent make's setting
  overrides. Its sign-off command's equivalence of the final netlist with its
  own synthesized netlist passed, so its function holds. It is kept so that
  its layout stays that of release 1.4 (area-07).
* The lane's clock tree stage carries a power recovery setting
  (``RECOVER_POWER_PERCENT``) that no level uses. On the area lane it took
  0.8% of the power for 2.5 ps of setup (run area-09).
* The weaknesses of release 1.4 stand.

Release 1.4
-----------

Release 1.4 is commit a29ae0d. It adds a 1.125 GHz speed grade of the
production design, the metal ECO design built anew from its RTL at 0.888 ns,
at both levels: the lane
``lane_1125`` and the 2x2 top ``pnc_1125`` (specification, "Speed grade at
1.125 GHz"). The seven levels of release 1.3 keep their scripts' results, and
releases 1.0 to 1.3 stay buildable from their commits.

Verdicts
~~~~~~~~

One ``make signoff`` from a clean checkout of a29ae0d (run signoff-07)
rebuilt all nine levels and gave SIGNOFF PASS for ``lane``, ``lane_eco``,
``lane_metal`` and ``lane_1125``, and SIGNOFF OPEN for the five tops on the
mutation check, ``pnc_metal`` also on the frozen check. Every figure of the
seven levels of release 1.3 came out as in signoff-06, and the speed grade's
as in the working build (speed-03): ``lane_1125`` +30.5 ps and +9.2 ps,
80.69 mW, drop 0.693%, and ``pnc_1125`` +33.4 ps and +12.3 ps, 418.81 mW,
drop 0.989%. Every check of the project's own passed.

The release runs (``--release``) of the nine levels on the same build (run
release-05) gave SIGNOFF PASS for the four lanes. The five tops gave SIGNOFF
FAIL, because at a release the open mutation checks, and ``pnc_metal``'s
frozen check, fail instead of standing on their pending rows. Every other
check passed, with the figures of signoff-07.

Changes
~~~~~~~

* The speed grade's levels, with their limits, constraints, design
  descriptions, sign-off configurations and build targets (``make lane-1125``
  and ``make pnc-1125``), in ``make signoff``, the hand-off
  (``build/handoff/speed``) and CI. The lane's stages read a variant's
  settings after their own, as the top's do. The lane's core is derived anew
  at 54% (180.576 by 118.800 um), and the top's die follows from it.
* In the 1.125 GHz top, ``in_valid`` and ``in_ready`` stand in the middle of
  the ingress pins, and the channel between the lane columns is 8.42 um, so
  that both lane columns stand a whole number of strap pitches apart.
* ``make endpoint-slacks`` lists the setup endpoints below a bound, of the lane
  alone or of the flat top, and sorts them by class (run timing-04).
* The top's detailed route, router violation count and stage save are one
  script (``flow/pnc/stage_end.tcl``), which the route, ECO and final stages
  share. The rebuilt tops' layouts and extractions are those of release 1.3.
* The top's placement rule keeps its spare settings to itself, so a lane built
  in the same make takes its own (run timing-05).
* The 40 ps spread of the 2x2 top's worst setup slack between builds of one
  netlist is traced to hold buffers on the ``in_valid`` path (run timing-05).
* The ECO's changes are stated with the instances that its repair resized,
  not only those it moved and removed: its first repair round resized 1,288
  instances, 614 of them to another threshold voltage, which raised the ECO
  lane's SLVT share from 10.0% to 11.2% (run eco-05).

Open items
~~~~~~~~~~

* The five tops' mutation checks, with the survivors of earlier releases
  (*Tests*, "Mutants").
* The metal top's frozen check, on the fault of the sign-off command that
  refuses a start equal to the final layout.
* The speed grade's locked SRAM power for the drop of a 256x128 (14.8 mW,
  where the scaled figure rounded up is 14.9 mW), listed in
  ``signoff/pending``.

Weaknesses
~~~~~~~~~~

* The speed grade's port budgets are the locked shares of its period (355 and
  444 ps), and the speed grade's limits hold no outline (design review,
  "Speed grade review", S1 and S2).
* Moving ``in_valid`` beside its fan-out did not raise its slack, which hold
  buffers in front of the skid registers set.
* The speed grade's top meets flat at +5.4 ps, on ``out_ready`` into the
  egress skid buffer through four hold buffers at the port, and would miss by
  15.6 ps flat at the absolute 376 and 470 ps budgets (run timing-06).
* The weaknesses of release 1.3 stand.

Release 1.3
-----------

Release 1.3 is commit cc09c88. It adds a derivative of the top for a tall
slot, the column top (level ``pnc_column``), laid out anew on the metal ECO
lanes of the hand-off, and answers the review of release 1.2. The function,
the lanes' outline and pins, and every target of release 1.2 hold, and
releases 1.0 to 1.2 stay buildable from their commits.

Verdicts
~~~~~~~~

One ``make signoff`` from a clean checkout of cc09c88 (run signoff-06) rebuilt
the frozen design, the ECO, the metal ECO and the column top in 156 minutes
and gave these verdicts, with every figure of the working build of db9f05c
(run pnc-11):

============== ===================================================== ============
Level          Verdict of the sign-off command                       Setup, hold
============== ===================================================== ============
``lane``       SIGNOFF PASS, 30 checks passed                        +42.6, +9.7
``lane_eco``   SIGNOFF PASS, 30 checks passed                        +42.1, +9.7
``lane_metal`` SIGNOFF PASS, 30 checks passed                        +11.9, +9.7
``pnc``        SIGNOFF OPEN, 30 passed, the mutation check open      +77.3, +14.0
``pnc_eco``    SIGNOFF OPEN, 30 passed, the mutation check open      +77.3, +14.0
``pnc_metal``  SIGNOFF OPEN, 29 passed, the mutation and frozen      +77.3, +14.0
               checks open
``pnc_column`` SIGNOFF OPEN, 29 passed, the mutation check open      +59.5, +12.4
============== ===================================================== ============

Slacks are in ps, setup at SS and hold at FF. Every check of the project's
own passed in the same run: both equivalence proofs, flat timing of the four
tops, the clock reports, the scan and reset checks, the late SRAM read check,
the floorplan and targets checks, and the hand-off.

The release runs (``--release``) of the seven levels on the same build (run
release-03) gave SIGNOFF PASS for ``lane``, ``lane_eco`` and ``lane_metal``.
The four tops gave SIGNOFF FAIL, because at a release the open mutation
checks, and ``pnc_metal``'s frozen check, fail instead of standing on their
pending rows. Every other check passed, with the same figures.

Changes
~~~~~~~

* The column top (``pnc_column``, *Column top floorplan*) places the four metal
  ECO lanes in one column and the six reorder SRAMs two across and three high
  beside them, in a die of 247.104 by 518.400 um (128,099 um2, the height 2.098
  times the width). Its RTL, netlist, ports and constraints are the metal ECO
  top's. The top's floorplan, grid and clock tree scripts now take the
  arrangement from the configuration and find everything else by query, so the
  2x2 top and the column top come from the same scripts. The plan was reviewed
  before the layout (design review, "Column top review"), and the column's
  layouts are in runs column-01 and column-02.
* The scan ports of lanes 2 and 3 of the column top stand on the north edge,
  so that no scan wire crosses more than one lane (interface description).
* The top's layout stages and views time a gate's inputs one at a time, as the
  lane's do. Joint input timing put 903 of 8,759 endpoints of the top more than
  1 ps away from the sign-off timer, against 451 (run timing-03). The 2x2 top's
  setup slack is +77.3 ps, against +65.0 ps in release 1.2.
* The ECO stage repairs the changed cones to the frozen lane's own slack (41.8
  ps in the layout timer) instead of the flow's 10 ps, and the ECO lane's setup
  slack is +42.1 ps, against +18.2 ps (run eco-05). The weighted sum's worst
  path went from +18.2 to +82.8 ps. The metal ECO lane's worst path, from
  ``in_valid`` through the spare AND2x2 into ``u_lane_load.ici_taps[8]``, has
  +11.9 ps, and no metal-only change can shorten it.
* A second bench drives ``ICI_COEF`` writes that meet a 96-subcarrier header in
  the metal ECO design (case ``ici_header``, run bench-03), and the interface
  description states the outcome. The sign-off command counts it in the
  coverage and mutation checks of the metal ECO and column levels.
* The M7 straps' offset follows the placed lanes (3.902 um, 3.89 um before).

Open items
~~~~~~~~~~

* The four tops' mutation checks, with the survivors of earlier releases
  (*Tests*, "Mutants").
* The metal top's frozen check, on the fault of the sign-off command that
  refuses a start equal to the final layout (tried again for this release).

Weaknesses
~~~~~~~~~~

* The column's shared SRAM channel overflowed by one track at global route
  twice, at 8.64 and 9.72 um, and routes at 10.8 um with little to spare.
* The ECO stage's margin comes from extracted wires and is applied to
  estimates from global routes, which read the frozen lane about 12 ps lower,
  so the changed logic is repaired past what the frozen lane holds and the
  lane's SLVT share rose from 10.0% to 11.2% (run eco-05).
* The clock tree script divides the reorder SRAMs into the rows below and above
  the clock gates' mean height, and stops on a division by zero if all stand
  on one side, which no layout has reached.
* The timed write bench runs on the RTL only, and the sign-off command's bench
  check does not run it, so CI runs it by its own script.
* The sign-off command runs the design rule deck on a drawn sample of each
  die's windows (44 of 216 in a lane, 267 of 1,334 in the 2x2 top, 260 of
  1,300 in the column top), so the rest of each layout was not checked by the
  deck in these runs.
* The SRAM views are typical only and the kit has no SRAM layouts, so every
  figure that involves the SRAMs is an estimate.

Release 1.2
-----------

Release 1.2 is commit 75405d1. It adds a pool of spare cells over both
levels and lands a second change, the small allocation taps, on the ECO
design in metal alone. The function, outline, pins and every target of
release 1.1 hold, and releases 1.0 and 1.1 stay buildable from their commits.

Verdicts
~~~~~~~~

One ``make signoff`` from a clean checkout of 75405d1 (run signoff-05)
rebuilt the frozen design, the ECO and the metal ECO and gave these verdicts:

============== ===================================================== ==========
Level          Verdict of the sign-off command                       Signed off
============== ===================================================== ==========
``lane``       SIGNOFF PASS, 30 checks passed                        yes
``lane_eco``   SIGNOFF PASS, 30 checks passed                        yes
``lane_metal`` SIGNOFF PASS, 30 checks passed                        yes
``pnc``        SIGNOFF OPEN, 30 passed, the mutation check open      no
``pnc_eco``    SIGNOFF OPEN, 30 passed, the mutation check open      no
``pnc_metal``  SIGNOFF OPEN, 29 passed, the mutation and frozen      no
               checks open
============== ===================================================== ==========

Every check of the project's own passed on all three designs, the metal top's
DEF equals the ECO top's byte for byte, and the hand-off views were collected.
The run took 136 minutes. The release runs (``--release``) of release 1.2 were
not run, for lack of time after this run, so none is recorded.

Changes
~~~~~~~

* A spare pool stands over both levels (specification, "Spare cells"): 540
  spares in 27 clusters in the lane, placed at the floorplan, and 225 in 25
  clusters at the top, placed after legalization. Every register lies within
  30 um of a cluster that holds every type (26.95 um in the lane, 26.27 um at
  the top). The lane's starting utilization is 54.03%, so its outline, pins and
  the die are those of release 1.1 (runs lane-06 and pnc-10).
* Spare flip-flops and clock gates keep tied clocks and stay off the chains.
  The scan check, the floorplan check, the clock report, the flow's arrival
  reports and flat timing list them apart and fail on one in use, and two new
  faults are planted on every whole run (*Tests*, "Spare cells").
* The metal ECO design (levels ``lane_metal`` and ``pnc_metal``) zeroes the ICI
  canceller's side taps of every 96-subcarrier allocation. Its patch clears the
  lane's copy of ``ICI_COEF`` a cycle after a 96-subcarrier header, and its
  stage rewires eight spares of the ECO lane's final layout and reroutes the 16
  nets that it touches. The sign-off command's frozen check finds the base
  layers, pins, pin order, outline and clock tree unchanged (run metal-01).
  The plan was reviewed first (design review, "Spare pool and metal ECO
  review").
* The ECO design keeps only its own patch. The weighted pilot ECO lands again on
  the release 1.2 lane and takes one spare (run eco-04).
* The lane's layout stages and views time a gate's inputs one at a time, as
  the sign-off timer does. With the tool's default they read 1,965 of 17,286
  endpoints more than 1 ps away from the sign-off timer (run timing-02). The
  lane's setup slack is +42.6 ps, against +28.2 ps in release 1.1. The worst
  paths of releases 1.0, 1.1 and 1.2 are named in runs timing-01 and lane-06.

Power
~~~~~

Workload power at the typical corner, against the goal of 8% below release
1.0 at each level:

============== ====================== ====================== ================
Level          Release 1.1            Release 1.2            Goal
============== ====================== ====================== ================
``lane``       75.95 mW (lane-05)     76.22 mW (lane-06)     at most 80.8 mW
``lane_eco``   75.96 mW (eco-03)      76.23 mW (eco-04)      at most 80.8 mW
``lane_metal``                        76.23 mW (metal-01)    at most 80.8 mW
``pnc``        394.67 mW (pnc-09)     395.85 mW (pnc-10)     at most 422.6 mW
``pnc_eco``    394.73 mW (eco-03)     395.88 mW (pnc-10)     at most 422.6 mW
``pnc_metal``                         395.88 mW (pnc-10)     at most 422.6 mW
============== ====================== ====================== ================

Open items
~~~~~~~~~~

* The three tops' mutation checks catch 25 of 30 mutants against a bar of 26,
  with the survivors of releases 1.0 and 1.1 (*Tests*, "Mutants").
* The metal top's frozen check is open on a fault of the sign-off command,
  which refuses a start equal to the final layout. ``make signoff`` compares
  the two DEFs in its place, and the lane's frozen check proves the change
  metal-only.
* The release runs of the six levels were not run.

Weaknesses
~~~~~~~~~~

* The top's layout stages keep the layout tool's joint input timing, which was
  compared with the sign-off timer in the lane alone.
* The targets check counts a spare that an ECO has rewired as still in its
  cluster, so the metal stage's log gives what a change leaves of the pool.
* The bench writes ``ICI_COEF`` only before traffic, so a write that meets a
  96-subcarrier header, and the read back after a 96, are not checked.
* The ECO lane's setup slack is +18.2 ps, on the weighted sum from
  ``u_pilot_correlator.read_index[0]`` to ``u_phase_estimator.cordic_x[17]``,
  whose repair stops at the flow's 10 ps margin. The metal ECO lane's is
  +12.3 ps, from ``in_valid`` through a spare AND2x2 on the hold enable into
  ``u_lane_load.ici_taps[8]``, which no resizing can improve.
* The SRAM views are typical only and the kit has no SRAM layouts, so every
  figure that involves the SRAMs is an estimate.

Release 1.1
-----------

Release 1.1 is commit c34e067. It has the function, the frozen design's outline
and pins and the ECO of release 1.0, at lower workload power. The RTL is
frozen at commit 7a2f87f.

Verdicts
~~~~~~~~

One ``make signoff`` from a clean checkout of c34e067 (run signoff-04) rebuilt
the frozen design and the ECO and gave these verdicts, and every check of the
project's own passed on both designs:

============ =========================================================== ==========
Level        Verdict of the sign-off command                             Signed off
============ =========================================================== ==========
``lane``     SIGNOFF PASS, 30 checks passed                              yes
``lane_eco`` SIGNOFF PASS, 30 checks passed                              yes
``pnc``      SIGNOFF OPEN, 30 checks passed, the mutation check open     no
``pnc_eco``  SIGNOFF OPEN, 30 checks passed, the mutation check open     no
============ =========================================================== ==========

The release runs of the sign-off command on that commit (release-02) pass
``lane`` and ``lane_eco`` and fail ``pnc`` and ``pnc_eco`` on their mutation
checks, because nothing may be open at a release.

The figures of the targets table (*Soapstone-PNC*, "Targets") come from this
release, in the runs that its rows name. The named runs' layouts are those of
signoff-04, DEF for DEF.

Changes
~~~~~~~

* Each SRAM is clocked through a clock gate of its own, enabled by the
  macro's enable (specification, "SRAM clock gating"). The plan was reviewed
  before the RTL changed (design review, "Clock gating review").
* ``make lane-power-breakdown`` and ``make pnc-power-breakdown`` split each
  level's workload power from its sign-off run into its parts (specification,
  "Power").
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
  command's timer does (see "Weaknesses" below).
* The scan check holds every clock gate's test enable on ``scan_en``, flat
  timing fails on a register or SRAM clock pin without a clock, and a bench
  run with every SRAM's held word scrambled between accesses makes a late
  reader fail. The sign-off command plants two faults on every whole run, a
  gate's test enable off ``scan_en`` and an SRAM clock pin beyond the
  insertion cap.
* The ECO's patch is carried to the new lines of ``pnc_lane.sv``, unchanged in
  function, and the ECO lands again on the release 1.1 lane by its scripted
  stage. It moves or removes 0.441% of the lane's cells (run eco-03).

Power
~~~~~

Workload power at the typical corner, against the goal of 8% below release
1.0 at each level:

============ ====================== ====================== ================
Level        Release 1.0            Release 1.1            Goal
============ ====================== ====================== ================
``lane``     87.90 mW (lane-04)     75.95 mW (lane-05)     at most 80.8 mW
``lane_eco`` 87.91 mW (eco-01)      75.96 mW (eco-03)      at most 80.8 mW
``pnc``      459.39 mW (pnc-08)     394.67 mW (pnc-09)     at most 422.6 mW
``pnc_eco``  459.44 mW (eco-02)     394.73 mW (eco-03)     at most 422.6 mW
============ ====================== ====================== ================

The SRAMs' clock pins drew most of the difference. A lane's fell from 25.70 to
14.00 mW and the top's reorder SRAMs' from 17.14 to 0.42 mW (runs power-01 and
power-02).

Open items
~~~~~~~~~~

The lanes are signed off and the tops are not. Every check of both tops
passes but the mutation check, which catches 25 of 30 mutants against a bar
of 26, with the same survivors as in release 1.0. All five are undecided by
the check's own proofs, each stopped at its 20 s limit, and three attempts
with better tests caught none of them (run mutants-01, and *Tests*,
"Mutants"). That section argues, by reasoning and not by proof, that none can
change an output. The row stays in ``signoff/pending``.

Weaknesses
~~~~~~~~~~

* Flat timing across both levels times each gate's inputs one at a time, as
  the sign-off command's timer does. The layout tool, which runs it, by
  default times inputs that carry one signal as switching together, and then
  gave the four identical lanes different delays on one path (+21.6, -7.0,
  +77.3 and -7.0 ps), a setup failure of -7.0 ps in two of them. The flat
  figures therefore leave out that effect, which the layout flow's own stages
  keep (run flat-01).
* The SRAM views are typical only and the kit has no SRAM layouts, so every
  figure that involves the SRAMs is an estimate.

CI time
~~~~~~~

``bash .ci/run`` took 7 minutes 16 s on 15 cores from a clean clone with an
empty environment and ``HOME`` (commit c34e067), beside a run of ``make
signoff`` on four threads.

Release 1.0
-----------

Release 1.0 is the frozen design and the weighted pilot correlation ECO,
signed off at both lanes and open at both tops on the mutation check alone
(25 of 30 mutants caught against a bar of 26). The RTL is frozen at commit
8453860. Its figures are in run signoff-03 and its release runs in
release-01.

After sign-off the pilot correlation changed to a 1-2-1 weighted sum of each
group with its neighbors. That change is an ECO on the signed-off lane: a
patch in ``eco/`` that make applies to a copy of the RTL, and a scripted stage
on the lane's final database (``flow/lane_eco``) that leaves the outline, pins
and SRAMs as they are.

Test command
------------

``bash .ci/run`` runs:

* the reference model's tests and the bank schedule proof
* the bench runs with every SRAM's held word scrambled between accesses
  (``make sram-read-check``)
* the sign-off command's function checks at both levels (lock, design, bench,
  coverage and mutants)
* the lane through placement, with its equivalence proof and the floorplan
  check
* the early constraint checks of both levels
* the ECO's function checks (lock, design and bench of ``lane_eco`` and
  ``pnc_eco``), the metal ECO's (``lane_metal`` and ``pnc_metal``) and the
  column top's (``pnc_column``)
* the timed ``ICI_COEF`` write bench on the metal ECO design
  (``tests/timed_writes``)

The coverage and mutants of both ECO designs are left out of CI, because they
repeat the frozen design's on an RTL that differs in a read port and one
register's load, and would add some 20 minutes. The whole runs of release 1.2
ran them (*Tests*, "Mutants").

Stage targets
-------------

``make lane-place`` synthesizes, floorplans and places the lane,
``make lane-equivalence`` proves the placed netlist equal to the RTL, and
``make lane-check`` holds it to the floorplan and scan targets.
``make lane-cts``, ``lane-route`` and ``lane-final`` take it to GDS, and
``make lane-abstract`` writes its views for the top. ``make pnc-synth`` to
``pnc-final`` do the same for the top, with a scripted slew ECO on the routed
top (``flow/pnc/eco.tcl``) before its final layout. ``make pnc-abstract``
writes the top's LEF and its Liberty at three corners for chip integration.

``make flat-timing``, the scan and reset checks (``lane-scan-check``,
``pnc-scan-check``, ``lane-reset-check``, ``pnc-reset-check``),
``targets-check``, ``sram-read-check`` and ``scripts/clock_report.py`` are
the project's own checks beside the sign-off command (*Tests*).
``make lane-power-breakdown`` and ``pnc-power-breakdown`` split each level's
workload power from its sign-off run into its parts.

``make pnc-column`` lays out the column top with the top's own stages and the
settings of ``flow/column/config.mk``, on the metal ECO lane's views, into
``build/pnc_column``, and ``pnc-column-abstract`` writes its views. The
``column-*`` targets run the project's own checks on its final layout and
netlist.

The ECO lands on the frozen lane's final database. ``make eco-rtl`` patches a
copy of the RTL, ``lane-eco-synth`` synthesizes it, ``lane-eco`` proves which
registers change and brings their new logic into the layout, and
``lane-eco-abstract``, ``lane-eco-equivalence``, ``pnc-eco`` and
``pnc-eco-abstract`` give its views, its equivalence proof and the top with
the ECO lane. The ``eco-*`` targets run the project's own checks on the ECO's
netlists, and ``make handoff`` collects the hand-off views of both designs
(*Integration notes*).

``make signoff`` rebuilds both levels, the ECO, the metal ECO and the column
top from an empty ``build/``, runs the sign-off command on all seven levels and
every check of the project's own on all four tops, collects the hand-off
views, and prints a summary in which only SIGNOFF PASS counts as a pass. Each
stage keeps its database in ``build/`` and runs again only when the content
of its inputs changes. *Tools of the flow* (``tools/``) gives the tool and
scripts of each target.

Repository
----------

============= ================================================================
Folder        Contents
============= ================================================================
doc/          specification, interface, floorplans, port budgets, design review
doc/images/   the routed 2x2 and column tops, the placed top and a placed lane
rtl/          SystemVerilog: ``common/`` wrappers, ``lane/``, ``top/``
model/        bit-exact reference model, bank schedule proof, vector generator
tb/           self-checking top-level testbench
tests/        generated vectors (``cases/``) and SRAM simulation models
constraints/  timing constraints by level and mode
flow/         floorplan, power grid, scan and placement scripts by level
tools/        everything that names the synthesis, layout and equivalence tools
eco/          the ECO's RTL change, as a patch
designs/      design descriptions of the lane and of the ECO at both levels
signoff/      sign-off configurations, locked limits and open items
runs/         table of runs and a record of each run that decided something
============= ================================================================
