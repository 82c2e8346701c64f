pnc-02: top placement with the lane's views
===========================================

The top was placed around the four lanes, with the lane's LEF abstract and
its Liberty views written from the placed lane of lane-02 (one corner a
session, no driver lines). The die follows from its contents: 450.63 by
284.04 um, 1.59:1, with a west column of 11.99 um, an east column of
68.53 um, a south strip of 35.10 um and channels of 10.04 and 10.26 um.

Placement first missed by far, for two reasons read from the paths:

* Read paths from ``u_sram3`` into the egress merge missed by up to 159 ps,
  because the read-data pins of the reorder SRAMs faced away from the
  reorder logic. The SRAMs were turned so that their read-data pins face the
  gap between their two rows.
* ``scan_out[12]`` missed by 172 ps, because its buffers went round the lanes
  to reach a pin stretch under the other lane. The lanes' scan ports now sit
  below the lanes that own their chains.

The last miss, ``scan_out[8]``, closed with setup repair after placement.

================================ ========= ========= =========
Figure                           first     turned    repaired
================================ ========= ========= =========
worst setup slack (ps)           -173.4    -104.6    +39.4
total negative slack (ps)        -15,100   not kept  0
================================ ========= ========= =========

Top cells: 17,181 after placement (1.5% SLVT), 25.5% of the core outside
the lanes after the scan swap. Chains 16 to 18 hold 1,191 to 1,192 flops,
chain 19 holds 93, and no chain ends on a synchronizer's first stage. The
grid joins M7 to each lane's M6 pins with 352 to 374 via arrays a net.
``signoff run signoff/pnc.toml --early`` on the placed DEF gave SIGNOFF
PARTIAL (lock, placement, exceptions, constrained with 19 of 19 items, sdc).

The lane's views come from a lane without a clock tree, so its clock pin
carries 1,794 fF of load and no insertion delay. Paths into and out of the
lanes are therefore estimates. Hold was not checked.
