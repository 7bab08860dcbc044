Top clock trunk trial
=====================

The trial builds a trunk of BUFx12f SLVT buffers from ``core_clk`` at the
south-west corner, north through the west region at x = 40 um to the center
channel and east along it, with a buffer at most every 150 um and a stop at
each lane column. Each stop has a tap for both lanes' clock pins and the
column's two grid banks, and a logic tap whose registers get a tree of their
own. The taps of the three western columns are padded with BUFx4f at their
input until their lanes see the east-most tap's latency at SS.

Cause
-----

The trunk from the port to the east-most tap is about 700 um of wire. At this
pricing a 146 um hop costs about 60 ps, or 0.42 ps per um with the 5% derate,
so the trunk alone spends the 300 ps budget of the lane clock pin::

  lane clock pins at ss: 392.6 to 400.6 ps, spread 8.0 ps, budget 300 ps
  lane clock pins at ff: 268.1 to 303.8 ps, spread 35.7 ps, budget 300 ps

The spread at FF comes from the padding, which scales less than wire between
the corners.

Results
-------

============================  =========  ==========  ==========
Figure                        Budget     SS          FF
============================  =========  ==========  ==========
Latency to a lane clock pin   300 ps     400.6 ps    303.8 ps
Spread over the eight lanes   100 ps     8.0 ps      35.7 ps
============================  =========  ==========  ==========

The taps of columns 0 to 3 took 13, 8, 4 and 0 pad buffers.

Added to the lane's own 180.1 ps, the insertion delay at SS is 581 ps against
the 595 ps limit, so the total holds with the budget split as 401 and 180 ps
rather than 300 and 245. With the double-width rule on the trunk nets, the
session that built the trunk priced it at 0.33 ps per um and the lanes at
320 ps, but a new session read the same database at the plain width. Extracted
routes of the double-width trunk will decide between the two. Not done here:
delay matching with wire rather than buffers, the axi_clk tree, and the
registers under the logic taps, which are not balanced with the lanes.
