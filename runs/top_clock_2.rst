Top clock trees on the scanned placement
========================================

This run builds the whole core_clk network of the top on the placement with
its scan chains, as ``make clocked-top`` does now. The trunk of the trial
stays: BUFx12f SLVT buffers at most 150 um apart, from the port at the
south-west corner north at x = 40 um and east along the center channel. It
now ends at the east strip as well as at the four lane columns. Each lane
column has a tap for its two lane clock pins alone, and every other core sink
hangs on the tree of its region: the west region, the four bank columns with
their stretch of channel, and the east strip. The tree builder grows the six
region trees and those of axi_clk and the eight converter clocks. The trunk
nets carry a rule of twice the width and spacing and are priced on M6 and M7,
the layers they are routed on.

Cause
-----

Delay matching first ran in the session that built the trees. The database it
wrote read quite differently in every later session, the lanes' clock pins
34 ps later and spread over 26 ps instead of 16::

  tree session:   lane clock pins 290.6 to 306.5 ps
  next session:   lane clock pins 314.5 to 340.1 ps (same database)

The tree session priced the new clock nets lower than a session that reads
them from the database, and every repair and report after the tree is such a
session.

Fix
---

Matching is a stage of its own (``flow/top_skew.tcl``) that reads the trees
from the database. It pads the lane taps to the latest lane clock pin, and the
region roots and the axi_clk root to that pin plus the lane's own tree, or to
the latest region tree if that is later. The pads are BUFx4f cells in a line
10 um apart, heading away from the root, so that part of each pad's delay is
wire. Three rounds settle the branches, since a pad on one branch moves the
others by a few ps.

Results
-------

At the routed lane's outline (681.072 x 340.536 um) and views, after routing
and extraction:

=======================================  =========  ==========  ==========
Figure                                   Limit      SS          FF
=======================================  =========  ==========  ==========
Lane clock pins, late                               361 - 379   235 - 251
Top registers, flat                                 513 - 557   337 - 367
Lane registers, flat                                476 - 515   308 - 334
Insertion delay, flat, to every sink     595 ps     557.2 ps
Skew, flat, apart from the SRAM offset   100 ps     80.9 ps     59.0 ps
=======================================  =========  ==========  ==========

The flat figures are those of ``make check-clock-tree``, with the lanes as
netlists. The top's registers come about 40 ps after the lanes'. The slowest
region trees, not the lanes, set the registers' target (542 ps at SS), and
the lane's timing view gives its tree as 143 ps where the routed lane takes
115 to 136 ps. Faster region trees would take up to 40 ps off both the skew
and the insertion delay. The converter clocks have trees of their own from
their east-edge ports and are not matched to core_clk.
