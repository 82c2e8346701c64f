area-05: one more track short in the central channel
====================================================

With ``in_valid`` off the list and the setup bound in place (area-04), the
third area top ended its global route with one gcell edge over capacity and
stopped before detailed routing::

    route: global route after repair with 1 overflowing gcell edges
    violation type: Horizontal congestion
        comment: capacity:26 usage:27 congestion:1
        bbox = (211.4700, 151.6200) - (212.0400, 152.1900)

The edge lies in the central channel at the west end of the east lanes, where
their ingress pins meet the west lanes' egress nets that pass them. The
central channel grows by one more row, to 10.80 um, and the die to 443.772 by
278.640 um (123,653 um2), under the goal of 124,000 um2.
