area-04: the area top routed, with a delay chain on in_valid
============================================================

The second area top had the central channel one row wider (10.53 um) and the
shared reorder pin channel at 9.72 um (area-02), a die of 443.772 by
278.370 um, and the port delay stages on ``in_valid``, ``in_data`` and
``out_ready`` at the tree and route stages. It routed with no overflow and
no router violations::

    route: port delay on in_valid, 4 buffers (2 found) before 2 of 1 loads, hold 6.4 to 28.8 ps
    route: port delay on out_ready, 5 buffers (3 found) before 1 of 3 loads, hold 3.0 to 25.5 ps
    final: extracted: slow setup 37.8 ps, total 0.0 ps; hold 36.7 ps, total 0.0 ps
    final: extracted: fast setup 213.4 ps, total 0.0 ps; hold 15.1 ps, total 0.0 ps
    clock report: slow insertion 547.7 ps against 595 ps, met
    clock report: slow skew 74.4 ps over 34677 sinks against 100 ps, met

Flat timing across both levels met at SS and FF (+21.9 and +9.4 ps), but its
worst path was a port path, ``in_valid`` into the skid register
``skid_data[6]``, where the production top's worst ``in_valid`` path reads
+87.0 ps. Both of the net's loads behind the ``in_valid`` port buffer had
short hold, so the chain took all of its fan-out: the port buffer, four delay
buffers (about 128 ps at SS), then the AND gate of the skid buffer's take
condition, whose buffer tree drives all 128 enables. The short branch of the
same gate into the data selects is what missed hold, and the critical branch
passes the same gate, so no chain on the port's net can lengthen one and not
the other.

The step now leaves a load to the hold repair if its setup slack at SS lies
below 60 ps, and lengthens a chain only while its loads keep one more
buffer's 35 ps above that. ``in_valid`` comes off the list of delayed ports.
The log line's load count ("2 of 1 loads") counted the port net after the
chain had taken it, and now counts the loads behind the chain too.
