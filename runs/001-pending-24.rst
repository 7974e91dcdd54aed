001 pending-24
==============

The first synthesis ran at the planned PEND_DEPTH of 24. It gave 86,597 cells,
and 88,284 after a later RTL change, against the planned 48,000. The placed
design missed setup at SS by 67.8 ps (TNS -2.98 ns) without timing repair.

Going from 24 to 16 entries (run 002) removed 15,000 to 17,000 cells, so each
pending entry costs about 2,000 cells against the planned 790. Most of it is the
256-bit outstanding mask with its ack clear and its two 256 to 1 reads, one for
the ack and one for the lookup. We set PEND_DEPTH to 16, the lowest accepted
depth.

============  ===========  =============
figure        PEND_DEPTH   24
============  ===========  =============
cells         synthesis    86,597, then 88,284
WNS at SS     placement    -67.8 ps
TNS at SS     placement    -2.98 ns
============  ===========  =============

The reports of this run were not kept, so hold, overflow, area and the Vt mix
are not known.
