probe-02: allocation latency, counted between the two transfers
===============================================================

The interface gave the latency at M = 768 as 7,257 to 7,297 cycles from run
probe-01. That run sent four one-allocation symbols to lane 0 and took its
figures for the first of them, but a count between the transfers gives two
cycles less for an allocation that waits for no other.

The probe testbench ``tests/probes/latency_probe_tb.sv`` ran on the RTL of
commit c7035c9 (the RTL of commit ee09193) in Verilator 5.046, with
``out_ready`` high and random sample data. For each pilot pattern it sends
four kinds of traffic and counts ``clk`` edges from the edge that takes an
allocation's last ingress beat to the edge that takes its first egress beat::

  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal --top-module latency_probe_tb \
      -o latency_probe_tb RTL_FILES tests/models/*.sv tests/probes/latency_probe_tb.sv
  obj_dir/latency_probe_tb

``RTL_FILES`` is the ``files`` list of ``design.json``. The traffic is one
allocation alone, slots 0 and 1 of one symbol (lanes 0 and 1), two
one-allocation symbols (both on lane 0) and four such symbols. Counts are
given in arrival order.

===== ===== ====== ================ ================ ==============================
G     S     Alone  Slots 0 and 1    Two symbols      Four symbols
===== ===== ====== ================ ================ ==============================
2     2     7,255  7,255 and 7,255  7,255 and 7,257  7,255, then 7,257 three times
2     4     7,259  7,259 and 7,259  7,259 and 7,261  7,259, then 7,261 three times
4     2     7,263  7,263 and 7,263  7,263 and 7,265  7,263, then 7,265 three times
4     4     7,271  7,271 and 7,271  7,271 and 7,273  7,271, then 7,273 three times
8     2     7,279  7,279 and 7,279  7,279 and 7,281  7,279, then 7,281 three times
8     4     7,295  7,295 and 7,295  7,295 and 7,297  7,295, then 7,297 three times
===== ===== ====== ================ ================ ==============================

An allocation that waits behind another on its lane takes two cycles more
than one that does not. Probe-01's latency column holds the figures of those
waiting allocations. The interface now gives 7,255 to 7,297 cycles with the
way of counting.

Not checked: sizes other than 768, ``out_ready`` low, and the ECO designs,
whose lanes keep the pass lengths. The probe is part of no check.
