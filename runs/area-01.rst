area-01: the first area lane
============================

The production RTL was synthesized with the area revision's settings (equal
and constant registers free, highest effort) and laid out by the lane's own
stages, on four threads. The floorplan derived the core at 54% from the
netlist and the spare pool's estimate, at the production lane's aspect::

    floorplan: utilization 51.16% in the frozen core, more than -1.0 points from 54.0%, so the core is derived anew
    floorplan: cells 6940.5 um2, macros 3511.2 um2, core 172.098 x 112.590 um, die 174.258 x 114.750 um
    floorplan: utilization 53.94% (cells 6941.1 um2, macros 3511.2 um2, core 19376.5 um2)

The layout met the clock at every stage from the tree on and routed with no
router violations. The equivalence checker proved the placed netlist equal
to the production RTL, with registers free and the reset held for eight
cycles. The sign-off command's whole run on the final layout passed every
check but two::

    FAIL  structure    6 of 7 items passed
          fail constant_output: 3 constant outputs not listed under [[allow]] what = "constant_output": out_data[50], out_data[53], out_data[54]
    ERROR record       0 of 1 items passed
          error run: runs/signoff.csv has no row for lane_area: run once with --record, and commit it
    figures: synth_cells=43487 die_area_um2=19996 power_mw=75.268 setup_slack_ns=0.013468 hold_slack_ns=0.0094

The three outputs are the EOS and SLOT bits of the lane's egress word, which
the lane always sends as 0 (interface description, "Lane ports"). The
production lane kept their registers, which are loaded only with 0, and the
free register policy removes them, so the outputs are tied. They are listed
under ``[[allow]]`` with that reason. The record check needs a first run
with ``--record``, which area-03 made.

=============================== ================== ==================
Figure                          Production lane    Area lane
                                (signoff-07)       (area-01)
=============================== ================== ==================
Synthesized cells, flip-flops   49,052, 8,397      43,487, 7,756
Die                             21,066.7 um2       19,996.1 um2
Placed cells at sign-off        53,459             50,134
Cell area at sign-off           8,009.6 um2        7,479.6 um2
Setup at SS, hold at FF         +11.9, +9.7 ps     +13.5, +9.4 ps
Workload power                  76.23 mW           75.27 mW
Static drop                     0.670%             0.722%
Clock skew inside the lane      not compared       45.9 ps
Mutants, control mutants        27 and 18          27 and 18
Lines, branches                 99.3%, 99.1%       99.25%, 99.06%
=============================== ================== ==================

The production lane's setup figure is the metal ECO lane's. The clock tree
stage of the area lane added 2,763 hold buffers, against 834 in the frozen
lane, because its SRAMs are clocked 10 to 23 ps after the registers' mean
instead of 15 to 22 ps before it, so their inputs lose the lead that gave
them part of their 50 ps of hold. The SRAM clock gates hang three tree levels
above the nearest register buffer, and the smaller lane's tree puts that tap
later. Area-03 tries a tap one level higher.

The lane's scan shift and four-state reset checks passed on this final
netlist, and the floorplan and scan target check found nothing wrong.
