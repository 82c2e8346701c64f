area-06: a repair buffer ahead of the port buffer, and out_ready
================================================================

The fourth area top stopped at its route stage::

    [ERROR RSZ-3017] insertBufferBeforeLoad: Failed to insert buffer before load for load pin 'rebuffer66/A': rebuffer66 is under dont_touch

The setup repair on the global routes had put a buffer between the
``out_ready`` port and its port buffer, which the flow keeps from repair, so
the net that the delay step took for the port's own net had the kept port
buffer as its only load. A session that ran the route stage's steps on the
tree stage's database up to the delay step, with ``out_ready`` alone, showed
it. The step now walks through buffers standing in series behind the port
buffer, takes no kept cell as a load, and lengthens a chain at its end,
because the layout tool inserts before no single load of a kept driver's net.
The same session then found the chain and moved one more load onto it.

The next start routed with no overflow and no router violations, at +48.2 ps
of setup at SS and +12.6 ps of hold at FF on its extraction. Flat timing met
at +24.6 and +9.4 ps, and reported the worst path from each of the two ports
with the buffers on it (``FLAT_PORT_PATHS``):

================ ========================== ==========================
Worst flat path  Production top (pnc_metal) Area top (area-06)
at SS
================ ========================== ==========================
from in_valid    +87.0 ps, 4 hold buffers   +84.7 ps, 1 hold buffer
from out_ready   +81.1 ps, 2 hold buffers   +68.8 ps, 2 hold buffers
                                            and 1 delay buffer
================ ========================== ==========================

The ``in_data`` chains took three hold buffers off the ``in_valid`` path,
which were the ``in_data`` ports' own hold delay put behind the data selects
that ``in_valid`` drives. The ``out_ready`` path carries one delay buffer of
its chain besides two hold buffers, so area-07 took ``out_ready`` off the
list to see whether the chain costs it a buffer.
