Soapstone-PNC interface
=======================

This page gives everything that is visible at the ports and registers of
``pnc_top`` and of its hardened lane ``pnc_lane``. You can verify the design
from it without reading the RTL.

Clocks and resets
-----------------

========== ========= ============ ============ ==========================================
Port       Direction Func period  Shift period Notes
========== ========= ============ ============ ==========================================
clk        in        0.941 ns     10 ns        main clock, pin at the southwest corner
rst_n      in                                  resets the ``clk`` domain, active low
reg_clk    in        10 ns        10 ns        register clock, asynchronous to ``clk``
reg_rst_n  in                                  resets the ``reg_clk`` domain, active low
========== ========= ============ ============ ==========================================

Both resets may be asserted at any time, without a clock. Each is released
through a reset synchronizer whose output asserts at once and stays asserted
after the pin rises, for 64 ``clk`` cycles or 16 ``reg_clk`` cycles, so a pulse
of any width gives one complete reset. The longer ``clk`` hold lets the
``reg_clk`` side finish capturing a read before the bridge can repeat it, and it
assumes that ``reg_clk`` runs at 100 MHz.

What each reset does on its own:

* ``rst_n`` returns every ``clk`` flip-flop to its reset value, the register
  file included, so pilot seeds and ICI coefficients return to their defaults.
  It sets the sticky ``CLK_RESET`` bit of ``STATUS``, which lives in the
  ``reg_clk`` domain. Each lane refills its twiddle table, and ``in_ready`` stays
  low until all four lanes have finished, about 600 cycles after ``rst_n`` rises
  (*Tests*, "Netlist checks"). Allocations in flight are lost, and ``out_valid``
  is low until new traffic comes through.
* ``reg_rst_n`` clears only the register bridge front end: ``csr_ack``, the
  captured request level, ``csr_rdata`` and ``CLK_RESET``. The held address,
  write data and write bit are kept, so that the reset cannot change an access
  already passed to the ``clk`` side. The configuration and all traffic are
  unaffected.

The ``clk`` domain leaves reset at the 70th ``clk`` edge after ``rst_n`` rises
(two synchronizer stages, the 64-cycle hold and four stages that take the reset
to the lanes and the top). The ``reg_clk`` domain leaves reset at the 18th
``reg_clk`` edge after ``reg_rst_n`` rises (two stages and the 16-cycle hold).
Either count can be one edge longer when the pin rises close to a clock edge.
When the two resets overlap, at power-up or later, ``CLK_RESET`` ends at 1 if
the ``clk`` domain leaves reset after the 18th ``reg_clk`` edge that follows the
rise of ``reg_rst_n``, and at 0 if it leaves before the 17th. If it leaves at or
between these two edges, either value is possible.

No port accepts a transfer while the logic behind it is in reset. ``in_ready``
and ``out_valid`` are low while the ``clk`` domain is in reset. ``csr_ack`` stays
low while the ``reg_clk`` domain is in reset, and from 4 ``reg_clk`` cycles after
``rst_n`` falls until the ``clk`` domain leaves reset. In those 4 cycles it can
still rise for a request that the ``clk`` side finished before the reset.
``in_ready`` and ``out_valid`` fall within 2 ``clk`` cycles of ``rst_n`` falling
and stay low while ``rst_n`` is low and for at least 64 ``clk`` cycles after it
rises. ``in_ready`` then stays low until the lanes have filled their twiddle
tables, and ``out_valid`` until the first ingress beat after the reset has been
taken.

A ``clk`` reset reaches the ``reg_clk`` side from a ``clk`` register, through a
synchronizer, so the ``reg_clk`` side sees it only while ``clk`` runs. With
``clk`` stopped, ``csr_ack`` stays high for a held request and ``CLK_RESET`` is
not set until the first ``clk`` edge, from which the 4 cycles count. After the
reset ``csr_ack`` rises again if ``csr_req`` is still high, because the bridge
then repeats the request.

``csr_ack`` and ``csr_rdata`` are cleared at the first ``reg_clk`` edge after
``reg_rst_n`` falls, and stay cleared while ``reg_rst_n`` is low and for 16
``reg_clk`` cycles after it rises. ``out_data`` and ``csr_rdata`` are not
changed by a ``clk`` reset, except that ``out_data`` can take one more value at
the edge at which the reset clears ``out_valid``.

Top-level ports
---------------

============== ===== ========= ====== ====================================================
Port           Dir   Width     Edge   Timing
============== ===== ========= ====== ====================================================
in_valid       in    1         west   376 ps input delay against ``clk``
in_ready       out   1         west   470 ps output delay against ``clk``
in_data        in    64        west   376 ps input delay against ``clk``
out_valid      out   1         east   470 ps output delay against ``clk``
out_ready      in    1         east   376 ps input delay against ``clk``
out_data       out   64        east   470 ps output delay against ``clk``
csr_req        in    1         south  4 ns input delay against ``reg_clk``
csr_write      in    1         south  4 ns input delay against ``reg_clk``
csr_addr       in    16        south  4 ns input delay against ``reg_clk``
csr_wdata      in    32        south  4 ns input delay against ``reg_clk``
csr_ack        out   1         south  4 ns output delay against ``reg_clk``
csr_rdata      out   32        south  4 ns output delay against ``reg_clk``
scan_en        in    1         south  0 in ``func``; in ``shift`` 376 ps input delay against
                                      ``clk`` and 4 ns against ``reg_clk`` (integration
                                      notes, Test)
scan_in        in    20        south  shift only
scan_out       out   20        south  shift only
============== ===== ========= ====== ====================================================

The edges are those of the 2x2 top. The column top keeps every edge but moves
the scan ports of chains 8 to 15 to its north edge (*Column top floorplan*).

Scan chains 0 to 15 are the lanes' own (chain ``4k + c`` is chain ``c`` of
``u_lane<k>``), chains 16 to 18 hold the top's ``clk`` flip-flops and chain 19
its ``reg_clk`` flip-flops. ASAP7 scan flip-flops have an inverted output, so a
chain inverts every other bit. In ``func`` mode ``scan_en`` must be 0, and
``scan_out`` has no defined value.

Ingress
-------

Ingress is a valid/ready stream. A beat is transferred on a rising ``clk`` edge
at which ``in_valid`` and ``in_ready`` are both high. ``in_valid`` may rise
without waiting for ``in_ready``, and once raised ``in_valid`` and ``in_data``
should be held until the transfer. ``in_ready`` can be low for any number of
cycles. One beat carries one subcarrier.

============ ======== =====================================================
Bits         Field    Meaning
============ ======== =====================================================
15:0         I        in-phase part, two's complement
31:16        Q        quadrature part, two's complement
47:32        GAIN     equalizer gain, unsigned
48           FIRST    first beat of an allocation
49           LAST     last beat of an allocation
50           EOS      last allocation of the symbol (read on the last beat)
63:51        header   read on a ``FIRST`` beat only, see below
============ ======== =====================================================

Header fields on a ``FIRST`` beat:

========= ========= ================================================================
Bits      Field     Meaning
========= ========= ================================================================
52:51     SIZE      allocation size M: 0 = 96, 1 = 192, 2 = 384, 3 = 768
54:53     SLOT      allocation slot within the symbol, which selects the pilot seed
59:55     EXP       block exponent of the allocation, two's complement (-16 to 15)
61:60     GROUPS    pilot groups G: 0 = 2, 1 = 4, 2 = 8, 3 = reserved
62        GSIZE     samples per pilot group S: 0 = 2, 1 = 4
63        reserved  must be 0
========= ========= ================================================================

An allocation is exactly M beats long, counted from its ``FIRST`` beat. The
distributor frames by count: the M-th beat ends the allocation whatever its
``LAST`` bit says, and ``EOS`` is taken from that beat. The allocations of a
symbol come in rising ``SLOT`` order, so a symbol holds one to four of them.
A symbol may leave slots out (slot 3 alone, for example). The lanes are taken
in arrival order, lane 0 first, whatever the slots.

Malformed input is handled as follows. Each case increments the ``ERRORS``
counter named in the register map.

========================================= =====================================================
Case                                      Outcome
========================================= =====================================================
beat without ``FIRST`` outside an         accepted and dropped (``DROPPED``)
allocation
``LAST`` on a beat other than the M-th,   the bit is ignored, the beat is data (``FRAMING``)
or missing on the M-th
``FIRST`` inside an allocation            the bit is ignored, the beat is data (``FRAMING``)
``SLOT`` not above the previous slot of   the open symbol is closed as if ``EOS`` had come,
the open symbol                           and the allocation opens a new symbol (``ORDER``)
``GROUPS`` = 3 or reserved bit set        the whole allocation is accepted and dropped
                                          (``HEADER``). It has no effect on the symbol: its
                                          slot is not checked, its ``EOS`` is ignored and it
                                          is not counted in ``ALLOCATIONS``. Framing faults
                                          inside it are not counted in ``FRAMING``
========================================= =====================================================

A beat counts at most once in ``FRAMING``, even with both a stray ``FIRST`` and
a wrong ``LAST``. The symbol table holds four symbols, and a symbol leaves it
when 8 to 10 of its beats are still to be sent. While the table is full, the
next allocation waits, even one that joins the open symbol. At most its first
two beats are taken, and ``in_ready`` then stays low.

Egress
------

Egress is a valid/ready stream with the same transfer rule as ingress. Once
``out_valid`` is high it stays high, with ``out_data`` unchanged, until the
transfer. ``out_data`` changes only when a new beat is presented, so while
``out_valid`` is low it holds the last beat (Clocks and resets gives the one
exception, at a ``clk`` reset). Each symbol's allocations leave in ``SLOT``
order, each as M beats in sample order, and symbols leave in the order in which
they arrived.

============ ======== =====================================================
Bits         Field    Meaning
============ ======== =====================================================
15:0         I        corrected sample, in-phase part, two's complement
31:16        Q        corrected sample, quadrature part, two's complement
47:32        GAIN     mean equalizer gain of the allocation
48           FIRST    first sample of an allocation
49           LAST     last sample of an allocation
50           EOS      last sample of the symbol
52:51        SIZE     allocation size code, as at ingress
54:53        SLOT     allocation slot
63:55        EXP      output block exponent, two's complement (-256 to 255)
============ ======== =====================================================

GAIN, SIZE, SLOT and EXP are the same on every beat of an allocation. An
allocation starts at the egress only once it is known whether it ends its
symbol, from its ``EOS``, from a later allocation of the same symbol, or from
the slot-order rule. An allocation that ends its symbol without ``EOS`` is
therefore held until the next allocation's header arrives. A sample
``s`` represents the value ``s * 2**EXP``. The specification gives the
arithmetic and the exponent rule.

Register port
-------------

The register port is a four-phase handshake on ``reg_clk``. You raise
``csr_req`` with ``csr_write``, ``csr_addr`` and ``csr_wdata`` valid, and hold
all four until ``csr_ack`` rises. For a read, ``csr_rdata`` is valid while
``csr_ack`` is high. You then lower ``csr_req``, and the port lowers ``csr_ack``.
Outside a reset, ``csr_ack`` does not fall while ``csr_req`` is high. The next
request may start once ``csr_ack`` is low. A request takes about ten
``reg_clk`` cycles when both domains run. While ``clk`` is stopped, a request
waits and completes once ``clk`` runs.

``csr_rdata`` changes only at the ``reg_clk`` edge one cycle before the edge at
which ``csr_ack`` rises, for a write as well as a read, and when a ``reg_clk``
reset clears it to 0. A ``clk`` reset at that edge delays the rise until the
``clk`` side runs again. At every other edge ``csr_rdata`` holds its value, so
after a read it keeps the read data while ``csr_ack`` is low, until the next
request completes. Its value after a write is not defined.

Addresses are byte addresses of 32-bit registers. ``csr_addr[1:0]`` is ignored.
An address outside the map reads 0 and ignores writes. Writes have no side
effect other than the stored value, except the write-one-to-clear bit noted
below, so a write repeated after a reset does no harm.

======= ============ ==== ========== =============================================================
Address Name         Type Reset      Contents
======= ============ ==== ========== =============================================================
0x0000  ID           RO   0x504E4301 design identifier and version
0x0004  STATUS       RO   0          [0] FILL_DONE, all lanes have filled their twiddle tables;
                     W1C             [1] CLK_RESET, sticky, set by every ``clk`` domain reset,
                                     cleared by writing 1; [2] BUSY, 1 from one cycle after an
                                     allocation's ``FIRST`` beat leaves the port's input register
                                     until one cycle after its last beat is sent, or taken if it
                                     is dropped
0x0010  PILOT_SEED0  RW   0x0001     [14:0] pilot sequence seed of slot 0
0x0014  PILOT_SEED1  RW   0x0001     [14:0] slot 1
0x0018  PILOT_SEED2  RW   0x0001     [14:0] slot 2
0x001C  PILOT_SEED3  RW   0x0001     [14:0] slot 3
0x0020  ICI_COEF     RW   0          [7:0] C_M1 real, [15:8] C_M1 imaginary, [23:16] C_P1 real,
                                     [31:24] C_P1 imaginary, each two's complement with 7
                                     fraction bits
0x0030  ALLOCATIONS  RO   0          [31:0] allocations sent to a lane, wraps
0x0034  SYMBOLS      RO   0          [31:0] symbols sent at egress (after the ``EOS`` beat), wraps
0x0038  ERRORS       RO   0          [7:0] DROPPED, [15:8] FRAMING, [23:16] ORDER, [31:24] HEADER;
                                     each counts events and stops at 255
======= ============ ==== ========== =============================================================

Unused bits read 0. The RW registers take effect for every allocation whose
``FIRST`` beat is accepted after the write completes, which is when ``csr_ack``
rises. An allocation takes the seed of its slot and ``ICI_COEF`` at the ``clk``
edge at which the port accepts its ``FIRST`` beat, and keeps them however long
it then waits for a lane or for the symbol table. The write changes the
register 3 to 5 ``reg_clk`` cycles (30 to 50 ns) before ``csr_ack`` rises, so
an allocation whose ``FIRST`` beat is accepted in that window may take either
value. That is 32 to 53 ``clk`` cycles before ``csr_ack`` rises at 1.0625 GHz,
and 34 to 56 at 1.125 GHz. An allocation accepted earlier takes the old value,
and one accepted later takes the new value. The fifth cycle counts only when
the acknowledge synchronizer resolves late, and the timed write runs saw the
new value taken at most 39.1 ``clk`` cycles before ``csr_ack`` at 1.0625 GHz
and 41.9 at 1.125 GHz (*Tests*, "Late register writes").

In the metal ECO design a 96-subcarrier allocation (``SIZE`` 0) is corrected
with both side taps at zero, whatever ``ICI_COEF`` holds, and ``ICI_COEF``
still reads back the value written. A 96-subcarrier allocation whose
``FIRST`` beat is accepted in the window of an ``ICI_COEF`` write therefore
has zero side taps with either value. The order is free only in which later
allocation first uses the new value. An allocation of another size in the
window takes the old or the new value, as above. A read of ``ICI_COEF`` after
the write returns the value written. The frozen and ECO designs use
``ICI_COEF`` for every size.

Requests that meet on one resource
----------------------------------

=============================================================== ===============================================================
Case                                                            Outcome
=============================================================== ===============================================================
``rst_n`` asserted while a read is in flight                    the read returns either the value before the reset, or, once
                                                                the bridge repeats it after the reset, the reset value; never
                                                                a mixture
``rst_n`` asserted while a write is in flight                   the write is applied either before the reset (and lost) or
                                                                after it, to the reset state
``reg_rst_n`` asserted while a request is in flight             the request is abandoned on the ``reg_clk`` side; a write may
                                                                already have been applied. You must issue it again
a write to ``STATUS`` while a ``clk`` reset sets ``CLK_RESET``  the bit ends set if the reset is seen after the write
a write to ``PILOT_SEEDk`` whose ``csr_ack`` rises 30 to 50 ns   the order is free: either seed may apply. A ``FIRST`` beat
after a slot k allocation's ``FIRST`` beat is accepted          accepted earlier keeps the old seed, and one accepted later
                                                                takes the new
a write to ``ICI_COEF`` whose ``csr_ack`` rises 30 to 50 ns      the order is free: either value may apply, except in the
after an allocation's ``FIRST`` beat is accepted                next row. A ``FIRST`` beat accepted earlier keeps the old
                                                                value, and one accepted later takes the new
the same with a 96-subcarrier allocation, in the metal ECO      the allocation's side taps are zero in either order, and a
design                                                          read after the write returns the value written. The order
                                                                is free only in which later allocation first uses the new
                                                                value
a counter increment and a read of it in one cycle               the read returns either value
=============================================================== ===============================================================

``ALLOCATIONS`` and the ``ERRORS`` fields count an allocation or beat when it
leaves the port's two-beat input register, which can be many cycles after the
port took it while ``in_ready`` is low. ``SYMBOLS`` counts when the ``EOS`` beat
is sent.

Throughput
----------

The design sustains four 768-subcarrier allocations in every symbol period of
9,480 ``clk`` cycles with ``in_ready`` high throughout, and any mix of sizes at
the same beat rate. A lane is ready for its next allocation within 7,464 cycles
of the start of its previous load. Latency from the last ingress beat of an
allocation to its first egress beat is about 7,270 cycles for M = 768, because
the reorder buffer sends an allocation only once it holds all of it. Over G
and S, counted from the edge that takes the last ingress beat to the edge that
takes the first egress beat, it lies between 7,255 and 7,297 cycles (run
probe-02).

Lane ports
----------

``pnc_lane`` is hardened once and placed four times. Its ports are registered
inside the lane unless the table says otherwise.

============= ===== ====== ==========================================================
Port          Dir   Width  Meaning
============= ===== ====== ==========================================================
clk           in    1      main clock
rst_n         in    1      synchronous reset from the top, active low
in_valid      in    1      ingress beat valid
in_ready      out   1      lane takes a beat
in_data       in    64     beat in the ingress format
in_pilot      in    1      pilot bit of the beat's sample, from the pilot generator
out_valid     out   1      egress beat valid
out_ready     in    1      top takes a beat
out_data      out   64     beat in the egress format, with EOS and SLOT as 0
csr_ici       in    32     ``ICI_COEF``, sampled with each header
csr_fill_done out   1      the twiddle table is filled
scan_en       in    1      scan enable
scan_in       in    4      scan chain inputs
scan_out      out   4      scan chain outputs
============= ===== ====== ==========================================================

The lane takes only well-formed allocations, in the ingress format, with
``FIRST`` on the first beat. It ignores ``LAST`` and ``EOS``.
